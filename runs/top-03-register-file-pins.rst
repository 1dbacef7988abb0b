Top 03: pin access of the register files
========================================

The first detailed route of the top stalled between 330 and 450 violations
from its fourth iteration on, nearly all of them on M4 along the east edge
of the four bin store register files (``fakeregfile_128x64``), and it was
stopped after six iterations::

    Viol/Layer          M4     V4     M5     V5     M6     V6
    Metal Spacing      330      0      8      0      5      0
    ('Fixed Spacing', 118.368) 289
    ('Fixed Spacing', 118.405) 184

Every marker lay between a wire that ends on a register file pin and the
register file's own M4 obstruction. The kit's LEF of the register file
starts that obstruction 0.1 um inside the pin edge, and its pins stand on
every third M4 track. A wire ending on the pin then breaks the end of line
spacing to the obstruction behind it. The descriptor SRAMs
(``fakeram_256x64``) have the same pins every sixth track, and their
obstruction reaches the edge, and they showed no marker.

The flow now makes a run-time copy of the register file's LEF in
``build/txc_top`` whose M4 obstruction reaches the pins, as the descriptor
SRAM's does, and the top reads it from the netlist stage on. The sign-off
configuration names the copy under the register file's ``[[macro]]``.

.. list-table::
   :header-rows: 1

   * - detailed route
     - before
     - after
   * - violations after the 5th iteration
     - 437
     - 35
   * - of them on M4 at the register files
     - about 330
     - 0

The copy changes only the obstruction, not the pins or the size, so the
register file's model and Liberty still match it. Whether a real register
file of this size keeps M4 clear 0.1 um inside its edge is unknown.
