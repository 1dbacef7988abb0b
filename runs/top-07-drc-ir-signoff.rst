Top 07: DRC, static drop and the second whole sign-off
======================================================

The first whole sign-off of the routed top (run 06, with the bank's GDS now
inside the top's) failed on six checks. Three were our own faults in the
layout or the tests, and they decided the changes below.

DRC
---

::

    FAIL  drc  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
               along the direction perpendicular to the M1 length' at (169.14, 182.38)
               in txc_top, (137.49, 196.15) in txc_top; stock blocks have none

Both markers sat on pin B of an OR2x2 cell, where the router had run an M1
wire across the pin's horizontal stub and over the V0 cut in it. The top's
detailed route allowed M1 for signals, and the route held 11,596 M1 wire
segments. The bank routes from M2 up and had none. The top now does the
same. The route still ends with no router violation.

Static drop
-----------

::

    FAIL  ir   fail drop/VDD: 5.2374 % (at most 2.1), 36.7 mV at u_bank2 (226.368, 173.898)
               fail drop/VSS: 8.7214 % (at most 2.1), 61 mV at u_bank1 (53.568, 58.058)

The top carries the four banks (47.3 mW each) as loads on their M6 supply
pins, so each bank's current must come down through the top's M7 straps.
The M8 and M9 mesh at a 25 um pitch also left the VSS bumps between the M8
VSS straps, so their current ran along M9 first (23 mA in one M9 segment).
We made the grid denser step by step, each step judged by the sign-off
command's ir check alone (``--only ir``):

.. list-table::
   :header-rows: 1

   * - grid change
     - VDD drop
     - VSS drop
     - worst place
   * - run 06: M7 every 10.8 um, M8 and M9 every 25 um
     - 5.24%
     - 8.72%
     - banks
   * - M7 every 5.4 um, M8 every 12.5 um
     - 2.51%
     - 2.87%
     - bin store register files
   * - and M5 every 1.35 um over the register files
     - 3.08%
     - 3.70%
     - banks (the new placement and route moved the drop back to them)
   * - and M8 every 6.4 um, M9 every 12.5 um
     - 2.26%
     - 2.47%
     - banks, 10 mV of it along the banks' own M6 pins
   * - and M7 every 2.7 um (this run)
     - 1.82%
     - 1.72%
     - banks

The last step halves the length of bank M6 pin between two M7 straps, which
is where the rest of the drop lay. The denser M7 costs routing over the
banks. The first global route of this run had no overflow, the incremental
route after timing repair left 25 tracks, which the reroute of the nets
around them cleared, and the routed top has setup +28.3 ps and hold +7.8 ps
(flow figures).

Gate-level simulation
---------------------

::

    FAIL  gatesim  fail synth/test=smoke: fails from seed1, seed2, seed3, ones:
                   %Error: txc_bank_in_queue.sv:103: Assertion failed in
                   txc_tb.dut.u_u_bank0.u_in_queue.a_waiting_set

Every run stopped at time 0. The top's netlist starts from a random state,
so the bank reset that it drives can read released before the reset has
acted, and the bank RTL's assertions judged a state that was never reset.
The bank's assertions now skip time 0.

The rtl check
-------------

::

    FAIL  rtl  fail registers: 22 of 7040 registers' next states differ from the RTL
               note: 306 registers of the RTL have no partner: u_clock_ctl.bank_arrival[2], ...
                     flush_route_busy[3], flush_line[111] and 301 more

The check's own reading of the RTL names the flush routes' last-stage
registers after the top nets that they drive (``flush_line``,
``flush_entry``, ``flush_route_busy``) and recodes ``u_ctl.state``, so it
finds no partner for them in the netlist, and the registers that read them
then differ. Listed under ``[[retimed]]``, they made 271 registers differ,
because the random runs cannot start them from matching states, so that
entry was taken out again. ``make eq-top`` proves the routed top equal to
its RTL with the banks as black boxes (the equivalence checker, registers free,
EQUIVALENT), and the command's own ``equiv`` check passes. The item stands
in ``signoff/pending`` as a fault of the command.

Result
------

The second whole run (``signoff run signoff/txc_top.toml --record``) on the
layout with the denser grid::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          4 of 6 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  levels       0 of 1 items passed
    figures: ... power_mw=245.36 setup_slack_ns=0.034775 hold_slack_ns=0.007601 ir_drop_pct=1.82

``gatesim`` now stopped at the first clock edge instead of time 0, on
``a_inval_idle``: the top's registered bank reset still held its random
start value there. The bank's assertions now wait out the first 4 ns, and
synthesis of both levels gives byte-identical netlists with that change, so
the layouts stand. ``levels`` failed because the bank's passing report is
older than that RTL change, so the bank is signed off again before the next
top run.

The bank's run on that RTL passed again (bank-06), and the top's next whole
run on the same layout (top-08) ended::

    PASS  gatesim      22 of 22 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN txc_top (not signed off): 28 passed; open: rtl
