Integration notes
=================

Picabo-TXC is delivered as one hard macro, ``txc_top``, that the ray-tracing
core places beside its shader dispatch. These notes say what the core must
provide and what the hand-off views contain. The ports and protocols are in
the interface specification, and the design itself is in the Picabo-TXC
specification.

What the core must provide
--------------------------

* One clock, ``clk``, at 1.125 GHz in functional use and 100 MHz for scan
  shift, entering on the west edge at the mouth of the west channel. The
  macro's own tree starts at that pin.
* ``rst_n``, asynchronous, low across at least one rising edge of ``clk``.
  The macro synchronizes its release itself.
* Request lanes driven from registers, with valid and data steady until the
  handshake, arriving at most 355 ps after the clock edge. Responses leave
  the macro within the same budget, and the core must take one response per
  lane per cycle, because the response lanes have no ready.
* An L2 that answers every request exactly once, in any order, within 500
  cycles, and never sends a fill before its request has been accepted. The
  L2 port sits on the north edge with a budget of 445 ps each way.
* Ray IDs that are unique among the requests still outstanding on both
  lanes. An ID may be used again after its response with ``last``.
* Texture memory that is written only while no request uses it, followed by
  a write to the INVALIDATE register before requests for the new contents.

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
     - ``build/signoff/txc_top/parasitics/*.spef``
     - ``build/signoff/txc_bank/parasitics/*.spef``
   * - constraints
     - ``constraints/txc_top.func.sdc``, ``txc_top.shift.sdc``
     - ``constraints/txc_bank.func.sdc``, ``txc_bank.shift.sdc``

Each Liberty view is written in a session with its one corner loaded, from
constraints without the clock port's driving cell, because a view written
with several corners loaded carries the slow corner's clock-to-output at
every corner.

Constraints
-----------

The constraints come in two modes. ``func`` runs ``clk`` at 889 ps with
``scan_en`` held low, and ``shift`` runs it at 10 ns with ``scan_en`` held
high. Both set 27 ps of setup and 8 ps of hold uncertainty and 5% early and
late derates on cells and nets (10% on the SRAM macros, whose views are
typical only). Port delays count from the mean clock arrival at the
registers, so they stay correct once the tree is built. ``rst_n`` is
asynchronous, bounded by a maximum delay of one period and free of hold
checks.

Power and physical
------------------

The macro has its supply pins on M9 and routes signals up to M7. Over a bank
the top routes only M7, so the core must not route over the macro below M8.
Request and response pins are on the south edge, the L2 pins on the north
edge, and control, scan, clock and reset on the west edge. For static IR
analysis we take 5 mW for each 256x128 SRAM, 3 mW for each 128x64 register
file, 2 mW for each 256x64 SRAM and 1 mW for each 64x28 SRAM at full rate.
The drop is shared as 2.1% in the top and 0.4% in each bank, 2.5% per rail
in all, with the supply fed at bumps at a pitch of 50 um or less.

Scan
----

There are twenty chains from ``scan_in[19:0]`` to ``scan_out[19:0]``. Chains
0 to 15 pass the banks (chains 4b to 4b + 3 in bank b) and chains 16 to 19
the top's own flip-flops. The two stages of the reset synchronizer are not
on any chain, because they have an asynchronous clear. ``scan_en`` also
opens every clock gate.
