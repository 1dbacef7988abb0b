Release 2.0
===========

Release 2.0 of Picabo-TXC is commit d0f0b01, the 1.2 GHz speed grade. It
is release 1.3's function laid out anew from the RTL at both levels with
the core clock at 833 ps, and it drops into release 1.3's place in the
core with the same top ports, pin shapes, pin order and outline. The
flush cause counters, CLEAR_COUNTERS and the ID 0x54584302, which releases
1.2 and 1.3 made as ECOs, are written into ``rtl/``, and the bench is
release 1.3's, held as it was. The RTL needed no change for the new grade
(run r20-01). The limits are the locked ``txc_bank_1200`` and
``txc_top_1200``. Both levels are signed off, and ``signoff/pending`` is
empty.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit d0f0b01 with an empty ``build/`` (a plain folder,
not a link) ran ``make signoff
SIGNOFF_FLAGS=--release`` in 70 minutes. It laid out the bank and the
top from the RTL, ran the sign-off command at each level with the release
bars, and then every own check. Its routed DEFs equal those of the working
build of run r20-02 byte for byte. The sign-off verdicts::

    SIGNOFF PASS txc_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv``, whose
rows for ``txc_bank_1200`` and ``txc_top_1200`` come from run r20-02 on the
working build. The top's frozen check against release 1.3's routed top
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
    PASS clock-tree: insertion 405.5 ps, skew 28.9 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 7.9%, TT 4.6%, FF 4.4% of full-load standard-cell power when idle

Release 2.0 against release 1.3
-------------------------------

In each cell the first figure is the bank's and the second the top's.
Release 1.3's figures come from its own release run at 889 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target (specification)
     - limit
     - release 1.3 (889 ps)
     - release 2.0 (833 ps)
   * - setup at SS, 5% OCV, 27 ps uncertainty (sign-off)
     - slack >= 0
     - +31.0 ps, +59.4 ps
     - +23.1 ps, +48.6 ps
   * - hold at FF, 8 ps uncertainty (sign-off)
     - slack >= 0
     - +11.1 ps, +10.4 ps
     - +7.8 ps, +10.9 ps (at SS +26.0 ps, +29.5 ps)
   * - flat timing across both levels, setup at SS, hold at FF
     - slack >= 0
     - +34.3 ps, +10.4 ps
     - +42.3 ps, +10.6 ps
   * - port budgets of the top (requests and responses, L2, control)
     - met
     - 355, 445, 400 ps: met
     - 333, 417, 375 ps: met
   * - partition budgets held by flat timing, worst bank side and top
       side
     - every port of every instance
     - 319.7 of 329 ps (``miss_line``), 476.9 of 533 ps
     - 282.0 of 306 ps (``u_bank3`` ``fill_valid``), 453.2 of 500 ps
       (``u_bank3`` ``fill_data[166]``)
   * - standard-cell power at full load, TT and SS (idle ratio check)
     -
     - 43.73 mW, 35.62 mW
     - 47.87 mW, 39.44 mW
   * - standard-cell idle power over full load, SS, TT, FF
     - <= 15%
     - 6.5%, 4.1%, 4.0%
     - 7.9%, 4.6%, 4.4%
   * - SLVT share of cells, bank, top, whole design
     - <= 32% each
     - 6.3%, 5.5%, 6.0%
     - 11.8%, 7.0%, 10.1%
   * - clock insertion and skew across both levels, SS with OCV
     - 595 ps, 100 ps
     - 384.4 ps, 31.2 ps
     - 405.5 ps, 28.9 ps
   * - static IR drop (bank 0.4%, top 2.1% of the 2.5% per rail)
     - 2.5% per rail
     - 0.354%; VSS 1.95%, VDD 1.75%
     - 0.345%; VSS 1.959%, VDD 1.754%
   * - synthesized cells (sign-off size check), bank and top
     - 48,000 and 36,000 planned
     - 13,328 and 31,864
     - 13,602 and 32,500
   * - cells as placed, bank, top, in all
     - about 114,000
     - 17,049, 40,801, 108,997
     - 17,304, 40,919, 110,135
   * - outline (goal on ``die_area_um2``), bank and top
     - 11,080 to 11,540 and 65,760 to 68,440 um2
     - 11,328 and 67,130 um2
     - 11,328 and 67,130 um2, the same outlines
   * - channels between partitions
     - <= 12 um
     - 10.74 um
     - 10.74 um
   * - flush-to-response latency (latency check)
     - 13 cycles
     - 10 cycles
     - 10 cycles
   * - sustained throughput at hit (bench, sustained)
     - 2 tile requests per cycle
     - 2,000 per 1,000 cycles
     - 2,000 per 1,000 cycles
   * - scan chains (scan shift check)
     - <= 2,000 flops each
     - twenty of 979 to 981 flops
     - twenty of 979 to 981 flops
   * - spare cells at the top
     - about 1% of logic cells
     - 399, seven in use
     - 399, none in use

Every target of the 1.2 GHz grade is met. What the table does not show:
the clock plan's top shares were planned again (220 ps to the banks'
clock pins, 30 ps of skew, run r20-02), and crosstalk, which no limit asks
for, is read by the layout tool's coupling model and not closed (run
r20-03).

Other runs of this release
--------------------------

* Release 1.3's routed top was rebuilt twice from commit 032fd17 and
  matched release 1.1's and release 1.2's checksums on the way and each
  other byte for byte (run r20-04).
* On the working build, ``make views views-check`` passed (``PASS views:
  10 sessions read every view of both levels without a fault``) and
  ``views-check-bad`` failed as it must. ``make integration-tables`` wrote
  the integration notes' tables from those views and the sign-off runs.
* ``make bench SIM=sim`` passed 16 of 16 runs in the simulator.
* ``eq-bank-routed-bad``, ``check-scan-shift-bad`` and
  ``release-check-bad RELEASE=1.3`` failed as they must.

What was not run
----------------

No earlier release's sign-off was run again. The mutant draws with
``--seed 2``, ``3`` and ``4`` were not run on release 2.0; its RTL and bench
are those on which run r13-08 made them. Crosstalk is read, not signed off.
