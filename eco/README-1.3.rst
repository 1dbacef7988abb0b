Release 1.3 metal-only ECO
==========================

Release 1.3 adds CLEAR_COUNTERS (0x20B) and raises the ID to 0x54584302
(interface specification, section Register map). It is made in the metal
layers of release 1.2's routed top, on the spare cells that release 1.2
placed, so that no cell is added, removed, moved or resized and the base
layers stay as they are. The bank does not change.

The RTL and bench changes follow release 1.2's patches:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``patches/03-rtl.patch``
     - ``txc_ctl``: the new ID, and ``clear_all``, a write to 0x20B, ORed
       into the clear of each of the seven counters
   * - ``patches/04-bench.patch``
     - the reference model, cases and testbench checks of CLEAR_COUNTERS
   * - ``patches/05-bench.patch``
     - after the release: the top testbench's checks on the interface
       alone, with windows of close edges for the flush cause counters
       (run r13-06), and the phases that kill the last survivors that the
       ports can show and read FLUSH_FULL and FLUSH_FORCED across 2^16
       (run r13-08)
   * - ``release-1.2.md5``
     - checksums of release 1.2's top netlist, routed layout and
       resynthesized netlist
   * - ``r13.mk``
     - the make rules below

``make r13-src`` applies patches 01 to 05 to a copy in ``build/r13/src``,
which ``designs/txc_top_r13.json`` and ``signoff/txc_top_r13.toml`` name.
Release 1.2 keeps its two patches (``make eco-src``).

The patch
---------

In release 1.2's netlist, the clear of each counter meets the reset in one
AO21 gate (A1 and A2 the write and the address decode, B the reset), whose
output feeds the clear of the counter's 33 registers. The patch moves the B
pin of the seven gates from the reset to a new net, the reset or a write to
0x20B:

.. code-block:: text

   clear_low_a    = NOR2(~addr_q[3], ~addr_q[1])         addr[3] and addr[1]
   clear_low_b    = NOR2(~addr_q[0], addr_q[2])          addr[0] and not addr[2]
   clear_low_n    = NAND2(clear_low_a, clear_low_b)      not addr[3:0] = 1011
   is_write       = AND2(decode, we_q)
   clear_high_n   = NAND2(is_write, addr[11:4] = 0x20)
   clear_or_reset = OAI21(clear_low_n, clear_high_n, rst_n)

The ID changes in two bits. Bit 0 of the read register loses the ID
decode: the pin of its read multiplexer that carries ``addr_q = 0x200`` is
tied low, which leaves the bit as it was at every other address. Bit 1 of
the read register takes its old data ORed with the ID read
(``rst_n & decode & ~we_q & addr_q = 0x200``).

``flow/txc_top/spare_patch.py`` finds every net and pin of this by
function. It takes the address, write, state and reset registers of the
control unit as variables, simulates every net around them over all 2^16 of
their values with the other registers and ports at random, and picks the
nets that compute each input above (of equal nets, one whose wires stay
on M4 and below and whose driver is nearest the gate's other pins), the
seven clear gates (the gates whose
output is the reset or a write to the counter's address, with a pin on a
reset net) and the tie pin of bit 0, which goes to the nearest spare tie cell. Each gate then takes the nearest spare
of a type that serves, where an AOI21, OAI21 or AO22 with inputs paired
stands for a NOR2, NAND2 or OR2. The script checks the patched functions by
the same simulation before it writes the edits, and its report
(``build/txc_top_r13/patch.rpt``) lists the nets, spares and pins.

Routes
------

Among nets of equal function, the script takes one whose wires stay on M4
and below. Every net that gains a pin is routed again whole, and so is a
net that loses pins and has no wire above M4. A net that only loses pins
and has wires above M4 (the reset net of the flush cause counters) keeps its
routes, and ``flow/txc_top/trim_routes.py`` takes off only the wires from
each lost pin toward the first branch point, up to M4. Where the way to the
branch point climbs above M4, the wires above stay, with the M4 wire that
meets their via. On that net three such dead ends stay, each an M4 stub, a
via to M5, M5, a via to M6 and an M6 wire (3.2 um of M6, 0.3 um of M5 and
0.3 um of M4 in all, and six vias), joined to the net at its M6 and M7
trunk. They serve no pin and load the reset net a little, and the router's
wiring check lists them as 15 dead-end faults. We keep them, since taking
them off would change M5 and M6, and the sign-off command's routing check
judges opens and shorts, which they are not.

The router moves other nets' wires where it needs room, so the routes are
made in a scratch session (``flow/txc_top/metal_route.tcl``). Every other net
within 20 um of the patch becomes a special net with its wires and vias as
fixed shapes, nets further away lose their wires there, and only the
patch's nets are routed, on M2 to M4. ``flow/txc_top/splice_routes.py`` puts
their routes into the patched DEF, and ``flow/txc_top/metal_final.tcl``
writes the final database, netlist and timing reports from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``build/txc_top_r13/start.odb``
     - release 1.2's routed top, after its netlist, DEF and synthesized
       netlist have matched ``release-1.2.md5``
   * - ``build/txc_top_r13/patch.tcl``
     - ``spare_patch.py``: the edits, ``patch_nets.txt`` (nets routed
       again) and ``patch_trims.txt`` (pins taken off kept routes)
   * - ``build/txc_top_r13/patch.odb``
     - ``metal_patch.tcl``: the edits, and the nets to route without wires
   * - ``build/txc_top_r13/patch_trimmed.def``
     - ``trim_routes.py``
   * - ``build/txc_top_r13/metal_route.def``
     - ``metal_route.tcl``: routes of the patch's nets in the scratch
       session
   * - ``build/txc_top_r13/metal.def``
     - ``splice_routes.py``
   * - ``build/txc_top_r13/final.odb``
     - ``metal_final.tcl``: final database, netlist, DRC, antennas and
       timing on extracted wires
   * - ``build/txc_top_r13/final.gds``
     - the GDS merge, as for release 1.2

Checks
------

``make signoff`` runs the sign-off command with ``signoff/txc_top_r13.toml``
and then the project's own checks on release 1.3's top (``R13_OWN_CHECKS``
in ``r13.mk``): the start against ``release-1.2.md5``, equivalence of the
patched netlist with the patched RTL, and the frozen design's latency,
four-state reset, scan shift, SLVT, floorplan, clock tree, flat timing and
idle ratio checks on the patched RTL and layout. The bad inputs that must
fail are ``check-r13-base-bad`` (a start with one wire moved),
``eq-r13-bad`` (release 1.2's netlist against the patched RTL) and
``r13-patch-bad`` (the patch script on release 1.1's top, which has no
flush cause counters). ``make picture-r13`` draws the spares and wires of
the patch, and ``make metal-summary-r13`` counts the wires by layer.
