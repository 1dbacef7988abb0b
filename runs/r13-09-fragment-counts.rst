R13 09: fragment counts, the proof of draws 2, 0 and 4, 27
==========================================================

After run r13-08 two survivors of release 1.3's top draws had neither a
test, a proof nor an interface rule: ``count_one`` of tracker entry 28
(seed 2, #0) or 14 (seed 4, #27) true at a count of 0. The tracker's
sequential run proved them equal to the right tracker only under rule (e),
that no release names an entry whose count is 0. This record gives the
runs that prove (e) for the top from the first reset on, so both survivors
are now proved equal at the ports. The RTL, the testbenches' checks, the
constraints and release 1.3's layout are unchanged.

Cause and fix
-------------

(e) is a property of the whole fragment path, because a release carries
the index that the split unit gave, after the bins, the bin store, the
flush streams, a route, a bank and the landing FIFOs. No run can hold all
of that, so each unit got a run of its own that proves it gives no more
fragments of a free tracker entry than it takes, counted at the edges of
``clk`` at which its receiver samples. The runs assume of their neighbours
only rules that another run proves: the bank's flush and landing credit
rules, proved on the top's flush unit and response unit, and the bank's
response pin contract of run r13-08. Chaining the claims from the tracker
back to the split unit bounds the releases by the fragments that the split
unit gave, which the split unit and tracker run turns into (e). The chain,
the reset windows and the sum over the bin store's rows are written out in
Mutant equivalence runs, section Draws 2 and 4, 0 and 27.

The tracker's scope itself was also too strong before. It assumed (e) and
equal registers from power-up, which the top does not give before its
first reset. It now lets the copies power up apart, assumes (e) from the
first reset edge and compares from the edge after it.

Two runs were corrected while the chain was written. The response unit's
claim covered only edges out of reset, but at the first edge of a reset
the tracker still sees the releases of the state before it, so the claim
now also bounds those by the fragments in the landing FIFOs and route
registers. The bins unit's runs and the bank and credit runs assume each
other's claims in two pairs, which is sound because no two of those claims
can fail first at one step (the README gives the argument).

Runs
----

``make mutant-cons`` and ``make mutant-seq-top-s2-0 mutant-seq-top-s4-27``
at commit d70b17b, three processes a run, with other runs on the machine:

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - run
     - proves
     - result
   * - ``top-s2-0``, ``top-s4-27``
     - the tracker equal to its mutated copy under (e), from the first reset
     - pass, 108 and 121 s (PDR)
   * - ``cons-lanes-count``, ``-count-a1``, ``-lod``
     - count of an entry = fragments held by the split unit + given less
       released, (e), lanes clock at every tile and allocation
     - pass, 7.5, 7.5 and 0.6 s
   * - ``cons-bins-write``, ``-fill``, ``-slot``
     - the streams give no more fragments than the bins unit takes
     - pass, 25, 54 and 15 s
   * - ``cons-route-flush``, ``-response``
     - a route gives no more than it takes
     - pass, 0.7 s each
   * - ``cons-bank``
     - bank 0 gives no more than it takes, under the credit rules
     - pass, 1224 s (k-induction)
   * - ``cons-credit-flush``, ``-landing``
     - the top keeps both credit rules at every bank
     - pass, 1.4 s each
   * - ``cons-rsp-count``
     - releases no more than the unit takes, none unclocked, none after a
       reset edge
     - pass, 279 s

``make mutant-cons-bad`` and ``make mutant-seq-bad-top-s2-0``: every bad
input fails as it must, each with a counterexample on a claim.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - bad run
     - input
     - result
   * - ``top-s2-0-bad``
     - the tracker scope of draw 2, 0 without (e)
     - 11 s
   * - ``cons-lanes-split-bad``, ``-gate-bad``, ``-lod-bad``
     - a split unit that keeps its tile after a pop, a lanes gate without
       ``lane_busy``, a lane unit whose busy leaves out its output register
     - 49, 17 and 0.8 s
   * - ``cons-lanes-release-bad``, ``-footprint-bad``
     - the count run without (A1), or without the lane unit's busy rule
     - 8.2 and 6.6 s
   * - ``cons-bins-store-bad``, ``-lines-bad``, ``-fill-bad``
     - a store that also buffers a written entry, a bins unit that opens a
       second bin for one line, lane 1 given lane 0's slot
     - 38, 10 and 44 s
   * - ``cons-bins-flush-bad``, ``-gates-bad``
     - a stream that reads one slot past its bin, the slot run without the
       gate lemma on a bins gate without ``bin_busy``
     - 12 and 11 s
   * - ``cons-route-bad``
     - a route that holds its valid for two cycles
     - 1.2 s
   * - ``cons-bank-head-bad``, ``-kill-bad``, ``-gate-bad``
     - an input queue whose head stays on commit, no kill behind a miss, a
       bank gate without ``bank_busy``
     - 30, 26 and 9.9 s
   * - ``cons-bank-flush-bad``, ``-landing-bad``
     - the bank run without the flush or the landing credit rule
     - 56 and 54 s
   * - ``cons-credit-flush-bad``, ``-rule-bad``
     - flush credit counters that start at 9, the flush run without (F1)
     - 3.2 and 1.2 s
   * - ``cons-credit-landing-bad``, ``-gate-bad``
     - a response unit that returns a credit for an empty head, an rsp gate
       without ``rsp_busy``
     - 1.9 and 2.6 s
   * - ``cons-rsp-bad-pointer``, ``-bad-gate-busy``, ``-bad-reset``
     - a FIFO read pointer that stays on a pop, an rsp gate without
       ``rsp_busy``, a reset that leaves the rsp gate shut
     - 73, 7.8 and 2.1 s

Function checks on the same commit, with the lock: ``make ci-signoff-r13``
passes lock, design, bench, coverage (100% of lines and branches) and
mutants (29 of 30, 20 of 20), and ``make ci-signoff-bank`` passes the same
(30 of 30, 20 of 20).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - top draw
     - caught
     - survivors and their reason, r13-08 and this run
   * - default
     - 29/30, 20/20
     - 18 (interface rule Clock gating)
   * - seed 2
     - 27/30, 20/20
     - 0 (no proof, now proved), 20 (Clock gating), 23 (proved)
   * - seed 3
     - 26/30, 20/20
     - 9 (Clock gating), 18 (free response cycle), 22 (proved), 29
       (proved at the bank)
   * - seed 4
     - 29/30, 20/20
     - 27 (no proof, now proved)

The draws were not run again, since the bench's checks did not change.

Not done
--------

* The chain that joins the unit runs and the sum over the bin store's 512
  rows are arguments in the README, not runs.
* The bank run covers bank 0, takes the SRAM macros' read data as free and
  runs k-induction alone, whose one long query takes 14 to 26 minutes.
* Nothing is claimed before the first reset. The runs share the rules of
  the sequential runs (inputs change only at rising edges, ``scan_en`` low,
  the kit's clock gate model), and the reset sequence is modelled with the
  synchronizer's release at R2, not the one cycle later that the interface
  allows when ``rst_n`` rises close to an edge.
* The earlier weaknesses of the benches stay as listed in run r13-08.
