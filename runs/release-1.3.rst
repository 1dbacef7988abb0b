Release 1.3
===========

Release 1.3 of Picabo-TXC is commit 032fd17. It adds CLEAR_COUNTERS at
0x20B, which clears the seven counters at one edge, and raises the ID to
0x54584302 (interface specification, section Register map). The change is a
metal-only ECO on the spare cells that release 1.2 placed: no cell is
added, removed, moved or resized, and its routes stay on M1 to M4. The RTL
and bench changes are ``eco/patches/03-rtl.patch`` and ``04-bench.patch``
after release 1.2's two, and the patch's plan and stages are in Release 1.3
metal-only ECO (``eco/``). The bank, the outline and the limits are those of
release 1.2. Both levels are signed off, and ``signoff/pending`` is empty.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 032fd17, with an empty ``build/`` and an
environment of ``PATH`` and ``HOME`` alone, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in 57 minutes. It laid out the bank and
release 1.1's top from the frozen design, checked that top against
``eco/release-1.1.md5``, ran release 1.2's ECO and checked its top against
``eco/release-1.2.md5``, ran release 1.3's patch on it, and then the
sign-off command at each level with the release bars, and every own check of
release 1.3's top::

    txc_top/synth.v: OK
    txc_top/final.def: OK
    txc_top/final.v: OK
    txc_top_eco/synth.v: OK
    txc_top_eco/final.def: OK
    txc_top_eco/final.v: OK

``make signoff`` ran ``signoff run signoff/txc_bank.toml ... --release``
and ``signoff run signoff/txc_top_r13.toml ... --release``, with the lock::

    SIGNOFF PASS txc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_r13: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv``, whose
rows for ``txc_top_r13`` come from run r13-05 on the working build.

The own checks, in the order that ``make signoff`` runs them::

    txc_top_eco/synth.v: OK   (check-r13-base, the three files of release 1.2)
    eq-r13: Verdict: EQUIVALENT (exit 0), with scan_en held at 0
    PASS latency (verilator): max 10 cycles over 664 entries, limit 13
    PASS reset-x (sim): every control output known from E1 on, edge
    PASS scan-shift (verilator): 20 chains shift their pattern through, longest 981 flops
    PASS slvt: every level at most 32% SLVT
    pass utilization: 52.0% (cells 2548 um2, free 4904 um2), target 52%
    pass bank_channels: u_bank0/u_bank1 10.74 um, u_bank2/u_bank3 10.74 um
    PASS clock-tree: insertion 384.4 ps, skew 31.2 ps at SS
    PASS flat-timing: no negative slack in 4 sessions, every bank port within its budgets
    PASS idle-ratio: SS 6.5%, TT 4.1%, FF 4.0% of full-load standard-cell power when idle

On the same build ``make views-r13 views-check-r13 picture-r13
metal-summary-r13`` passed (``PASS views: 10 sessions read every view of
both levels without a fault``), ``make integration-tables-r13`` wrote the
integration notes' tables, and the bad inputs ``check-r13-base-bad``,
``eq-r13-bad`` and ``r13-patch-bad`` failed as they must.

An earlier clean-checkout run, of commit 2f3e304, failed the top: ``make
signoff`` did not build the patched sources and their resynthesis, which
only the sign-off configuration reads, so the design, bench, size and
equivalence checks found no files (``SIGNOFF FAIL txc_top_r13``). Commit
032fd17 makes ``signoff`` depend on them; the layouts of both runs are the
same.

The frozen check
----------------

The top is compared with release 1.2's routed top
(``build/txc_top_r13/start.def``). Ports, pins, pin order, outline,
placement, the clock tree and the base layers (the same cells in the same
places, fill included) are kept, and so are the wires, vias and fill of V4
and M5 to M9 and the pad layer. No ``except`` entry is needed::

    PASS  frozen       19 of 19 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22

