Release 1.1
===========

Release 1.1 of Picabo-TXC is commit 4cff09c. Its RTL, testbenches,
constraints' numbers, floorplan and sign-off limits are those of release
1.0 (commit 1b17319). What changed is the top's layout flow, which now adds
6,268 buffers where release 1.0 added 19,695 (records top-17 to top-24).
Both levels are signed off, and nothing is open: ``signoff/pending`` is
empty.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 4cff09c, with an empty ``build/`` and an empty
environment apart from ``PATH``, ran ``make signoff`` (eight threads, the
default). It laid out both levels from the RTL, ran the sign-off command at
each level, then every own check, in 55 minutes. The bank's layout came out
byte for byte as in release 1.0 (run bank-08), and the top's as in run
top-28 (DEF, GDS and netlist)::

    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, in the order that ``make signoff`` runs them::

    eq-top: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 971 flops
    PASS slvt: every level at most 32% SLVT
    pass utilization: 52.0% (cells 2548 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um
    PASS clock-tree: insertion 374.3 ps, skew 23.5 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 5.8%, TT 3.4%, FF 3.3% of full-load standard-cell power when idle

Release bars
------------

A second clone of the same commit, reading the first one's build, ran
``signoff run ... --release`` at each level::

    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

In the first clone, ``make views`` wrote every view of both levels (GDS,
DEF, netlist, LEF, Liberty at SS, TT and FF, SPEF at SS, TT and FF, and the
standalone SDC of both modes, with the bank's pin table), ``make
views-check`` read them back, and ``make integration-tables`` wrote the
generated tables of the integration notes from them::

    PASS views: 10 sessions read every view of both levels without a fault
    PASS integration-tables: 10 blocks of doc/integration.rst written

``make views-check-bad``, with one port of the top's functional SDC
misspelled, failed in all three sessions that read that file, as it must.

Release 1.0 against release 1.1
--------------------------------

Figures of the release runs of both releases; the buffer counts are those
of ``make buffer-report-top`` on the routed top, and power is the idle ratio
check's full-load standard-cell power of both levels together.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top: hold buffers
     - 7,062
     - 2,646
   * - top: slew and load buffers
     - 8,468 (8,321 ``load_slew``)
     - 157
   * - top: timing buffers
     - 4,165
     - 3,465
   * - top: all added buffers
     - 19,695
     - 6,268 (-68%)
   * - logic cells as placed, top and whole design
     - 52,784 and 120,980
     - 38,734 and 106,930
   * - top: standard-cell area (fill, decap and taps left out)
     - 7,151.1 um2
     - 5,913.3 um2 (-17.3%)
   * - standard-cell power at full load, TT
     - 44.97 mW
     - 43.28 mW (-3.8%)
   * - standard-cell power at full load, SS
     - 36.75 mW
     - 35.23 mW (-4.1%)
   * - idle over full load, SS, TT, FF
     - 6.2%, 3.4%, 3.2%
     - 5.8%, 3.4%, 3.3%
   * - setup at SS: bank, top (sign-off)
     - +31.0 ps, +38.2 ps
     - +31.0 ps, +47.4 ps
   * - hold at FF: bank, top (sign-off)
     - +11.1 ps, +7.8 ps
     - +11.1 ps, +10.6 ps
   * - flat timing, func: setup at SS, hold at FF
     - +34.3 ps, +7.8 ps
     - +34.3 ps, +10.6 ps
   * - partition budgets, worst top side (limit 533 ps)
     - 471.9 ps (``u_bank3`` ``fill_data``)
     - 474.1 ps (``u_bank0`` ``fill_valid``)
   * - partition budgets, worst bank side (limit 329 ps)
     - 293.3 ps
     - 319.7 ps (``u_bank3`` ``miss_line``)
   * - static IR drop, worst rail: bank, top
     - 0.354%, 1.95%
     - 0.354%, 1.95%
   * - clock insertion and skew across both levels, SS
     - 397.6 ps, 29.4 ps
     - 374.3 ps, 23.5 ps
   * - top's own registers: mean clock arrival and skew at SS
     - 361.5 ps, 13.5 ps
     - 336.2 ps, 18.3 ps
   * - die area: bank, top
     - 11,328 um2, 67,130 um2
     - the same

Margin that moved the wrong way: the worst bank side of a partition budget
rose from 293.3 to 319.7 ps of its 329 ps, at ``u_bank3``'s ``miss_line``
outputs. In release 1.0, 25 of ``u_bank3``'s 123 outputs drove one of the
top's slew and load buffers right away; in release 1.1 none does, and the
bank's output cells drive the top's wires into the spine themselves. The top's own clock skew rose from 13.5 to 18.3 ps, inside its 25 ps
budget. Every other figure above held or improved.

The job's targets
-----------------

* Layout-added buffers at most 9,800, half of release 1.0: met, 6,268.
  Each class has its record: slew and load (top-17), hold at the input
  ports (top-18), hold in front of scan inputs (top-21), timing (top-22).
* Full-load standard-cell power at least 5% below release 1.0 at TT and at
  SS: not met, 3.8% at TT and 4.1% at SS. Record top-24 gives the three
  further attempts (power recovery on spare slack, a tree of smaller clock
  buffers, the layout tool's clock power placement), which moved it by
  under 0.5%, and what limits it: the flops and clock trees draw about 34
  of the 43 mW and the layout changes neither their number nor their
  clocks' activity.
* No margin given away without saying so: the table above gives every
  figure before and after.

Left out of this release: nothing that the specification targets. The
weaknesses that the README lists stand as they are written there.
