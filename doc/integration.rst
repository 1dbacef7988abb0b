Integration notes
=================

Picabo-TXC is delivered as one hard macro, ``txc_top``, that the ray-tracing
core places beside its shader dispatch. Inside it stand four copies of the
hardened bank partition ``txc_bank``. The ports and protocols are in the
interface specification, and the design itself is in the Picabo-TXC
specification.

Tables whose title ends in "generated" are written by
``scripts/integration_tables.py`` from the final layouts, the hand-off
views, ``signoff/txc_top_1200.toml`` and the logs of the project's own
checks. ``make integration-tables`` writes them again from the views under
``build/``, and it refuses a log or view that is older than the layout it
describes. The figures in them come from the layouts and sign-off runs of
release 2.1 (run r21-01).

Release 2.1 is the 1.2 GHz grade, laid out from the RTL at both levels. It
drops into release 1.3's place in the core, because its top keeps release
1.3's ports, pin shapes, pin order and outline. The
sign-off command's frozen check compares the top with the outline, rows and
pins of release 1.3's routed top (``releases/1.3/txc_top.pins.def``), and in
run r21-01 it found no change to the ports, pins, pin order or outline. The
top carries 399 spare cells in 21 clusters for later metal-only fixes
(specification, section Floorplan). None of them is in use.
In the routed DEF no spare output drives a functional input, and the spare
flip-flops' outputs reach scan inputs only.

What the core must provide
--------------------------

* One clock, ``clk``, at 1.2 GHz (833 ps) in functional use and 100 MHz for
  scan shift, entering on the west edge at the mouth of the west channel. The
  macro's own tree starts at that pin.
* ``rst_n``, asynchronous, low across at least one rising edge of ``clk``.
  The macro synchronizes its release itself.
* Request lanes driven from registers, with valid and data steady until the
  handshake. The core must take one response per lane per cycle, because
  the response lanes have no ready.
* An L2 that answers every request exactly once, in any order, within 500
  cycles, and never sends a fill before its request has been accepted.
* Ray IDs that are unique among the requests still outstanding on both
  lanes. An ID may be used again after its response with ``last``.
* Texture memory that is written only while no request uses it, followed by
  a write to the INVALIDATE register before requests for the new contents.

Every port is timed against a budget, the part of the cycle that the logic
outside the macro may take. It counts from the mean clock arrival at the
macro's registers. For a request input, for example, the data must arrive
333 ps after that mean arrival. Every input is taken as driven by a
``BUFx2_ASAP7_75t_R`` and every output as loaded by 5 fF. The table gives
each port's budget, the plain numbers of the standalone SDC that stand for
it (see Constraints), and the budget in scan shift.

.. begin generated top-ports

.. list-table:: Ports of txc_top and their budgets (generated)
   :header-rows: 1
   :widths: 22 6 8 10 14 12 12 10

   * - port
     - dir
     - edge
     - layers
     - budget (ps)
     - SDC -max (ps)
     - SDC -min (ps)
     - shift (ps)
   * - ``l2_fill_data[511:0]``
     - in
     - north
     - M5 and M7
     - 417
     - 748.6
     - 196.2
     - 4000
   * - ``l2_fill_id[1:0]``
     - in
     - north
     - M5 and M7
     - 417
     - 748.6
     - 196.2
     - 4000
   * - ``l2_fill_valid``
     - in
     - north
     - M5
     - 417
     - 748.6
     - 196.2
     - 4000
   * - ``l2_req_addr[33:0]``
     - out
     - north
     - M5 and M7
     - 417
     - 85.4
     - -196.2
     - 4000
   * - ``l2_req_id[1:0]``
     - out
     - north
     - M5 and M7
     - 417
     - 85.4
     - -196.2
     - 4000
   * - ``l2_req_ready``
     - in
     - north
     - M7
     - 417
     - 748.6
     - 196.2
     - 4000
   * - ``l2_req_valid``
     - out
     - north
     - M5
     - 417
     - 85.4
     - -196.2
     - 4000
   * - ``clk``
     - in
     - west
     - M4
     - clock, 833 ps
     - 
     - 
     - 
   * - ``ctl_ack``
     - out
     - west
     - M4
     - 375
     - 43.4
     - -196.2
     - 4000
   * - ``ctl_addr[11:0]``
     - in
     - west
     - M4 and M6
     - 375
     - 706.6
     - 196.2
     - 4000
   * - ``ctl_rdata[31:0]``
     - out
     - west
     - M4 and M6
     - 375
     - 43.4
     - -196.2
     - 4000
   * - ``ctl_req``
     - in
     - west
     - M6
     - 375
     - 706.6
     - 196.2
     - 4000
   * - ``ctl_wdata[31:0]``
     - in
     - west
     - M4 and M6
     - 375
     - 706.6
     - 196.2
     - 4000
   * - ``ctl_we``
     - in
     - west
     - M4
     - 375
     - 706.6
     - 196.2
     - 4000
   * - ``rst_n``
     - in
     - west
     - M6
     - 0 from the clk port
     - 0.0
     - 0.0
     - 0
   * - ``scan_en``
     - in
     - west
     - M4
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``scan_in[19:0]``
     - in
     - west
     - M4 and M6
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``scan_out[19:0]``
     - out
     - west
     - M4 and M6
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``req0_data[111:0]``
     - in
     - south
     - M5 and M7
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``req0_ready``
     - out
     - south
     - M5
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``req0_valid``
     - in
     - south
     - M7
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``req1_data[111:0]``
     - in
     - south
     - M5 and M7
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``req1_ready``
     - out
     - south
     - M5
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``req1_valid``
     - in
     - south
     - M7
     - 333
     - 664.6
     - 196.2
     - 4000
   * - ``rsp0_data[80:0]``
     - out
     - south
     - M5 and M7
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``rsp0_valid``
     - out
     - south
     - M7
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``rsp1_data[80:0]``
     - out
     - south
     - M5 and M7
     - 333
     - 1.4
     - -196.2
     - 4000
   * - ``rsp1_valid``
     - out
     - south
     - M7
     - 333
     - 1.4
     - -196.2
     - 4000