The patch (``build/txc_top_r13/patch.rpt``) takes seven spares and changes
nine pins of the start's cells:

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
   * - ``clear_low_a``
     - NOR2 of ``~addr_q[3]``, ``~addr_q[1]``
     - ``spare_9_NOR2x1_8``
   * - ``clear_low_b``
     - NOR2 of ``~addr_q[0]``, ``addr_q[2]``
     - ``spare_9_AOI21x1_12`` (AND inputs paired)
   * - ``clear_low_n``
     - NAND2 of the two
     - ``spare_9_NAND2x1_7``
   * - ``is_write``
     - AND2 of the request state's decode and ``we_q`` (both existing
       write-flag nets reach M5)
     - ``spare_10_AND2x2_10``
   * - ``clear_high_n``
     - NAND2 of ``is_write`` and ``addr_q[11:4] = 0x20``
     - ``spare_9_OAI21x1_14`` (OR inputs paired)
   * - ``clear_or_reset``
     - OAI21: reset or a write to 0x20B, onto pin B of the seven counters'
       clear gates in place of the reset
     - ``spare_9_OAI21x1_13``
   * - ``id_bit1``
     - OR2 of read data bit 1 and the ID read, into ``rdata_q[1]``
     - ``spare_9_AO22x1_16`` (each AND's inputs paired)

Bit 0 of the read data loses the ID term by tying pin C of its read
multiplexer's AO221 (``_34551_``) to the spare tie cell of the cluster at
x = 152, y = 116 um. Cluster 9 stands at x = 136, y = 116 um, beside the
control unit, and cluster 10 east of it. 371 spares and the 21 tie cells
are left (specification, section Floorplan, gives them by type and place).

Wires by layer of the 22 changed nets (``make metal-summary-r13``)::

    layer       before     after     added
    M2            29.9      12.0     -17.9  um
    M3            35.4      94.5     +59.1  um
    M4            38.5     117.6     +79.1  um
    M5             6.6       6.6      +0.0  um
    M6            16.1      16.1      +0.0  um
    M7            68.7      68.7      +0.0  um
    VIA12          144       151        +7
    VIA23          119       150       +31
    VIA34           37       170      +133
    wire         195.2     315.4    +120.2  um

The layers that change are M1 (via landings only, no M1 wire), V1, M2, V2,
M3, V3 and M4. The trim of the flush cause counters' reset net leaves three
dead ends above M4 on it (3.2 um of M6, 0.3 um of M5 and 0.3 um of M4 with
six vias), which the router's wiring check lists as 15 faults and the
sign-off routing and LVS checks pass (run r13-04, design review row G2).

Release 1.2 against release 1.3
-------------------------------

Figures of both releases' clean-checkout runs. The per-instance budgets
and flat slacks of release 1.2 are those of its release run's flat timing
logs, read again for this table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells of the top: added, removed, moved, resized (frozen check)
     - 2,101, 34, 0, 0 against release 1.1
     - 0, 0, 0, 0 against release 1.2
   * - spares in use, left
     - 0, 378 and 21 tie cells
     - 7, 371 and 21 tie cells
   * - nets rerouted, layers changed
     - 3,688, all
     - 22, M1 to M4 and the vias between them
   * - top: setup at SS, hold at FF (sign-off)
     - +59.4 ps, +10.4 ps
     - +59.4 ps, +10.4 ps
   * - flat timing, func: setup at SS, hold at FF
     - +34.3 ps, +10.4 ps
     - +34.3 ps, +10.4 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +740.0 ps, +10.4 ps
     - +739.9 ps, +10.4 ps
   * - partition budgets, top side (533 ps): ``u_bank0`` to ``u_bank3``
     - 468.0, 471.1, 445.4, 476.9 ps
     - the same; no port more than 2.6 ps later (``fill_data[251]`` of
       ``u_bank1`` and ``u_bank3``)
   * - partition budgets, bank side (329 ps): ``u_bank0`` to ``u_bank3``
     - 278.2, 310.9, 276.7, 319.7 ps
     - the same
   * - standard-cell power at full load, TT and SS
     - 43.73 mW, 35.62 mW
     - 43.73 mW, 35.62 mW
   * - standard-cell power when idle, SS, TT, FF
     - 2.328, 1.797, 2.234 mW
     - 2.328, 1.798, 2.234 mW
   * - idle over full load, SS, TT, FF
     - 6.5%, 4.1%, 4.0%
     - 6.5%, 4.1%, 4.0%
   * - static IR drop per rail: bank, top
     - 0.354%, 1.95% VSS and 1.75% VDD
     - the same
   * - clock insertion and skew across both levels, SS
     - 384.3 ps, 31.2 ps
     - 384.4 ps, 31.2 ps
   * - top's own registers: skew at SS
     - 26.7 ps
     - 26.7 ps
   * - scan chains
     - 20 of 979 to 981 flops
     - the same
   * - SLVT share: top, whole design
     - 5.5%, 6.0%
     - the same cells (check passed)
   * - die area: bank, top
     - 11,328 um2, 67,130 um2
     - the same

The cell classes of release 1.2 are unchanged, since no cell is added: the
seven spares count among release 1.2's 399 spare cells.

The job's targets
-----------------

* SIGNOFF PASS at both levels with the frozen check applicable at the top
  and passing with ``base_layers`` kept, and no cell added, removed, moved
  or resized: met, with the release bars.
* The spares used by type and cluster, those left, nets rerouted, layers
  changed and wire added: above (seven spares, 371 left, 22 nets, M1 to
  M4, +120.2 um).
* Setup at SS and hold at FF of the top and of flat timing within 5 ps of
  release 1.2 or better: met (top unchanged, flat shift setup -0.1 ps).
* Every partition budget at every instance within 5 ps of release 1.2 or
  better: met (no port more than 2.6 ps later, every instance's worst
  unchanged).
* The new paths' worst slack, on the layout's own extraction: +84.9 ps
  setup at SS and +79.0 ps hold at FF through the nets that the patch made,
  and +84.9 ps and +43.9 ps through every net that it routed again or
  trimmed (run r13-04).
* Full-load and idle standard-cell power and the idle ratio at SS, TT and
  FF: above, unchanged to 0.001 mW.
* The ECO stages' run time, timed on the working build (run r13-05's
  layout, rebuilt with identical DEF and netlist): patch script 8.4 s, the
  patch in the database 3.3 s, trim 2.1 s, routes 2.3 s, splice 1.8 s,
  final database and timing 5.2 s, about 23 s in all, and the GDS merge
  14 s. Release 1.2's ECO took about 85 s.
