Release 2.1, run 01: lanes take turns for the last free bin, laid out and signed off
====================================================================================

Release 2.0's binning unit gave a free bin to lane 0 whenever both lanes
needed a new bin for different lines. Bins free one at a time, after a
stream's last read, so while lane 0 kept bringing new lines every freed bin
went to lane 0, and lane 1's accepted requests waited behind its stalled
tile request without bound. The fragment tracker had the same fixed
order: with both offers empty and one entry free, lane 0 got it. The bin store's write buffers already let a held
lane write first in the next cycle.

The fix (specification, sections Binning and Responses) keeps the match
loop of both lanes in one cycle. A register, ``prefer1``, is set at an edge
at which lane 0 took the last free bin while lane 1 needed a new one, and
cleared when lane 1's tile request is accepted. While it is set and only
one bin is free, lane 0 leaves that bin to lane 1 and stalls, closing the
oldest open bin as a lane that finds no bin does. The tracker keeps a
toggle, ``turn1``, that flips at each contest for a single free entry.
The first version wrote lane 0's join mask without the yield, so both
lanes wrote one bin. The top testbench failed it in six of eleven runs
(wrong sums in ``miss``, ``bins``, ``ctl`` and ``random``, and ``smoke``
and ``split`` stopped) before it was committed.

The ``lanes`` test
------------------

The top testbench's new test drives both lanes with valid high in every
cycle, with fills 100 cycles after each L2 request. Its first phase brings
180 requests per lane, each on a new line, so that every request needs a
new bin. Its second brings 80 split requests per lane in a chain of new
lines, so that the 32 tracker entries run out before the bins. It fails
when a request waits more than 500 cycles at its port or more than 3,000
cycles from its transfer to its response with ``last`` (``tb/README.rst``,
section Lane fairness, derives both).

.. list-table::
   :header-rows: 1

   * - RTL
     - bins: taken per lane, worst port wait, worst to ``last``
     - tracker: taken per lane, worst port wait, worst to ``last``
     - result
   * - release 2.0
     - 180 and 18, 3,934, 5,514
     - 80 and 23, 887, 2,867
     - fails
   * - bin rule only, release 2.0's tracker
     - 180 and 179, 108, 1,975
     - 80 and 28, 981, 2,957
     - fails (port bound)
   * - release 2.1
     - 180 and 179, 108, 1,975
     - 80 and 77, 204, 1,438
     - passes

A copy of the bench that counted the cycles in which every tracker entry
was in use (not kept) ran the tracker phase with 240 requests a lane on
commit 7d9df5f. The tracker was full in 11,643 of about 12,000 cycles, so
the phase does contest the tracker and not the bins.

The reference model takes the same turn rules. Its timeline changed the
order of records in six expected-response files (smoke, miss, split, bins,
ctl, random) and no figure or control record. The bench matches responses
by ray ID, so the checks are unchanged.

Layout and sign-off
-------------------

The bank's RTL is unchanged, and its layout came out as release 2.0's
(same sign-off figures). The top was laid out anew from the RTL with the
flow of release 2.0. This time its ECO stage on the routed database had
work: the route read -2.8 ps of hold against the 8 ps margin on the flow's
extraction (one endpoint below 0), and the stage added 625 hold buffers,
routed them to 0 violations and ended at +39.5 ps and +11.4 ps. The
sign-off command then ran at both levels with ``--release``, and the own
checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - this run
   * - sign-off, bank: setup at SS, hold at FF
     - +23.1 ps, +7.8 ps
     - +23.1 ps, +7.8 ps
   * - sign-off, top: setup at SS, hold at FF (hold at SS)
     - +48.6 ps, +10.9 ps (+29.5 ps)
     - +46.2 ps, +10.9 ps (+30.2 ps)
   * - flat timing, setup at SS, hold at FF
     - +42.3 ps, +10.6 ps
     - +42.3 ps, +10.6 ps
   * - worst bank side (306 ps), top side (500 ps)
     - 282.0, 453.2 ps
     - 281.0 (``u_bank3`` ``fill_valid``), 416.6 ps (``u_bank1``
       ``fill_data``)
   * - top cells synthesized, placed; whole design placed
     - 32,500, 40,919; 110,135
     - 32,249, 41,033; 110,249
   * - SLVT share, top and whole design
     - 7.0%, 10.1%
     - 9.6%, 11.0%
   * - clock insertion, skew across both levels (SS, derated)
     - 405.5 ps, 28.9 ps
     - 377.6 ps, 20.8 ps
   * - top's share to the banks' clock pins (220 ps), top skew (30 ps)
     - 209.6 ps, 29.9 ps
     - 187.7 ps, 17.0 ps
   * - idle over full load, SS, TT, FF
     - 7.9%, 4.6%, 4.4%
     - 7.9%, 4.4%, 4.2%
   * - standard-cell power at full load, TT, SS
     - 47.87 mW, 39.44 mW
     - 48.16 mW, 39.79 mW
   * - static IR drop, top VDD and VSS
     - 1.754%, 1.959%
     - 1.75%, 1.96%

The new registers are far from the critical paths. On the flow's own
extraction of the routed top, with ideal clocks, the worst path into
``u_bin.prefer1`` has +155.8 ps and the worst into ``u_tracker.turn1``
+90.5 ps at SS. The sustained test still takes two tile requests per cycle.

The sign-off verdicts of this run::

    SIGNOFF PASS txc_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed: both routed levels equivalent to the RTL, latency
10 cycles, four-state reset, scan shift through 20 chains (longest 981
flops), SLVT, floorplan targets (bank 52.8%), clock tree, flat timing and
the idle ratio. The mutant draw of the sign-off command left the same
survivor at the top (#18, ``inval_active`` stuck at 1 in the clock
control, which changes only power). The sequential runs on the tracker and
the binning unit (``make mutant-seq mutant-cons-bins mutant-cons-lanes``)
pass on the new RTL, and the bad inputs of ``mutant-seq`` fail as they
should, as do those of ``mutant-cons-bins`` and ``mutant-cons-lanes``.
The bank's runs, which ``mutant-seq`` includes, pass as well, and so do
``mutant-cons-credit`` and ``mutant-cons-rsp`` (their bad inputs were not
run again).

Crosstalk of the new top by the layout tool's coupling model (``make
crosstalk-top``): setup -241.4 ps and hold -34.5 ps coupled, against +39.5
and +11.4 ps quiet (release 2.0's top read -317.1 and -34.5 ps in run
r20-03). The bank is release 2.0's and was not read again.

The top testbench also ran in the simulator. In its first run the runner
failed all 12 top runs, on a warning that the simulator printed after
``BENCH PASS``: the
``lanes`` report iterated a queue of a fixed lane with ``foreach``, which
the simulator reads as a loop over both indices. The loops became plain
``for`` loops, and all 17 runs then passed in the simulator and in
Verilator.

The mutant draws with ``--seed 2``, ``3`` and ``4`` (``signoff run
signoff/txc_top_1200.toml --only mutants --seed N -j 3``) left the
survivors of run r13-08. Only the numbering moved: the seed-3 survivor that
holds ``flush_chosen[2]`` at 0 in a bank's clock enable is #10 here and was
#9 there.
