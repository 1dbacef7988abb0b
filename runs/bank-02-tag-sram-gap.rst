Bank 02: detailed route at the tag SRAM rows
============================================

The first detailed route of the bank stopped after six rounds with five
violations, all on M4 and all where the two rows of tag SRAMs abutted
(y = 9.12 um)::

    Violations left: 3 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4, 1 Short on M4.
      4 at ( 95.80 9.12 ) - ( 95.90 9.22 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 66.64 9.12 ) - ( 66.67 9.17 ): pins or wires hemmed in by obstructions or supply wires

Both places are the lowest read pin (``rd_out[0]``) of an upper SRAM. It
lies 48 nm above the SRAM's own edge, and abutted, the lower SRAM's M4
obstruction starts right there. Wide M4 needs 72 nm of spacing, so any via
or wire on that pin breaks a rule against the obstruction below, and in the
east column also meets the end of the upper SRAM's VSS pin.

The floorplan now leaves ten M4 tracks (0.48 um) between the two rows
(``tag_gap`` in ``flow/txc_bank/floorplan.tcl``). The gap lies inside the
macros' halo, so no cell moves into it, and the core keeps its height.

.. list-table::
   :header-rows: 1

   * - detailed route
     - abutted rows
     - 0.48 um apart
   * - violations left
     - 5
     - 0
   * - setup WNS, extracted, SS (ps)
     - 24.6
     - 27.1
   * - hold WNS, extracted, FF (ps)
     - 7.0
     - 8.2
   * - overflow of the first global route (tracks)
     - 0
     - 1 (none after repair)

The slacks are the flow's own, with both corners loaded in one session. The
single track of overflow lies in the top margin row above ``u_data.g_row[3]``
and was gone after the repair's incremental route.
