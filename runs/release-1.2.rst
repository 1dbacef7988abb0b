Release 1.2
===========

Release 1.2 of Picabo-TXC is commit c8916e0. It adds the flush cause
counters FLUSH_FULL, FLUSH_TIMEOUT and FLUSH_FORCED at 0x208 to 0x20A of
the control port (interface specification, section Control port) as a
functional ECO on the routed top of release 1.1 (run top-28). The frozen
design (``rtl/``, ``tb/``, ``tests/``, ``model/``, the constraints and the
layout flow) is release 1.1's; the RTL and bench changes are the patches in
``eco/patches/``, and ``eco/README.rst`` gives the ECO's stages. The bank,
the outline and the limits are those of release 1.1. Both levels are
signed off, and ``signoff/pending`` is empty.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit c8916e0, with an empty ``build/`` and an empty
environment apart from ``PATH``, ran ``make signoff`` (eight threads, the
default) in 61 minutes. It laid out the bank and release 1.1's top from
the frozen design, checked the top against ``eco/release-1.1.md5``,
resynthesized the patched RTL, ran the ECO's stages, then the sign-off
command at each level and every own check of the ECO's top. The layouts
came out byte for byte as those of release 1.1 (bank and start of the ECO,
checked by the ECO's first stage) and of run eco-20 (the ECO's top: DEF,
GDS and netlist)::

    txc_top/synth.v: OK
    txc_top/final.def: OK
    txc_top/final.v: OK
    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks, in the order that ``make signoff`` runs them::

    eq-eco: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 981 flops
    PASS slvt: every level at most 32% SLVT
    pass utilization: 52.0% (cells 2548 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um
    PASS clock-tree: insertion 384.3 ps, skew 31.2 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 6.5%, TT 4.1%, FF 4.0% of full-load standard-cell power when idle

Release bars
------------

A second clone of the same commit, reading the first one's build, ran
``signoff run ... --release`` at each level::

    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check
----------------

The ECO's top is compared with its start, release 1.1's routed top
(``build/txc_top_eco/start.def``). Ports, pins, pin order, outline,
placement and the clock tree are kept, with the new registers and spare
flip-flops as new clock sinks, the three copies of leaf drivers
(``eco_clock_*``) and the 34 cells taken off listed under ``except``::

    PASS  frozen       7 of 7 items passed
    cells_added 2101, cells_removed 34, cells_resized 0, cells_moved 0, nets_rerouted 3688

The 34 cells are the 32 inverters and 2 buffers that drove ``ctl_rdata``
from ``rdata_q``; the new logic ORs the counters' read register in ahead of
the ports' buffers. ``eco/cell_classes.py`` sorts the added cells:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - counter logic copied from the resynthesized netlist (814 cells in
       its cones; repair took 2 out)
     - 812
   * - counter registers (scan flops)
     - 171
   * - buffers that feed the new logic from start nets
     - 266
   * - scan rewiring: run feeds and scan enable buffers
     - 38
   * - copies of clock leaf drivers
     - 3
   * - hold repair
     - 214
   * - slew, load and timing repair
     - 198
   * - spare cells in 21 clusters
     - 399
   * - all
     - 2,101

Release 1.1 against release 1.2
-------------------------------

