R13 08: the last survivors and the pending carry of release 1.3's top testbench
================================================================================

After run r13-06, release 1.3's top testbench (patch 05) still let through
two mutants that the ports can show (seed 4, numbers 6 and 95), and a copy
of the RTL that leaves the pending carry out of FLUSH_FULL and FLUSH_FORCED
reads (design review row H6). Four more survivors had sequential runs that
passed only under assumptions that the runs did not show. This record
gives the new phases of patch 05, the sequential runs and the sign-off of
the result. The RTL, the constraints and release 1.3's layout are unchanged.

New phases
----------

Draw 4, 6 inverts a term of the tracker's search for the highest free
entry, which matters only when both offers are replaced at one edge while
entries from 18 up are all held. Random phases 5 and 6 make that edge:
lane 0 holds entries 0 to 30 with split requests whose bins are left open
by TIMEOUT 400, the first eighteen are answered, and then both lanes
present a split request at the same edge. The mutated tracker then gives
lane 1 index 23, which a held request owns, and ray 16790 gets ``last`` on
its first fragment.

Draw 4, 95 (a control mutant) lets bin 10 count as the oldest open bin
while bin 8 is older. When a lane then needs a bin, both close at one edge,
and the forced-close count that the bins unit hands to the counters is 0 or
1 per edge (specification, section Flush cause counters), so one close is
not counted. Rsp phase 3 was rebuilt with 34 single-entry lines and two
TIMEOUT cuts so that bins 8 and 10 are the two oldest open bins when the
last line comes. The copy's counters add up to 33 against the phase's 34
bins. Rsp phase 4 was shortened to keep its kill of draw 2, 26.

For row H6, split phase 4 and miss phase 4 now start from a CLEAR_COUNTERS
and are declared, so every bin has a window, and each of their runs reads
FLUSH_FULL or FLUSH_FORCED seven times, three edges apart, where release
1.3 takes the counter past 2^16. Ctl phase 7 sends 128 requests 64 times
instead of 512 requests 16 times (the same 8,192 bins), which keeps the
case folder at 2,059,537 bytes, under its limit of 2 MiB.

Each kill was checked on a copy of the sources with the mutant's patch
(``tests/mutants/top/``), and then by the draws below. In Verilator the
copies of 4, 6 and 4, 95 first stop on an assertion of ``txc_tracker`` or
``txc_bin``, and the bench's own errors above come from runs with those
assertions off::

    ERROR 33634.870 ns responses: lane 0: ray 16790 fragment 1 of 2 has last = 1
    flush cause counters add up to 33 after phase 3, but the windows of the bins give 34 to 34
    FLUSH_FULL reads 0 at edge 1170545, but the windows of its bins give 65533 to 65536
    FLUSH_FORCED reads 0 at edge 282213, but the windows of its bins give 65458 to 67417

Mutant draws
------------

``signoff run signoff/txc_top_r13.toml --only mutants --seed N -j 4`` on
the new bench, and the default draw inside the function checks.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - top draw
     - r13-06
     - this run
     - survivors and their reason
   * - default
     - 29/30, 20/20
     - 29/30, 20/20
     - 18 (interface rule Clock gating)
   * - seed 2
     - 27/30, 20/20
     - 27/30, 20/20
     - 0 (no proof), 20 (Clock gating), 23 (proved, below)
   * - seed 3
     - 26/30, 20/20
     - 26/30, 20/20
     - 9 (Clock gating), 18 (free response cycle), 22 (proved, below),
       29 (proved at the bank)
   * - seed 4
     - 28/30, 19/20
     - 29/30, 20/20
     - 27 (no proof); 6 and 95 killed

Sequential proofs
-----------------

Draw 2, 23 inverts the clock of one landing slot. Its top scope now holds
the response unit, the tracker, the reset synchronizer, the clock control
and the route registers, and assumes of bank 1 only a contract at its pins
(a response only against a landing credit, with ``busy`` high in that bank
cycle and the one before), which a run of its own proves on the bank's RTL
for every input. Draw 3, 22 reads bin store file 1 at every edge of the
bins clock. Its scope (flush streams, bin store, flush routes) assumes a
gate lemma, which a run on the bins unit, the flush unit and the clock
control proves, and that run assumes facts of the bins unit's offers,
which four layered runs prove on the unit alone. A structural check of the
bank shows that its flush data pins load only registers that
``flush_valid`` enables. Mutant equivalence runs (sections The proof of
top-s2-23 and Bin store file 1) give the composition.

