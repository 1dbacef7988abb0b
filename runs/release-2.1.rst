Release 2.1
===========

Release 2.1 of Picabo-TXC is commit 41e3b18, the 1.2 GHz speed grade with
one repair: the request lanes take the last free bin and the last free
fragment tracker entry in turn (specification, sections Binning and
Responses), where release 2.0 gave both to lane 0 every time. The top was
laid out anew from the RTL, and the bank, whose RTL did not change, by the
same flow as release 2.0's. The limits are the locked ``txc_bank_1200`` and
``txc_top_1200``. Both levels are signed off, and ``signoff/pending`` is
empty. Run r21-01 gives the cause, the test and the working build.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit e97acc5 with an empty ``build/`` (a plain folder,
not a link) ran ``make signoff SIGNOFF_FLAGS=--release`` in 68 minutes. It
laid out the bank and the top from the RTL and signed off the bank, but the
top's record check failed: the eight figures that the new ``lanes`` test
prints were not yet rows of ``runs/signoff.csv``. Commit 41e3b18 adds those
rows, and besides them only documents. The same clone, checked out at
41e3b18, ran ``make signoff SIGNOFF_FLAGS=--release`` again in 82
minutes. Make found the layouts current and ran the sign-off command at
each level with the release bars and then every own check. The routed DEFs
and GDS files of both levels equal those of the working build of run r21-01
byte for byte. The sign-off verdicts::

    SIGNOFF PASS txc_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv``,
whose rows for ``txc_top_1200`` come from run r21-01 on the working build.
The top's frozen check against release 1.3's routed top
(``releases/1.3/txc_top.pins.def``) found no change of ports, pins, pin
order or outline.

The own checks, in the order that ``make signoff`` runs them::

    eq-bank-routed: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    eq-top: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 981 flops
    PASS slvt: every level at most 32% SLVT
    pass utilization: 52.8% (cells 2588 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um
    PASS clock-tree: insertion 377.6 ps, skew 20.8 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 7.9%, TT 4.4%, FF 4.2% of full-load standard-cell power when idle

The figures against release 2.0 are in the README's table of targets,
with every target of the 1.2 GHz grade met.

Other runs of this release
--------------------------

On the working build of run r21-01:

* ``make bench`` and ``make bench SIM=sim`` passed 17 of 17 runs (12 top,
  5 bank) in Verilator and in the simulator.
* ``make views views-check`` passed (``PASS views: 10 sessions read every
  view of both levels without a fault``), and ``make
  integration-tables`` wrote the integration notes' tables.
* ``make mutant-seq``, ``mutant-cons-bins``, ``mutant-cons-lanes``,
  ``mutant-cons-credit`` and ``mutant-cons-rsp`` passed, and the bad
  inputs of the first three failed as they must.
* ``make crosstalk-top`` read -241.4 ps of setup and -34.5 ps of hold
  coupled, +39.5 and +11.4 ps quiet.
* ``signoff run signoff/txc_top_1200.toml --only mutants --seed N -j 3``
  left the survivors of run r13-08: seed 2 #0, #20 and #23, seed 3 #10,
  #18, #22 and #29, and seed 4 #27. Seed 3 #10 is the mutant that was #9
  there (``flush_chosen[2]`` held at 0 in a bank's clock enable).
* CI on a clean clone of commit e97acc5 passed 17 of 17 steps, and on
  commit 997856e, which adds the README of this release.

What was not run
----------------

No earlier release's sign-off was run again, and release 1.3's top was not
rebuilt for this release. The bank's crosstalk was not read again, since
its layout gives release 2.0's figures.
