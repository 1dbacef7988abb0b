R13 01 to 04: the metal-only patch on the spares
================================================

Release 1.3 makes CLEAR_COUNTERS and the new ID on the spare cells of
release 1.2's routed top (run eco-20), in the metal layers alone (Release
1.3 metal-only ECO). The runs below took the same start, from ``make
final-r13``. Their figures are those of the final stage's timing on
extracted wires (``build/txc_top_r13/final.log``), where release 1.2's own
final stage read +51.8 ps setup at SS and +10.6 ps hold at FF. The patch's
gates are the same in all four. Runs 02 to 04 take six spares of the
cluster at x = 136, y = 116 um and the AND2 of the cluster east of it.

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
   * - 04
     - as 03, with the nearest copy of the reset among equal nets and the
       ID's tie on a spare tie cell
     - 0
     - +51.6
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

Run 03 routed 22 nets with no violation, and the frozen check passed with
the base layers and every layer above M4 kept. The design review of the
patch then found that the new clear's OAI21 took the reset from the output
of the reset tree's first inverter (``_11705_``), the first of six equal
nets in name order, which cost an existing reset path 8.4 ps (+74.6 to
+66.2 ps). The ID's bit 0 was tied to the tie cell of a constant register,
which a later change could take away. Run 04 takes, of the equal nets that
stay on M4, the one whose driver is nearest the gate's other pins (a leaf
copy of the reset, ``net10668``), and ties bit 0 to the nearest spare tie
cell (cluster x = 152, y = 116 um).

Run 04 (``make metal-summary-r13``, ``make picture-r13``)::

    22 nets with other routes
    layer       before     after     added
    M2            29.9      12.0     -17.9  um
    M3            35.4      94.5     +59.1  um
    M4            38.5     117.6     +79.1  um
    M5             6.6       6.6      +0.0  um
    M6            16.1      16.1      +0.0  um
    M7            68.7      68.7      +0.0  um
    wire         195.2     315.4    +120.2  um

The detailed router left no violation and the antenna check none, and the
final database's DRC check reads 0. Through the nets that the patch made,
the worst slack is +84.9 ps setup at SS and +79.0 ps hold at FF on extracted
wires, and through every net that it routed again or trimmed +84.9 ps and
+43.9 ps. No hold buffer was needed. The sign-off command's frozen check
passes with the base layers kept and every layer above M4 unchanged (0 cells
added, removed, moved or resized, 22 nets rerouted), and its equivalence
check with the resynthesized patched RTL passes.

The worst path of the top, ``u_ctl.timeout[2]`` to ``u_bin.state[11]``,
reads 0.2 ps less than in release 1.2 (+51.6 against +51.8 ps). No cell or
wire on it changed, and its launch clock's arrival grew by 0.3 ps at leaves
``clkbuf_leaf_13`` and ``clkbuf_leaf_29``. The new M3 and M4 wires run near
those leaves' wires, which would add coupling to them, but this was not
traced further.

The trim leaves three dead ends on the reset net of the flush cause
counters (``eco_net_13607``), each an M4 stub, a via to M5, M5, a via to M6
and an M6 wire, 3.2 um of M6, 0.3 um of M5 and 0.3 um of M4 in all with six
vias. The router's wiring check in the final stage lists them as 15 faults
(DRT-9953), which its DRC count does not include. They stay, since their
removal would change M5 and M6.

.. image:: txc_top_r13_patch.png
