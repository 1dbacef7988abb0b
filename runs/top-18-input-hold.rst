Top 18 to 20 and 23: hold buffers at the input ports
=====================================================

In release 1.0 (run top-16) 3,949 of the top's 7,062 hold buffers stood in
chains of five to six between the input ports' buffers and the first
flops' D pins (``make buffer-report-top``, hold chains ``port -> flop D``),
2,928 of them on ``l2_fill_data``.

Cause
-----

Port delays count from the registers' mean clock arrival, with a minimum of
0. One such path of the first trial (run top-18, FF, global routes) shows
what a port register needs::

    input external delay, at the register nearest the mean      226.9 ps
    l2_fill_data[100] -> input48 -> hold8931 -> hold8932 -> D   305.0 ps
    u_l2.fill_data[100] clock, late (behind the fill port's gate) 263.5 ps
    + 8.0 uncertainty + 6.4 library hold time                    277.9 ps

The register sits behind a clock gate whose branch comes late of the mean,
and the 5% derates take the early reference and the late capture apart, so
the path needs about 51 ps of delay after the port at FF. Two things made
it worse in release 1.0:

* The layout steps timed every input 15 ps early (``constraints/
  txc_top.layout.sdc``), because flat timing, which takes the mean over the
  banks' registers too, read 4 ps less hold at the L2 fill port than the
  top alone did.
* Hold repair could use BUFx2 and larger buffers only. The kit's delay
  cells HB1xp67 to HB4xp67 were barred with every ``xp`` cell.

The 4 ps had a cause of its own. The tree builder balances a bank by its
view's ``max_clock_tree_path``, its latest register with the late derate,
so the banks' registers came out early of the top's mean: 5 to 10 ps at SS
in release 1.0 (``final.latency.rpt``), and 22 to 27 ps at SS and 12 to 15
ps at FF in run top-18, where the crosstalk cures no longer slowed the
nets into the banks.

Fixes
-----

* The layout steps read copies of the bank's slow (budget) and fast views
  whose clock tree path holds the mean of the minimum and maximum
  (``flow/tree_view.py``), which is what the port budgets count from. The
  banks' registers then came out close to the top's mean, and the layout's
  input delay is back at the constraints' 0 (commit fad6559).
* Hold repair at the top may use HB1xp67 to HB4xp67 (commit 4171b62), and
  the slew and load repair follows it while they are still free (commit
  fdd3016), since an HB1xp67 in front of a register file's write data pins
  broke the slew limit on one trial (run top-25).
* Hold repair aims at 8 ps in place of 5 (commit 049ac6e, runs top-27 and
  top-28 below).

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change (each on the one before, unless said)
     - banks' registers against the top's mean, global route
     - hold buffers port -> D
     - all hold buffers
   * - top-16
     - release 1.0
     - SS -9.9 to -4.8 ps, FF -5.7 to -2.3 ps (routed)
     - 3,949
     - 7,062
   * - top-17
     - crosstalk cures off, delay cells free
     - not reported
     - 1,721
     - 4,315
   * - top-18
     - input margin 0
     - SS -27.1 to -21.6 ps, FF -15.1 to -11.5 ps
     - 1,445
     - 4,087
   * - top-19
     - on top-18: 22 ps of latency on the bank pins, built as skew by the
       tree builder
     - SS -6.8 to +3.7 ps, FF -4.0 to +4.7 ps
     - 2,332
     - 5,801
   * - top-20
     - on top-18: the mean-insertion views
     - SS -9.9 to -6.5 ps, FF -4.3 to -3.2 ps (clock stage: SS +2.3 to
       +6.2 ps)
     - 1,785
     - 3,782
   * - top-22
     - top-20 with the scan order of top-21, routed
     - SS +1.2 to +3.4 ps, FF +1.4 to +3.7 ps (routed)
     - 1,909
     - 2,653

Runs top-27 and top-28: the hold that sign-off reads
----------------------------------------------------

Run top-27 was the first clean-checkout ``make signoff`` of this flow
(commit fdd3016). Its top passed every check but ``record`` (the figures
had moved), and sign-off read hold at FF at +2.6 ps, on the path from the
input ``ctl_wdata[2]`` to ``u_ctl.wdata_q[2]``, which has no hold cell: the
repair had met its 5 ps aim on the global routes, and the extracted wires
took 2.4 ps of it. Flat timing read +5.0 ps there. Release 1.0 had +7.8 ps.
Run top-28 aimed the repair at 8 ps (commit 049ac6e), and sign-off's slack
check then read hold +10.6 ps and setup +47.4 ps at the top, with 6,268
buffers added in all (2,646 for hold) against 6,433 in top-27.

Run top-19 was not kept: the latency on four pins made the tree builder
build the whole tree for skew on purpose, with 1,270 buffers in place of
710, and the top's own registers spread over 31 ps at SS. On the routed
top of run top-22, flat timing (``make check-flat-timing``) passed with
hold +7.4 ps at FF and the partition budgets met, without the 15 ps margin.

Run top-23: the port registers clocked early
---------------------------------------------

Sign-off holds the registers on port paths within 5% of the period (44.45
ps) of the mean clock arrival at every corner. Run top-23 gave the 724
flops that an input port's buffer drives directly a clock latency of -20
ps, which the tree builder can build as skew with an option of its own, with the
flow of run top-22 otherwise:

.. list-table::
   :header-rows: 1

   * - figure
     - top-22
     - top-23
   * - hold buffers port -> D
     - 1,909
     - 893
   * - all hold buffers
     - 2,653
     - 1,939
   * - hold buffers from logic to flops and SRAMs
     - 424
     - 657
   * - spread of the top's registers at SS (routed)
     - 15.4 ps
     - 33.9 ps

It saved 714 hold cells, about 0.05 mW by their share in run top-22, and
spent most of the top's 25 ps skew budget and 20 ps of the 44 ps window
that sign-off allows the port registers. It was not kept. The placement of
the port registers was not studied on its own.