.. end generated top-ports

Outline and pins
----------------

.. begin generated top-outline

.. list-table:: Outline of txc_top (generated)
   :header-rows: 1

   * - box
     - from (um)
     - to (um)
     - size (um)
   * - die
     - 0.000, 0.000
     - 283.824, 236.520
     - 283.824 x 236.520
   * - core
     - 1.080, 1.080
     - 282.744, 235.440
     - 281.664 x 234.360

.. list-table:: Signal pins of txc_top by edge (generated)
   :header-rows: 1
   :widths: 8 6 10 18 58

   * - edge
     - pins
     - layers
     - span (um)
     - ports, north to south on the west edge, west to east on the north and south edges
   * - north
     - 553
     - M5 and M7
     - x 107.628 to 176.172
     - ``l2_fill_data[511:0]``, ``l2_fill_id[1:0]``, ``l2_fill_valid``, ``l2_req_addr[33:0]``, ``l2_req_id[1:0]``, ``l2_req_ready``, ``l2_req_valid``
   * - west
     - 122
     - M4 and M6
     - y 113.436 to 123.084
     - ``scan_out[19:0]``, ``scan_in[19:0]``, ``scan_en``, ``rst_n``, ``clk``, ``ctl_we``, ``ctl_wdata[31:0]``, ``ctl_req``, ``ctl_rdata[31:0]``, ``ctl_addr[11:0]``, ``ctl_ack``
   * - south
     - 392
     - M5 and M7
     - x 107.676 to 176.144
     - ``req0_data[111:0]``, ``req0_ready``, ``req0_valid``, ``rsp0_data[80:0]``, ``rsp0_valid``, ``req1_data[111:0]``, ``req1_ready``, ``req1_valid``, ``rsp1_data[80:0]``, ``rsp1_valid``

.. end generated top-outline

The macro routes signals up to M7, and over a bank only on M7, so the core
must not route over the macro below M8.

Power
-----

The supply pins are the M9 straps of both rails, which run the full height
of the core. The core feeds them at bumps that stand on those straps, and
the sign-off command takes each bump as five feed points along its strap,
under a 16 um pad.

.. begin generated top-supply

.. list-table:: Supply pins of txc_top (generated)
   :header-rows: 1

   * - net
     - layer
     - shapes
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VDD``
     - M9
     - 22 upright straps
     - 1.60
     - 12.50
     - x 8.28 to 270.78
   * - ``VSS``
     - M9
     - 23 upright straps
     - 1.60
     - 12.50
     - x 5.08 to 280.08

