Release 2.0, run 02: both levels routed and signed off at 833 ps
================================================================

Both levels went from the placements of run r20-01 through the clock tree,
global and detailed routing, the ECO stage on the routed database and fill,
with the flow as it stood for release 1.3 and three changes: the bank keeps
release 1.3's outline, the top places its 399 spare cells, and the top
gained an ECO stage on the routed database like the bank's. The sign-off
command then ran at each level (``txc_bank_1200``, ``txc_top_1200``, with
``--record``) and the project's own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - ``txc_bank``
     - ``txc_top``
   * - setup at SS, hold at FF (sign-off)
     - +23.1 ps, +7.8 ps
     - +48.6 ps, +10.9 ps
   * - setup, hold on the layout tool's extraction (final stage)
     - +20.2 ps, +7.7 ps
     - +41.5 ps, +11.1 ps
   * - flat timing across both levels, setup at SS, hold at FF
     -
     - +42.3 ps, +10.6 ps
   * - partition budgets, worst bank side (306 ps) and top side (500 ps)
     - 282.0 ps (``u_bank3`` ``fill_valid``)
     - 453.2 ps (``u_bank3`` ``fill_data[166]``)
   * - hold buffers (tree stage, global route, ECO)
     - 1,055, 293, 187
     - 1,564, 5, none
   * - SLVT share of logic cells
     - 11.8%
     - 7.0%
   * - static IR drop
     - 0.345%
     - VDD 1.754%, VSS 1.959%

The bank side of ``miss_line``, release 1.3's thinnest margin (319.7 of
329 ps at 889 ps), is now at most 278.1 ps against 306 ps
(``u_bank1`` ``miss_line[25]``). The bank's repair worked on its outputs
against the tighter budget. Which cells made the difference was not traced.
No buffer of the top beside the pins was needed.

The top's ECO stage read +41.5 ps of setup and +11.1 ps of hold against
its margins of 10 and 8 ps, with no slew or capacitance violation, and
passed the routed database on unchanged, so its final layout is the same
byte for byte as without the stage. To see its repair branch work, it ran
once on a copy of the routed top with a hold margin of 12 ps: it added
1,154 hold buffers, routed them with no violation and ended at +42.4 and
+14.7 ps on its own extraction. That copy was not kept.

The first routed top at 833 ps, before the spares and the bank's fixed
outline, missed hold at FF in sign-off by 2.2 ps at ``ctl_wdata[10]`` (one
endpoint of 19,440), which the flow's own extraction read as -6.6 ps and
no stage repaired. That is why the top's ECO stage was added.

Clock tree (own check, nominal at SS, against the plan):

.. list-table::
   :header-rows: 1

   * - level
     - insertion mean/max (ps)
     - skew (ps)
   * - top registers
     - 362.1 / 379.4 (plan 520)
     - 29.9 (plan 30)
   * - banks' clock pins
     - 208.1 / 209.6 (plan 220)
     -
   * - inside each bank, from its pin
     - 150.1 to 152.4 / 161.3 to 163.7 (plan 300)
     - 16.4 (plan 25)

Across both levels the latest register is clocked at 405.5 ps and the skew
is 28.9 ps at SS with derates (limits 595 and 100 ps). The banks'
registers come 1.0 to 5.7 ps before the top's mean (plan 15 ps). The plan
of release 1.3 gave the top 200 ps and 25 ps. A trial with the tree
builder's skew target and the evening-out after global routing both at
15 ps in place of 25 gave the same skew (28.6 ps in the flow's report) and
the same slacks, so the skew share was planned again at 30 ps and the top's
share at 220 ps to the banks' pins (specification, section Partition
budgets).

Not run here: the release bars, which the clean-checkout run of
``runs/release-2.0.rst`` applies, and crosstalk, which run r20-03 reads.
