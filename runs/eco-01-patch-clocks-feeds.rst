ECO 01 to 19: the patch, its clocks and the feeds from start nets
==================================================================

Release 1.2 adds the flush cause counters to the routed top of release 1.1
(run top-28) as a functional ECO (``eco/README.rst``). These runs settled
how the new cells are placed, clocked and fed. Each ran the ECO stages on
the same start, from ``make final-eco``, and the figures are those of the
final stage's timing on extracted wires (``build/txc_top_eco/final.log``):
worst setup at SS, worst hold at FF and the top's own clock skew at SS. The
start itself reads +40.8 ps, +11.0 ps and 18.3 ps there (top-28).

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 12 12

   * - runs
     - change
     - setup
     - hold
     - skew
   * - 01
     - new cells at the mean of their pins, each new register on its
       nearest leaf, scan enable from the start's nets
     - +34.6
     - +10.9
     - 33.0
   * - 02, 03
     - at most 6, then 10, new registers a leaf
     - -110.0, -21.7
     - +11.1, +10.1
     - 48.6, 37.6
   * - 04, 05
     - leaves with many new registers hand them to a copy of the leaf's
       driver; copies of at most 12
     - +27.5, +12.8
     - +8.9, +11.0
     - 33.3, 34.1
   * - 06 to 09
     - a buffer feeds the new logic from each start net; scan runs; all
       registers on copies of at most 6, or all on leaves
     - -12.3 to -73.3
     - +5.9 to +7.3
     - 35.1 to 49.3
   * - 10, 11
     - global placement of the new cells alone, the start locked; feed
       buffers held beside their drivers while it runs
     - +34.2, +40.6
     - +7.6, +9.7
     - 38.8, 37.7
   * - 12, 13
     - leaves take at most 12; a leaf that would take more than 16 keeps
       12 and gives the rest to one copy of its driver
     - +2.8, +40.8
     - +10.2, +5.9
     - 38.3, 29.9
   * - 14
     - a second repair round on the extracted wires
     - +40.8
     - +12.1
     - 29.2
   * - 15 to 17
     - event registers at their widths and names as the database holds
       them; feed buffers held through repair; repair of the new paths to
       50 ps
     - +29.9, +25.7, +50.3
     - +12.1
     - 27.4 to 28.0
   * - 18
     - a leaf takes at most 8, the rest to copies
     - +49.9
     - +12.1
     - 31.5
   * - 19
     - the spare flip-flops on leaves and chains; slew repair in the second
       round
     - +51.8
     - +10.6
     - 28.3

Cause and fix
-------------

The first patch met timing but loaded start nets. Every new cone reads
start registers, and each new pin slowed their paths: the bin unit's
candidate registers fell from +51 to +57 ps to +29 ps, since their launch
registers (``u_bin.state``) now also fed the new close detection. A buffer
beside each such driver (``eco_tap_*``) gives the start net one pin. Repair
took 240 of them out again in run 15, which brought the candidate paths
back to +29.9 ps, so the feeds are held by dont_touch through repair since
run 16.

The new cells first stood at the mean of their pins and were legalized up
to 54 um away. Global placement of the new cells alone (the start locked)
took the estimate on the placed cells from -220 to -127 ps before repair.

New registers on start leaves slow those leaves, so the start's registers
on them move later: with up to 29 new registers on one leaf the skew reached
33 ps. Capping a leaf sends registers to far leaves (100 um of clock wire
at a cap of 6). Copies of a leaf's driver, hung on the same parent net,
load the parent: with 37 copies of up to 6 registers the parents slowed
every sibling leaf and the skew reached 49 ps, while a copy with 24 to 30
registers came out 20 to 25 ps late. The rule that stands gives a leaf up
to 16 new registers and only the rest to a copy, which took three copies in
run 19, and leaves the top's own skew at 28.3 ps, 10 ps over release 1.1
and 3.3 ps over the plan's 25 ps budget.

The new paths themselves start with little slack: the counters' 16-bit
increment and read path takes about 750 ps of logic. With setup repair
aimed at 10 ps they ended at +25.7 ps (``u_ctl.full_event``, fed from the
bin unit); aimed at 50 ps, repair also buffered start nets on the lanes'
level path, and the worst setup rose to +50.3 ps.

Two faults showed only at sign-off after run 14. The new
registers were created under their plain names, while the database holds
escaped Verilog names (``u_ctl.cause_low\[0\]...``), so the sign-off
command's parasitics did not fit its netlist on 423 nets; the patch now
escapes them. A net and a cell of one name (``eco_clock_0``) stopped the
frozen check's netlist reader, so new nets are named ``eco_net_*``.

Not done: the copies' latency was not tuned beyond these runs, and no run
moved the start's clock cells, which the frozen check holds.

Sign-off of run 19
------------------

The sign-off command passed the layout of run 19 (run eco-20, with
``--record``)::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS txc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +59.4 ps at SS and hold +10.4 ps at FF, and the frozen check's
figures: 2,101 cells added, 34 removed, none resized or moved, 3,688 nets
rerouted. Flat timing gave the top side of ``u_bank3``'s ``fill_data``
476.9 ps against 467.5 ps in release 1.1, and that of ``u_bank1`` 471.1
against 463.2 ps. On the worst path the net from the south fill stage's
inverter to its slew buffer carries 18.4 fF against 16.9 fF (its route was
redone), which costs 6.5 ps, and the launching clock arrives 2.3 ps later,
since the tree's trunk now carries the new registers' leaves.