.. list-table:: Bump plan of txc_top (generated)
   :header-rows: 1
   :widths: 8 8 28 28 14 8

   * - net
     - bumps
     - x of the bump columns (um)
     - y of the bump rows (um)
     - feed points per bump
     - layer
   * - ``VDD``
     - 30
     - 8.28, 58.28, 108.28, 158.28, 208.28, 258.28
     - 16.64, 66.64, 116.64, 166.64, 216.64
     - 5
     - M9
   * - ``VSS``
     - 25
     - 30.08, 80.08, 130.08, 180.08, 230.08
     - 16.64, 66.64, 116.64, 166.64, 216.64
     - 5
     - M9

.. end generated top-supply

For static IR analysis we take 5.34 mW for each 256x128 SRAM, 3.2 mW for
each 128x64 register file, 2.14 mW for each 256x64 SRAM and 1.07 mW for
each 64x28 SRAM at full rate, the figures of the 1.125 GHz grade scaled to
1.2 GHz (``signoff/txc_top_1200.limits.toml`` and
``txc_bank_1200.limits.toml``). The drop is shared as 2.1% in the top and
0.4% in each bank, 2.5% per rail in all, with the bumps of each rail at a
pitch of 50 um or less.

Constraints
-----------

The constraints of the top (``constraints/txc_top.func.sdc`` and
``txc_top.shift.sdc``) come in two modes. ``func`` runs ``clk`` at 833 ps
with ``scan_en`` held low, and ``shift`` runs it at 10 ns with ``scan_en``
held high. Both set 27 ps of setup and 8 ps of hold uncertainty and 5% early
and late derates on cells and nets (10% on the SRAM macros, whose views are
typical only). ``rst_n`` is asynchronous, bounded by a maximum delay of one
functional period (833 ps) and free of hold checks, and its input delay of 0
counts from the edge at the ``clk`` port.

The project's constraints express each budget against a reference register
of the layout, so that it follows the clock tree at every corner. They take
that from the sign-off command's ``at_mean_arrival`` procedure
(``/opt/signoff/sdc.tcl``). The standalone SDC of the views gives every
budget as a plain number instead. Each input delay is the budget
plus the mean clock arrival at the registers, and each output delay is the
budget minus that mean, both counted from the edge at the ``clk`` port. The
mean is the average over the registers' clock pins of the midpoint of early
and late arrival, without SRAMs and clock gates, taken at SS for ``-max``
and at FF for ``-min``. A request input, for example, has ``-max`` 333 ps
plus the mean at SS. Setup is therefore timed as budgeted at SS and hold at
FF, which are the corners of the specification's timing targets. Another
corner needs the mean of its own, as in this table.

.. begin generated mean-arrival

.. list-table:: Mean clock arrival at the registers (generated)
   :header-rows: 1

   * - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``txc_bank``
     - 163.1
     - 120.7
     - 96.8
   * - ``txc_top``
     - 331.6
     - 245.1
     - 196.2

.. end generated mean-arrival

Note that the timer derates the reference register's clock path like any
other, so the project's constraints are tighter than these numbers by the
derate of the clock tree (5% early and 5% late, as set in
``constraints/txc_top.common.sdc``).

Hand-off views
--------------

``make views`` builds every view of both levels into ``build/``. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - txc_top
     - txc_bank
   * - netlist
     - ``build/txc_top/final.v``
     - ``build/txc_bank/final.v``
   * - layout
     - ``build/txc_top/final.gds``, ``final.def``
     - ``build/txc_bank/final.gds``, ``final.def``
   * - abstract
     - ``build/txc_top/txc_top.lef``
     - ``build/txc_bank/txc_bank.lef``
   * - timing
     - ``build/txc_top/txc_top.{SS,TT,FF}.lib``
     - ``build/txc_bank/txc_bank.{SS,TT,FF}.lib``
   * - parasitics
     - ``build/txc_top/txc_top.{SS,TT,FF}.spef``
     - ``build/txc_bank/txc_bank.{SS,TT,FF}.spef``
   * - constraints
     - ``build/txc_top/txc_top.{func,shift}.sdc``
     - ``build/txc_bank/txc_bank.{func,shift}.sdc``
   * - pin order
     -
     - ``build/txc_bank/txc_bank.pins.csv``

Each Liberty view is written in a session with its one corner loaded, from
constraints without the clock port's driving cell, because a view written
with several corners loaded carries the slow corner's clock-to-output at
every corner.

The parasitics are extracted by the layout tool from the final layout with
the kit's extraction rules, in a session for each corner. The kit has one
rules model, so the three files hold the same extraction. The project's own
checks, and the figures below that come from them, read the sign-off
command's extraction instead, which gives less net capacitance.

.. begin generated spef

