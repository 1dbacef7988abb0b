R13 06 and 07: release 1.3's top testbench on the interface alone
=================================================================

The next design job re-times both levels with the testbenches held as they
are, so the top testbench must pass every design that meets the interface
specification. Release 1.3's bench (patches 02 and 04) placed each bin's
close at a lane transfer plus 7 edges, the depth of this RTL's front end,
and judged the flush cause counters there. Patch 05 takes that out. Each
bin now has a window of close edges that the ports give (from the transfer
that closes it to the edge before its first response), a read or clear
counts a bin as surely in, possibly in or out, and the counts are exact
where the traffic has drained. The interface specification gained the rule
Binning time (equal front-end depth for unsplit requests on both lanes,
which the coincidence rounds need) and the rule Clock gating. The RTL,
the constraints and release 1.3's layout are unchanged, so its sign-off of
the layout stands (``runs/release-1.3.rst``).

Probes
------

``make probes`` applies three patches of the RTL from ``tests/cases/`` to
copies of release 1.3's sources and runs the eleven runs of the top
testbench on each in Verilator, with the latency check on the first two.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - probe
     - change
     - bench of release 1.3 (01 to 04)
     - bench with patch 05
   * - ``probe_bin_stage``
     - one more register between split and bins on both lanes
     - smoke fails, ten runs pass
     - 11 of 11 pass, latency 10 cycles
   * - ``probe_rsp_stage``
     - one more register in front of the response ports
     - 11 of 11 pass
     - 11 of 11 pass, latency 11 cycles
   * - ``probe_lost_event``
     - FLUSH_TIMEOUT counts one too few when several bins time out at one
       edge
     - fails in 8 runs, as it must
     - fails in 9 runs, as it must

The first probe failed release 1.3's bench in the declared phases of smoke
alone, for example::

    FLUSH_TIMEOUT reads 29 at edge 4812, but its events give 30 to 30
    FLUSH_FULL reads 0 at edge 4862, but its events give 1 to 1

With the bench's depth set to 8 edges in a copy that was not kept, the same
probe passed all eleven runs, which places the fault in the bench's depth
and not in the probe. With patch 05 the third probe fails on exact counts
after the traffic, for example::

    FLUSH_TIMEOUT reads 56 after phase 2, up by 30, but the phases give 32
    flush cause counters went up by 8160 after phase 7, but the phases give 8192 to 8192 bins

The last run of the target, on the bench of this record::

    PASS probe_bin_stage: the testbench passes, latency max 10 cycles over 664 entries, limit 13
    PASS probe_rsp_stage: the testbench passes, latency max 11 cycles over 664 entries, limit 13
    PASS probe_lost_event: the testbench fails as it must, in runs smoke sustained idle miss bins ctl reset rsp random

Review copies
-------------

The testbench review (rows H1 to H9 of the design review) ran copies of the
RTL changed in small ways through the eleven runs of the bench as the
rework first stood, and each copy was run again on the bench after the
fixes. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - copy
     - meets the interface
     - before the fixes
     - after
   * - lone response on lane 1
     - yes
     - 11 runs fail
     - 11 pass
   * - youngest flush-ready bin of a bank flushed first
     - yes
     - bins, ctl, random, smoke, split fail
     - 11 pass
   * - event at a clear's own edge left out (REQUESTS, L2_REQUESTS,
       FILLS_DROPPED)
     - yes
     - reset fails
     - 11 pass
   * - one more response route stage for banks 1 and 3
     - yes
     - rsp fails (with the lone-latency check)
     - 11 pass
   * - sixteen more lane stages
     - yes
     - miss runs past the watchdog
     - 11 pass
   * - RESPONSES event lost at the edge after a clear
     - no
     - 11 pass
     - smoke fails
   * - flush cause event lost at the edge after a clear
     - no
     - 11 pass
     - rsp fails (calibration rounds)
   * - sixteen timeouts at one edge counted as none
     - no
     - miss fails, smoke passes
     - smoke and miss fail
   * - FLUSH_FULL and FLUSH_FORCED read without the pending carry
     - no
     - 11 pass
     - 11 pass (row H6, open)

