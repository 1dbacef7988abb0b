Checks 03: the project's own checks on the signed-off layouts
=============================================================

Every own check ran on the layouts of runs bank-08 and top-16, built by the
flow of commit 104da59, with the parasitics of those two sign-off runs. The
flow of commit 520c551 gives the same top DEF, GDS and netlist, byte for
byte. Each check was seen to fail once on its bad input in earlier runs
(checks-01, checks-02), and none of those inputs changed.

Flat timing across both levels, with each bank's SPEF under its instance::

    func  SS: setup 34.3 ps (tns 0.000, 0 failing endpoints), hold 22.0 ps (tns 0.000, 0 failing endpoints), 122 s
    func  FF: setup 247.9 ps (tns 0.000, 0 failing endpoints), hold 7.8 ps (tns 0.000, 0 failing endpoints), 104 s
    shift SS: setup 604.3 ps (tns 0.000, 0 failing endpoints), hold 22.0 ps (tns 0.000, 0 failing endpoints), 94 s
    shift FF: setup 749.1 ps (tns 0.000, 0 failing endpoints), hold 7.8 ps (tns 0.000, 0 failing endpoints), 89 s
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets

The worst top side of a bank port is 471.9 ps (``u_bank3`` ``fill_data``,
budget 533 ps), and the worst bank side 293.3 ps (``u_bank3``
``miss_line``, budget 329 ps). The south fill stage brought the fill bus
from 632 ps (checks-01) to 465.2 ps at ``u_bank1`` and 471.9 ps at
``u_bank3``.

Clock tree across both levels at SS::

    insertion 397.6 ps at u_bin_store.g_file[3].u_file.u_macro/rclk (limit 595)
    skew 29.4 ps, from 368.2 at u_bank3/port_fill_data[276]$_DFFE_PP_/CLK (limit 100)
    over budget: top insertion reaches 369.6 ps, budget 200
    PASS clock-tree: insertion 397.6 ps, skew 29.4 ps at SS

The line "over budget" compares the top's own tree with the split of the
clock plan (200 ps for the top, 300 ps for a bank) and is for information.
The limits of the specification are the total insertion and skew, which
pass. The banks' trees take 158 to 160 ps mean and their mean arrival lies
9 to 13 ps before the top's.

Idle ratio, from one idle and one sustained gate-level run::

    SS idle over full load: 6.2% (2.260 mW over 36.745 mW, limit 15%)
    TT idle over full load: 3.4% (1.514 mW over 44.974 mW, limit 15%)
    FF idle over full load: 3.2% (1.860 mW over 58.128 mW, limit 15%)
    PASS idle-ratio: SS 6.2%, TT 3.4%, FF 3.2% of full-load standard-cell power when idle

The others::

    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS slvt: every level at most 32% SLVT
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 971 flops
    pass utilization: 52.0% (cells 2548 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um

The routed top's netlist was also proved equal to the RTL by the
equivalence checker, with ``scan_en`` held at 0 (``make eq-top``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - checks-03
   * - worst top side of a bank port (ps), budget 533
     - 632.3 (checks-01), 477.6 (top-12)
     - 471.9
   * - flat hold at FF, functional (ps)
     - +6.8 (checks-01), +6.7 (top-12)
     - +7.8
   * - idle ratio at SS
     - 5.9% (checks-02)
     - 6.2%
   * - longest scan chain (flops)
     - 1,844 (checks-01), 971 (top-14)
     - 971
