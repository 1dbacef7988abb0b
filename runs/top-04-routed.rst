Top 04: a clean route
=====================

With the register file pins mended (run 03) the route still left five
markers, one at each joint of the SRAM column, where the SRAMs abutted::

    violation type: Metal Spacing
        srcs: net:_09277_ inst:g_lane\[1\].u_lod.u_desc.u_macro
        bbox = (118.3920, 85.1040) - (118.4760, 85.1520) on Layer M4
    [WARNING DRT-9957] 5 pair(s) of macros abut, and their pins or
    obstructions meet or are too near

Each SRAM's lowest pin lies 48 nm above its bottom edge, so the wire into it
ran too close to the SRAM below. The column now leaves 0.96 um (20 M4
tracks) between SRAMs, which keeps every pin on its track and still fits
below the north port strip.

The same route was the first to be extracted, and it showed that tuning the
banks' clock branches on the global routes had overshot (run 02), so the
bank buffers were dropped. Without them the banks' registers come 1.6 to
8.1 ps before the top's mean at the slow corner.

Meanwhile the RTL was trimmed (8,800 to 7,378 registers of the top's own),
and on the new netlist the route with the router's first seed left one
short on M3 between two buffered nets that passed a crowded spot near the
east channel (169.1, 113.9). Neither ``finish_route`` nor a second detailed
route on the wires opened it; a second detailed route even grew to some 650
markers while it tore up wires, and ripping up the nets around the spot and
routing them again left 3,290. The stage now takes a route that leaves a
knot back (``begin_trial``, ``end_trial -undo``) and routes again from the
global routes with the next seed of three. Seed 17 closed at 0.

.. list-table::
   :header-rows: 1

   * - final, extracted, slow corner for setup, fast for hold
     - run 03 (8,806 registers)
     - this run (7,384 registers)
   * - router markers (check_drc)
     - 7
     - 0
   * - WNS, TNS (ps)
     - +23.1, 0
     - +27.6, 0
   * - worst hold slack (ps)
     - +6.4
     - +7.1
   * - skew of the top's registers (ps)
     - 19.0
     - 19.4
   * - banks' registers against the top's mean (ps)
     - -7.9 to +23.0
     - -8.1 to -1.6
   * - standard cell area (um2)
     - 6,561
     - 5,520

What went unchecked here: the top's timing is the flow's own (the bank by
its Liberty, with views from the bank's routed layout of 05:58), and the
seed change is a workaround for one crowded spot, not a cure of it.