.. list-table:: Net capacitance of the views' SPEF against the sign-off extraction (generated)
   :header-rows: 1

   * - level
     - nets
     - views (pF)
     - sign-off (pF)
     - difference
   * - ``txc_bank``
     - 19235
     - 32.87
     - 30.98
     - +6.1%
   * - ``txc_top``
     - 42384
     - 95.11
     - 87.88
     - +8.2%

.. end generated spef

``make views-check`` reads every view back in fresh sessions. The timer
reads each level's netlist with its Liberty, SPEF and standalone SDC at
each corner (the shift constraints at SS), and fails on a name in the
constraints that matches nothing, on a loaded net without parasitics and
on any other message about the views. The layout tool reads the bank's LEF
and Liberty as the top's flow does, links the four banks under the top's
netlist, and reads the top's own LEF and Liberty. Both blocks' pins and
outlines are held to their final layouts. KLayout reads both GDS files.
``make views-check-bad`` misspells one port in the top's functional SDC,
which the check must fail on.

The bank partition
------------------

Pin order
~~~~~~~~~

Every pin of ``txc_bank`` is on its east edge, which faces the spine. Bus
bits alternate between M4 and M6.

.. begin generated bank-pins

.. list-table:: Pins of txc_bank along its east edge, from north to south (738 pins, generated)
   :header-rows: 1

   * - order
     - pins
     - layers
     - y (um)
   * - 1
     - ``miss_valid``
     - M6
     - 105.232
   * - 2 to 29
     - ``miss_line[27]`` to ``miss_line[0]`` (28)
     - M4 and M6 alternating, from M4
     - 105.132 to 102.096
   * - 30
     - ``fill_valid``
     - M4
     - 102.012
   * - 31 to 542
     - ``fill_data[511]`` to ``fill_data[0]`` (512)
     - M6 and M4 alternating, from M6
     - 101.904 to 44.892
   * - 543 to 546
     - ``scan_out[3]`` to ``scan_out[0]`` (4)
     - M6 and M4 alternating, from M6
     - 44.624 to 43.308
   * - 547 to 550
     - ``scan_in[3]`` to ``scan_in[0]`` (4)
     - M6 and M4 alternating, from M6
     - 42.832 to 41.484
   * - 551
     - ``scan_en``
     - M6
     - 41.040
   * - 552
     - ``rst_n``
     - M4
     - 40.620
   * - 553
     - ``inval_req``
     - M6
     - 40.144
   * - 554
     - ``inval_done``
     - M4
     - 39.708
   * - 555
     - ``clk``
     - M6
     - 39.248
   * - 556
     - ``busy``
     - M4
     - 38.844
   * - 557
     - ``rsp_valid``
     - M6
     - 38.480
   * - 558 to 643
     - ``rsp_data[85]`` to ``rsp_data[0]`` (86)
     - M4 and M6 alternating, from M4
     - 38.268 to 20.752
   * - 644
     - ``rsp_credit``
     - M4
     - 20.556
   * - 645
     - ``flush_valid``
     - M6
     - 20.368
   * - 646 to 673
     - ``flush_line[27]`` to ``flush_line[0]`` (28)
     - M4 and M6 alternating, from M4
     - 20.172 to 14.608
   * - 674 to 737
     - ``flush_entry[63]`` to ``flush_entry[0]`` (64)
     - M4 and M6 alternating, from M4
     - 14.364 to 1.360
   * - 738
     - ``flush_credit``
     - M4
     - 1.164

In the top the banks are placed as ``u_bank0`` N, ``u_bank1`` N, ``u_bank2``
FN, ``u_bank3`` FN (DEF orientations), which keep this order from north to
south.

.. end generated bank-pins

Partition budgets
~~~~~~~~~~~~~~~~~

Every bank port is registered just inside the bank. The top takes 60% of the
833 ps period for its side, from its register to the bank's pin, and the
bank 40%, from the pin to its register (``constraints/txc_bank.func.sdc``).
One set of budgets serves all four instances, because mirroring keeps every
pin's place on the spine edge.

.. begin generated bank-budgets

.. list-table:: Port budgets of every txc_bank instance (generated)
   :header-rows: 1

   * - mode
     - constraint
     - -max (ps)
     - -min (ps)
   * - func
     - input delay
     - 500
     - 0
   * - func
     - output delay
     - 500
     - 0
   * - shift
     - input delay
     - 6000
     - 0
   * - shift
     - output delay
     - 6000
     - 0

.. end generated bank-budgets

