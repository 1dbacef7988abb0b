Release 1.0
===========

Release 1.0 of Picabo-TXC is commit 1b17319. It holds the
RTL at 16 bins with the south fill stage, the testbenches, the constraints
of both modes, the layout flow of both levels, the sign-off configuration
and the project's own checks. Both levels are signed off, and nothing is
open: ``signoff/pending`` is empty.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 1b17319, with an empty ``build/``, ran ``make
signoff THREADS=8``. It laid out both levels from the RTL, ran the sign-off
command at each level, then every own check, in 46 minutes. The layouts came
out byte for byte as those of runs bank-08 and top-16 (DEF, GDS and the
top's netlist). That clone stood where the sign-off lock cannot be read, so
``lock`` was not applicable there, and the release runs below judged it::

    SIGNOFF PASS txc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks, in the order that ``make signoff`` runs them::

    eq-top: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 971 flops
    PASS slvt: every level at most 32% SLVT
    pass utilization: 52.0% (cells 2548 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um
    PASS clock-tree: insertion 397.6 ps, skew 29.4 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 6.2%, TT 3.4%, FF 3.2% of full-load standard-cell power when idle

Release bars
------------

A second clone of the same commit, reading the first one's build, ran
``signoff run ... --release`` at each level::

    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the bank's own testbench does not count for mutants, and the
top testbench alone catches 27 of 30 bank mutants and 15 of 20 in control
logic, above the bars of 85% and 70%. With the bank's own testbench the
whole runs catch 30 of 30 and 20 of 20.

Hand-off views
--------------

In the first clone, ``make views`` wrote every view of both levels (GDS,
DEF, netlist, LEF, Liberty at SS, TT and FF, SPEF at SS, TT and FF, and the
standalone SDC of both modes, with the bank's pin table), and ``make
views-check`` read them back::

    PASS views: 10 sessions read every view of both levels without a fault

``make views-check-bad``, with one port of the top's functional SDC
misspelled, failed in all three sessions that read that file, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``txc_bank``
     - ``txc_top``
   * - setup slack at SS (ps)
     - +31.0
     - +38.2
   * - hold slack at FF (ps)
     - +11.1
     - +7.8
   * - static drop, worst rail
     - 0.354%
     - 1.95%
   * - power, sustained run at TT (mW)
     - 47.3
     - 246.5, SRAMs and banks included
   * - die area (um2)
     - 11,328
     - 67,130
   * - logic cells as placed
     - 17,049
     - 52,784
   * - mean clock arrival and skew at SS, the level's own registers (ps)
     - 172.6 and 15.5
     - 361.5 and 13.5

Left out of this release: nothing that the specification targets. The
weaknesses that the README lists stand as they are.