``make -j 3 mutant-seq mutant-seq-bad`` on this commit's sources, three
processes a run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - proves
     - result
   * - ``bank-pins``
     - bank 1's pin contract
     - pass, 2.2 s
   * - ``top-s2-23``
     - draw 2, 23 equal under the contract
     - pass, 513 s (k-induction)
   * - ``bin-order``, ``bin-oldest``, ``bin-ages``, ``bin-offers``
     - the bins unit's age order and offers
     - pass, 15, 13, 59 and 41 s
   * - ``flush-gates``
     - the gate lemma
     - pass, 11 s
   * - ``top-s3-22``
     - draw 3, 22 equal under the lemma
     - pass, 26 s
   * - ``mutant-bank-loads``
     - the bank's flush data loads
     - 74 of 92 bits under ``flush_valid``, 0 other loads
   * - ``top-s2-0``, ``top-s4-27``
     - draws 2, 0 and 4, 27 under assumption (e)
     - pass, 10 and 12 s, no proof

Every bad input failed as it must: the bank with seven credits (1.2 s) or
with a stage left out of ``busy`` (5.6 s), the top scope of 2, 23 without
the contract (50 s), the scope of 3, 22 without the lemma (30 s), a bins
gate without ``bin_busy`` (88 s), a wrong reset age order (5.4 s), a bank
that loads its flush registers one cycle late (74 other loads), and draw
3, 11 on the tracker's scope (5.3 s). In the first ``make -j 3`` three of
the bad runs had their result and then waited on make's jobserver until
they were killed. The runs now keep out of it, and the three ended in 1.2,
50 and 5.4 s.

Draws 2, 0 and 4, 27 stay without a proof. Their assumption that no
release names an entry whose count is 0 holds by a count of fragments
through every unit from the split unit to the landing FIFOs, which no run
of bounded size shows.

Checks
------

* Function checks (``make ci-signoff-r13``): lock, design, bench, coverage
  (1164 of 1164 lines, 455 of 455 branches) and mutants (29 of 30, 20 of
  20) pass. ``rtl_simulation_s`` read 36.4 with the sequential runs and
  two other benches on the machine; the eleven runs alone take 23.8 s in
  Verilator. The bank (``make ci-signoff-bank``): 30 of 30 and 20 of 20,
  coverage 219 of 219 and 89 of 89.
* The simulator runs all 16 runs, 18.5 s together.
* ``make probes``, with two more probes that must fail (``probe_carry_full``
  and ``probe_carry_forced``, each a read without the pending carry)::

    PASS probe_bin_stage: the testbench passes, latency max 10 cycles over 664 entries, limit 13
    PASS probe_rsp_stage: the testbench passes, latency max 11 cycles over 664 entries, limit 13
    PASS probe_lost_event: the testbench fails as it must, in runs smoke sustained idle miss bins ctl reset rsp random
    PASS probe_carry_full: the testbench fails as it must, in runs split
    PASS probe_carry_forced: the testbench fails as it must, in runs miss

  The bench of run r13-06 passes both carry probes, so the target fails
  there.
* ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
  199f44e (79 min): SIGNOFF PASS at txc_bank and txc_top_r13, and every
  own check passes (latency 10 cycles, clock insertion 384.4 ps and skew
  31.2 ps, flat timing, idle ratio 6.5% at SS). The layout figures are
  those of the release: top setup slack 59.4 ps, hold 10.4 ps, 240.6 mW;
  bank 31.0 ps, 11.1 ps, 47.3 mW. At a release the command counts the
  bank's mutants by the top bench alone (27 of 30, 15 of 20, over the bars
  of 85% and 70%), and the survivors there (5, 12, 22, 91, 94, 98, 105,
  107) are those that the bank's own testbench kills.

Not done
--------

* Draws 2, 0 and 4, 27 have no proof and no interface rule.
* The new phases are aimed with release 1.3's allocation order and
  timing. With one more lane stage (``probe_bin_stage`` applied to the
  copy) the FLUSH_FULL reads miss the pending carry; the FLUSH_FORCED reads
  still caught it there, by chance. A re-timed design keeps every check
  but may not reach these cases.
* The sequential runs share the rules of their README: equal power-up
  states, inputs that change only at rising edges, and the kit's clock gate
  model. The bad top scope of 2, 23 fails on an invariant, not at the
  outputs.
* The earlier gaps stay: an event lost after a clear that another clear
  follows before any read, the calibrated close edge unused for other
  reads, the reset sweep's 100 rounds, L2_REQUESTS's upper half and bits
  18 to 31 of every counter.