Flat timing reads both levels' netlists and sign-off parasitics together
and measures each side of every bank port against the bank's mean clock
arrival. The top side may take 500 ps and the bank side 306 ps (333 ps
less the 27 ps setup uncertainty), the limits that the flat timing check
holds them to (``scripts/check_flat_timing.py``). Each cell gives the worst
bit of the port, and a figure in bold is over its budget. The scan ports
lead to the top's scan ports rather than to a register, so they are not
judged.

.. begin generated flat-budgets

.. list-table:: Flat timing against the bank budgets, top side / bank side in ps, func SS (generated)
   :header-rows: 1
   :widths: 18 6 19 19 19 19

   * - port
     - dir
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - mean clock arrival
     - 
     - 335.3
     - 338.8
     - 335.6
     - 337.5
   * - ``fill_data``
     - in
     - 382.4 / 232.9
     - 416.6 / 232.5
     - 393.4 / 231.4
     - 403.1 / 232.4
   * - ``fill_valid``
     - in
     - 373.1 / 277.9
     - 323.7 / 278.5
     - 353.6 / 271.7
     - 273.8 / 281.0
   * - ``flush_entry``
     - in
     - 263.6 / 187.2
     - 365.1 / 192.4
     - 173.1 / 182.7
     - 313.2 / 201.4
   * - ``flush_line``
     - in
     - 256.4 / 198.3
     - 368.9 / 197.6
     - 212.7 / 188.6
     - 355.0 / 205.4
   * - ``flush_valid``
     - in
     - 216.0 / 261.1
     - 253.4 / 264.0
     - 171.3 / 254.0
     - 230.8 / 268.4
   * - ``inval_req``
     - in
     - 255.1 / 137.6
     - 310.0 / 135.2
     - 250.7 / 137.1
     - 309.4 / 134.9
   * - ``rsp_credit``
     - in
     - 228.3 / 139.8
     - 281.4 / 143.7
     - 203.0 / 131.2
     - 267.4 / 143.7
   * - ``rst_n``
     - in
     - 175.1 / 177.5
     - 149.9 / 171.9
     - 210.7 / 170.4
     - 140.7 / 173.0
   * - ``scan_en``
     - in
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``scan_in``
     - in
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``busy``
     - out
     - 269.3 / 174.1
     - 315.6 / 167.0
     - 266.4 / 176.8
     - 285.8 / 170.7
   * - ``flush_credit``
     - out
     - 96.1 / 189.5
     - 182.5 / 191.7
     - 43.2 / 185.2
     - 241.0 / 190.8
   * - ``inval_done``
     - out
     - 240.5 / 174.4
     - 350.9 / 169.9
     - 232.5 / 172.5
     - 306.4 / 174.1
   * - ``miss_line``
     - out
     - 221.0 / 257.5
     - 336.4 / 278.2
     - 108.0 / 257.2
     - 326.1 / 269.9
   * - ``miss_valid``
     - out
     - 121.7 / 217.6
     - 210.1 / 221.1
     - 124.8 / 209.6
     - 172.6 / 217.2
   * - ``rsp_data``
     - out
     - 126.3 / 216.3
     - 113.1 / 212.9
     - 119.6 / 210.0
     - 111.4 / 210.0
   * - ``rsp_valid``
     - out
     - 153.7 / 193.4
     - 125.4 / 187.9
     - 128.6 / 191.9
     - 127.6 / 184.6
   * - ``scan_out``
     - out
     - not judged
     - not judged
     - not judged
     - not judged

.. list-table:: Flat timing of both levels (generated)
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - 42.3
     - 27.3
   * - func
     - FF
     - 239.0
     - 10.6
   * - shift
     - SS
     - 597.8
     - 27.3
   * - shift
     - FF
     - 722.9
     - 10.6

.. end generated flat-budgets

No side is over its budget. The bank side comes closest at ``u_bank3``'s
``fill_valid``, 281.0 of 306 ps, and the top side at ``u_bank1``'s
``fill_data``, 416.6 of 500 ps.

Clock
-----

The plan of the clock tree gives the top 220 ps of nominal insertion from
its ``clk`` port to the banks' clock pins, and each bank 300 ps from its pin
to its registers. The top's own registers are balanced on the banks'
registers, so they may take both shares, 520 ps. The specification
(section Partition budgets) gives the reasons for the top's shares. Skew is planned at 30 ps
among the top's registers, 15 ps between a bank's mean arrival and the
top's, and 25 ps inside a bank. Across both levels, at SS with the derates,
insertion is limited to 595 ps and skew to 100 ps. The clock tree check
(``scripts/check_clock_tree.py``) fails on these two limits and reports the
figures of each level against the plan. The table gives the tree as built,
from that check's log. Inside a level the figures are nominal (midway
between early and late), and a bank's insertion counts from its ``clk`` pin,
whose own arrival is given in parentheses.