Figures of both releases' sign-off runs and own checks. Release 1.1's
per-instance budgets are those of its flat timing check on its final
layouts, read again for this table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - logic cells of the top as placed, whole design
     - 38,734, 106,930
     - 40,801 (399 spares), 108,997
   * - top: standard-cell area (fill, decap and taps left out)
     - 5,913.3 um2
     - 6,149.8 um2
   * - top: registers of the synthesized netlist
     - 8,138
     - 8,309
   * - standard-cell power at full load, TT and SS
     - 43.28 mW, 35.23 mW
     - 43.73 mW (+1.0%), 35.62 mW (+1.1%)
   * - standard-cell power when idle, SS, TT, FF
     - 2.035 mW at SS
     - 2.328 mW, 1.797 mW, 2.234 mW
   * - idle over full load, SS, TT, FF
     - 5.8%, 3.4%, 3.3%
     - 6.5%, 4.1%, 4.0%
   * - top: setup at SS, hold at FF (sign-off)
     - +47.4 ps, +10.6 ps
     - +59.4 ps, +10.4 ps
   * - flat timing, func: setup at SS, hold at FF
     - +34.3 ps, +10.6 ps
     - +34.3 ps, +10.4 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +741.2 ps, +10.6 ps
     - +740.0 ps, +10.4 ps
   * - partition budgets, top side (533 ps): ``u_bank0`` to ``u_bank3``
     - 474.1, 463.2, 445.3, 467.5 ps
     - 468.0, 471.1, 445.4, 476.9 ps
   * - partition budgets, bank side (329 ps): ``u_bank0`` to ``u_bank3``
     - 277.9, 310.6, 276.9, 319.7 ps
     - 278.2, 310.9, 276.7, 319.7 ps
   * - static IR drop per rail: bank, top
     - 0.354%, 1.95% VSS and 1.75% VDD
     - the same
   * - clock insertion and skew across both levels, SS
     - 374.3 ps, 23.5 ps
     - 384.3 ps, 31.2 ps
   * - top's own registers: skew at SS
     - 18.3 ps
     - 26.7 ps
   * - scan chains
     - 20 of 970 and 971 flops
     - 20 of 979 to 981 flops
   * - SLVT share: top, whole design
     - 4.9%, 5.8%
     - 5.5%, 6.0%
   * - die area: bank, top
     - 11,328 um2, 67,130 um2
     - the same

The new paths' worst slack at SS, on the layout's own extraction, is
+51.8 ps (the counters' events and increments in ``u_ctl``), above the
start's worst path.

The job's targets
-----------------

* SIGNOFF PASS at both levels with the frozen check applicable at the top
  and passing: met. No start cell moved, was resized or was removed outside
  the listed exceptions.
* Cells added by the ECO, counted apart: in the table above. The counter
  logic is 812 cells against 814 in the resynthesized cones.
* Setup at SS and hold at FF of the top and of flat timing within 5 ps of
  release 1.1 or better: met (top setup +12.0 ps, hold -0.2 ps; flat setup
  the same, hold -0.2 ps).
* Every partition budget at every instance within 5 ps of release 1.1 or
  better: missed at two instances. The top side rose by 7.9 ps at
  ``u_bank1`` and 9.4 ps at ``u_bank3`` (both ``fill_data``), 56 ps inside
  the budget. The net from the south fill stage's inverter to its slew
  buffer was routed again beside the new cells and carries 1.5 fF more
  (6.5 ps), and the launching clock comes 2.3 ps later, since the tree's
  trunk now carries the new registers' leaves (run eco-01). Every bank side
  is within 0.3 ps.
* The ECO stages' run time against a whole top layout's: in this run the
  top's layout from its netlist to the final database took about 60 s after
  a 6 s synthesis, and the ECO about 85 s (resynthesis 5 s, patch
  extraction 26 s, patch, repair and routes 53 s, fill 3 s). With this
  layout tool a new layout is no slower than the ECO; the ECO's gain is
  that release 1.1's closure and placement stand.
* Full-load and idle standard-cell power and the idle ratio at SS, TT and
  FF: in the table above. The new registers and the spare flip-flops are
  on the free clock, as the other counters are, which adds 0.29 mW when
  idle at SS.

Margin given away
-----------------

The top's own clock skew rose from 18.3 to 26.7 ps, over the plan's 25 ps,
and the flat skew from 23.5 to 31.2 ps of its 100 ps limit, because leaves
of the tree take up to 16 new registers. The thinnest margin of the
hand-off is still the bank side of ``u_bank3``'s ``miss_line``, 319.7 of
329 ps (README, section Status).

Findings of the review of release 1.1
-------------------------------------

* The layout constraints' comment now gives the hold repair's margin of
  8 ps.
* The ``miss_line`` margin is listed among the weaknesses in the README,
  with what a change of the base layers would do about it; the ECO adds no
  load to bank output nets.
* The power aim of release 1.1 stays missed as recorded in top-24.

What was not run
----------------

``make views-eco`` and ``make views-check-eco`` ran on this build
(``PASS views: 10 sessions read every view of both levels without a
fault``), and ``scripts/integration_tables.py`` wrote the integration
notes' tables from it. ``eco/mutate_counters.py`` ran outside this build,
on a patched copy with this commit's RTL and bench: 616 of 750 mutants
killed and 134 expected survivors, while with the frozen bench 530
survivors are unexpected, so it fails there. The frozen top's own sign-off
(``make signoff-1.1``) was not run again, since its layout is release
1.1's byte for byte.
