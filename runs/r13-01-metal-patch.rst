R13 01 to 03: the metal-only patch on the spares
================================================

Release 1.3 makes CLEAR_COUNTERS and the new ID on the spare cells of
release 1.2's routed top (run eco-20), in the metal layers alone (Release
1.3 metal-only ECO). The three runs below took the same start and the same
seven spares, from ``make final-r13``. Their figures are those of the final
stage's timing on extracted wires (``build/txc_top_r13/final.log``), where
the start reads +51.5 ps setup at SS and +10.6 ps hold at FF. The patch
itself, its nets and its spares are the same in all three (six spares of
the cluster at x = 136, y = 116 um and the AND2 of the cluster east of it).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 22

   * - run
     - routes
     - DRC
     - setup
     - hold
     - layers changed
   * - 01
     - every touched net routed again whole on M2 to M4, every other net
       held as fixed shapes
     - 0
     - +51.2
     - +10.6
     - M1 to M7
   * - 02
     - nets that only lose pins trimmed, the others routed again; nets of
       equal function chosen to stay on M4 and below
     - 6
     - 
     - 
     - M1 to M4
   * - 03
     - only the one net with wires above M4 trimmed, the wire below a kept
       via to M5 kept
     - 0
     - +51.5
     - +10.6
     - M1 to M4

Run 01 routed 20 nets on M2 to M4 with no violation, but seven of them had
wires on M5 to M7 in the start, which the new routes took away: the
flop outputs of ``addr_q[1]`` and ``addr_q[3]``, the write flag, the ID read
and the reset net of the flush cause counters reached M5 to M7. The layers
above M4 would then not have been frozen.

Run 02 chose, among nets of equal function, ones whose wires stay on M4
(the address taps of release 1.2 and a buffered copy of the ID read), and
made the write flag again from the request state and the write enable on a
spare AND2, since both write flag nets reach M5. Nets that only lose pins
kept their routes, with the wires to the lost pins taken off. The router
left six violations, all at trimmed ends::

    Corner Spacing, Lef58SpacingEndOfLine  eco_net_14433 / spare_9_low  M2
    Min Area  eco_net_13607  M4 (three, below the kept vias to M5)
    Min Area  spare_10_low  M2

A trimmed M2 wire of the spare tie net ended beside another net's line end,
and the M4 landing of a kept via to M5 was left without its wire. Run 03
trims only the net that has wires above M4 (``eco_net_13607``, the reset of
the flush cause counters) and keeps, on it, the wire that meets a kept via
to M5. Nets that stay on M4 and below are routed again whole, and the
router closes them.

Run 03 (``make metal-summary-r13``, ``make picture-r13``)::

    23 nets with other routes
    layer       before     after     added
    M2            30.4      11.5     -18.9  um
    M3            34.8      89.4     +54.7  um
    M4            36.8     126.6     +89.7  um
    M5             6.6       6.6      +0.0  um
    M6            16.1      16.1      +0.0  um
    M7            68.7      68.7      +0.0  um
    wire         193.3     318.9    +125.5  um

The detailed router left no violation and the antenna check none, the
final database's DRC check reads 0, and the new paths' worst slack is
+66.4 ps setup at SS and +47.2 ps hold at FF on extracted wires. The sign-off
command's frozen check passes with the base layers kept and every layer
above M4 unchanged (0 cells added, removed, moved or resized, 23 nets
rerouted), and its equivalence check with the resynthesized patched RTL
passes (run r13-logic). No hold buffer was needed.

.. image:: txc_top_r13_patch.png