* The top's own skew stays 26.7 ps: the patch adds no clock sink.

Findings of the review of release 1.2
-------------------------------------

* ``eco/mutate_counters.py`` is gone, and the counter mutants are left to
  the sign-off command (29 of 30 and 20 of 20 at the top in this run).
* The bench checks every read of every counter against the events at the
  ports, with the read rule's two bounds, and reads the flush cause
  counters at the first and second edge after a close in the declared
  phases of the smoke test; REQUESTS passes 2^16 at two a cycle with a read
  while its carry is pending. Only partly done: outside the declared phases
  the cause counters keep the checks of release 1.2, and FLUSH_TIMEOUT
  passes 2^16 only at up to two bins an edge (README, section Status, and
  the patched bench's notes list what no run reaches).
* The top's own skew is listed as margin given away and did not rise.

What was not run
----------------

The sign-off of releases 1.1 and 1.2 (``make signoff-1.1``,
``make signoff-1.2``) was not run again. Their layouts were rebuilt in this
run and matched their checksums byte for byte. Other mutant draws were run
while the bench was written (``--seed 2``: five survivors outside the
counters, listed in the README). At commit 032fd17 the patched bench passes
in Verilator, which the sign-off command runs; in the simulator every run
printed BENCH PASS and then a warning on one ``foreach``, so the bench
script counted them as failed. Commit b6fea93, after the release, rewrites
that loop, and all 16 runs pass in both.

Release 1.2's ``eq-eco-bad`` matched a message that the equivalence tool
does not print, so it failed on a good run; it now reads the tool's exit
status (``tools/tools.mk``), and it passes.