.. begin generated clock

.. list-table:: Clock insertion and skew as built, SS (generated)
   :header-rows: 1
   :widths: 30 10 12 14 12 22

   * - sinks
     - count
     - mean (ps)
     - insertion (ps)
     - skew (ps)
     - bank mean less top mean (ps)
   * - top registers
     - 8340
     - 335.3
     - 347.2
     - 17.0
     - 
   * - ``u_bank0`` from its clk pin (184.7)
     - 2834
     - 150.7
     - 161.9
     - 16.4
     - +0.1
   * - ``u_bank1`` from its clk pin (187.7)
     - 2834
     - 151.1
     - 162.3
     - 16.4
     - +3.5
   * - ``u_bank2`` from its clk pin (185.5)
     - 2834
     - 150.1
     - 161.3
     - 16.4
     - +0.3
   * - ``u_bank3`` from its clk pin (187.5)
     - 2834
     - 150.0
     - 161.3
     - 16.4
     - +2.2
   * - both levels, late arrivals
     - 19676
     - 
     - 377.6
     - 20.8
     - 

.. end generated clock

The tree keeps both limits across both levels (377.6 ps of insertion and
20.8 ps of skew). Against the plan, the top reaches the banks' clock pins
at 184.7 to 187.7 ps, inside its 220 ps share, and no bank takes more than
162.3 ps of its 300 ps. The top's registers stay under their 520 ps at
347.2 ps, and their skew of 17.0 ps is inside the 30 ps planned. A bank's
skew (16.4 ps) and its mean arrival against the top's (3.5 ps at most) are
within their plan.

Scan
----

There are twenty chains from ``scan_in[19:0]`` to ``scan_out[19:0]``. Chains
0 to 15 pass the banks (chains 4b to 4b + 3 in bank b, 704 or 705 flip-flops
each) and then some of the top's flip-flops, and chains 16 to 19 hold the
rest of the top's flip-flops, so that every chain is 979 to 981 long. The top's share includes its 21 spare flip-flops. The two stages of
the reset synchronizer are not on any chain, because they have an
asynchronous clear. ``scan_en`` also opens every clock gate. A scan
flip-flop drives only the complement of its state, so a chain with an odd
length gives out its input inverted.

.. begin generated scan

.. list-table:: Scan chains of txc_top, traced in the final netlists (20 chains, generated)
   :header-rows: 1

   * - chain
     - input
     - output
     - flip-flops of
     - length
     - inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - u_bank0 chain 0, then txc_top
     - 980
     - no
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - u_bank0 chain 1, then txc_top
     - 981
     - yes
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - u_bank0 chain 2, then txc_top
     - 979
     - yes
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - u_bank0 chain 3, then txc_top
     - 981
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - u_bank1 chain 0, then txc_top
     - 979
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - u_bank1 chain 1, then txc_top
     - 981
     - yes
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - u_bank1 chain 2, then txc_top
     - 980
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - u_bank1 chain 3, then txc_top
     - 980
     - no
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - u_bank2 chain 0, then txc_top
     - 979
     - yes
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - u_bank2 chain 1, then txc_top
     - 981
     - yes
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - u_bank2 chain 2, then txc_top
     - 980
     - no
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - u_bank2 chain 3, then txc_top
     - 981
     - yes
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - u_bank3 chain 0, then txc_top
     - 980
     - no
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - u_bank3 chain 1, then txc_top
     - 980
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - u_bank3 chain 2, then txc_top
     - 980
     - no
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - u_bank3 chain 3, then txc_top
     - 981
     - yes
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - txc_top
     - 980
     - no
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - txc_top
     - 980
     - no
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - txc_top
     - 979
     - yes
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - txc_top
     - 980
     - no

.. end generated scan

Estimates
---------

The kit's SRAM views are typical only, and serve every corner with a 10%
derate. Every figure that involves an SRAM is therefore an estimate: the
slack of paths that start or end at an SRAM, the clock arrival at the SRAM
clock pins, and the SRAM power that the static IR analysis assumes. The port
budgets, the outlines, the pin order and the scan chains do not depend on
them.
