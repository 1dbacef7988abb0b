Release 1.2 ECO
===============

Release 1.2 adds the flush cause counters (FLUSH_FULL, FLUSH_TIMEOUT and
FLUSH_FORCED, interface specification, section Control port) to the top as a
functional ECO on the routed top of release 1.1, so that the closure of both
levels stands. The bank does not change.

The frozen design stays as release 1.1 has it: ``rtl/``, ``tb/``,
``tests/``, ``model/``, the constraints and the layout flow. ``make`` builds
its database as before, and the ECO works on that database. The changes to
the RTL and to the testbench are patches here:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``patches/01-rtl.patch``
     - ``txc_bin`` reports the bins that closed at its last edge by cause,
       ``txc_ctl`` counts them, ``txc_top`` wires them
   * - ``patches/02-bench.patch``
     - the reference model's counters and the testbench's cases of them
   * - ``release-1.1.md5``
     - checksums of release 1.1's top netlist and routed layout
   * - ``eco.mk``
     - the make rules below

``make eco-src`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to
``build/eco/src`` and applies the patches with no fuzz. The ECO's own
design file (``designs/txc_top_eco.json``) and sign-off configuration
(``signoff/txc_top_eco.toml``, with the top's locked limits and a
``[frozen]`` table) name that copy.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``build/txc_top_eco/synth.v``
     - synthesis of the patched RTL with the frozen flow's script and
       constraints
   * - ``build/txc_top_eco/start.odb``
     - release 1.1's routed top (``build/txc_top/final.odb``), after its
       netlist, DEF and synthesized netlist have matched
       ``release-1.1.md5``; ``start.def`` is the start of the frozen check
   * - ``build/txc_top_eco/patch.tcl``
     - ``flow/txc_top/eco_patch.py``: the cones of the new registers and
       of the outputs that change, from the new netlist
   * - ``build/txc_top_eco/route.odb``
     - ``flow/txc_top/eco_route.tcl``: patch, spares, clocks, scan, repair
       and routes in one session, in two rounds of incremental routing
   * - ``build/txc_top_eco/final.odb``
     - ``flow/txc_top/finish.tcl`` of the frozen flow: fill, final database,
       netlist and timing on extracted wires
   * - ``build/txc_top_eco/final.gds``
     - the GDS with the bank's own layout

Patch
-----

No tool computes a functional patch, so the patch is taken from the
resynthesized netlist. Registers keep their RTL names in both netlists, up
to the suffix that names the flop type, while gate and net names do not
match. ``eco_patch.py`` takes the registers that only the new netlist has,
and the outputs whose cone now starts from other registers or ports
(``ctl_rdata``, which ORs in the new read register). For each it copies the
combinational cone from the new netlist back to registers, ports and
macros, and names the leaves by the start's registers. Registers that both
netlists have keep the start's logic, and the equivalence checks of the
patched netlist decide whether that is right.

In the layout session the cones become new cells (``eco_*``, nets
``eco_net_*``), under names escaped as the database holds them, and the new
registers become their scan twins. A start net that feeds new logic does so
through a buffer of its own beside its driver (``eco_tap_*``), so that the
start's paths see one more pin and not the cone. Each changed output's
buffer chain is driven by the new logic, and the start's cells that drove
it before are taken off once they drive nothing; their names go to
``eco_removed.txt`` and to the frozen check's exceptions. Each new cell
starts at the mean of the pins that it connects to, global placement then
places the new cells alone with every start cell and feed buffer locked,
and legalization moves only new cells.

Clocks and scan
---------------

Each new register takes its clock from the branch of the start register
that shares its clock in the new netlist, behind the same gate, and goes
to the nearest leaf of that branch. A leaf that would take more than 16 new
registers keeps the 12 nearest, and the others hang on one copy of the
leaf's driver (``eco_clock_*``), placed among them and driven from the same
net as that driver (run eco-01 gives the trials behind the rule).

The new registers join the standing chains. Each chain takes a share that
evens out the lengths, as one run of nearby new registers in the order of a
serpentine over 20 um columns, and the run goes in ahead of the chain flop
nearest to it. A buffer beside the driver of that flop's scan input feeds
the run (``eco_scan_feed_*``). The registers of a run share a buffer on the
scan enable net of that chain flop (``eco_scan_enable_*``).

Spare cells
-----------

Twenty-one clusters stand over the spine east of its SRAM column, three
across and seven down (specification, section Floorplan). Each has a tie
cell, three inverters, three buffers, two NAND2, two NOR2, one AND2, two
AOI21, two OAI21, two AO22 in place of a multiplexer and one scan
flip-flop. Every input but the flip-flop's clock and scan pins is on the
tie cell, and all are held by dont_touch. The spare flip-flops take a leaf
of the free clock and a place on a chain as the new registers do.

Repair and routes
-----------------

Every start cell, and every feed buffer, is held by dont_touch and locked,
so repair sizes and buffers only new cells and nets. Slew and load are
repaired with the scan enable's case lifted, setup aims at 50 ps on the new
paths and hold at the frozen flow's 8 ps, with the delay cells free. Each
net of the start that now reaches a new cell, or whose pins the patch
changed, loses its wires and is routed again between ``global_route
-start_incremental`` and ``-end_incremental``, then by the detailed router.
A second round does the same on the extracted wires of the first.
``finish.tcl`` then fills, writes the final database and times it on
extracted wires.

Checks
------

``make signoff`` runs the sign-off command with ``signoff/txc_top_eco.toml``
and the project's own checks on the ECO's top (``ECO_OWN_CHECKS`` in
``eco.mk``): the start against ``release-1.1.md5``, equivalence of the
routed netlist with the patched RTL, and the frozen design's latency,
four-state reset, scan shift, SLVT, floorplan, clock tree, flat timing and
idle ratio checks on the patched RTL and the ECO's layout.
Since release 1.3 the mutants of the counter lines are left to the sign-off
command's mutants check, and release 1.2's own mutant script is gone.