Mutant draws
------------

The draws of the sign-off command's mutants check on release 1.3's
configurations, before this work (bench of release 1.3 and the bank bench
of commit d86e606) and after it. The top's draws after come from
``signoff run signoff/txc_top_r13.toml --only mutants`` on the bench of
this record (the draw with ``--seed 2`` on the same bench with an older
README). The bank's after come from its bench with the busy check.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - draw
     - before
     - after
     - survivors after
   * - top, default
     - 29/30, 20/20
     - 29/30, 20/20
     - 18 (clock gate enable, interface rule Clock gating)
   * - top, seed 2
     - 26/30, 19/20
     - 27/30, 20/20
     - 0 (no proof), 20 (Clock gating), 23 (no proof); 26 and 96 killed
   * - top, seed 3
     - 24/30, 19/20 (below the bar of 26)
     - 26/30, 20/20
     - 9 (Clock gating), 18 (free response cycle), 22 (no proof), 29
       (proved equal at the bank); 11, 25 and 109 killed
   * - top, seed 4
     - 28/30, 19/20
     - 28/30, 19/20
     - 6 and 95 (port-visible, no test), 27 (no proof)
   * - bank, default
     - 30/30, 20/20
     - 30/30, 20/20
     -
   * - bank, seeds 2, 3, 4
     - 30/30 each; 19/20, 20/20, 20/20
     - 30/30 and 20/20 each
     - none; seed 2's 107 killed by the busy check

The patched ``tb/README.rst`` (section Mutants) and ``tests/bank/README.rst``
give the test that kills each, and the reason for each that stays. Of the
survivors that stay, four have neither a proof nor an interface rule:
``count_one`` of tracker entry 28 or 14 (seed 2 #0, seed 4 #27), a landing
slot written half a cycle early (seed 2 #23) and a bin store register file
read in every cycle (seed 3 #22). Equivalence with the banks and SRAMs as
black boxes reports differences at their pins (``make mutant-eq-NAME``), and
the sequential runs of ``make mutant-seq-NAME`` pass only under assumptions
that they do not show (``tests/mutants/README.rst``). Two survivors that the
ports can show, seed 4 #6 and #95, have no test.

Function checks
---------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at both
levels on the bench of this record::

    txc_top_r13: lock, design, bench, coverage, mutants pass
      coverage 100 % lines (1164 of 1164), 100 % branches (455 of 455)
      mutants 29 of 30 caught (1 proved equivalent, 1 set aside), control 20 of 20
      rtl_simulation_s 21.8
    txc_bank: lock, design, bench, coverage, mutants pass
      coverage 100 % lines (219 of 219), 100 % branches (89 of 89)
      mutants 30 of 30 caught (1 set aside), control 20 of 20 (2 proved equivalent)

Every run passes in Verilator (16 runs, about 14 s) and in the simulator
(16 runs, 13.1 s). The recorded bench figures did not move (top
``bench_cycles`` 6402 and the idle window, bank ``bench_cycles`` 5571), so
``runs/signoff.csv`` is as it was. The miss run grew to 525,247 cycles and
split stays the longest at 1,143,209.

Not done
--------

* Row H6: FLUSH_FULL and FLUSH_FORCED are never read while their carry is
  pending, so a read that leaves it out passes.
* The calibration rounds fix the close edge of one bin, which the other
  reads and clears of the run do not use. An event lost at the edge after
  a clear that another clear follows before any read still passes.
* The reset sweep keeps 100 rounds, which a design whose first L2 request
  after a reset comes more than about 100 cycles after its transfer fails.
* Several cases (the tracker and reset phases of the survivors, the
  coincidence rounds) are aimed with the timing of this RTL. A re-timed
  design keeps the checks, but may no longer reach those cases.
* The bank's own testbench was not run on re-timed copies of the bank.
* ``make signoff`` was not run again. The layouts and netlists do not
  depend on the testbench. Of the sign-off command's checks that run the
  bench, the gate-level runs were made on the new benches
  (``signoff run CONFIG --only gatesim``: 22 of 22 items pass at each
  level, on the synthesized and the final netlists), and power reads the
  sustained run, whose figures did not move.
