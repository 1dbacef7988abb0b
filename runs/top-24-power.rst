Top 24 to 26: standard-cell power at full load
===============================================

The job's aim was full-load standard-cell power of both levels, as the idle
ratio check measures it from the sustained run (``make check-idle-ratio``),
at least 5% below release 1.0: at most 42.72 mW at TT and 34.91 mW at SS,
against 44.97 mW and 36.75 mW. Every figure below is that check's, on
routed layouts with the sign-off command's parasitics of the same layout.

Where the power is
------------------

A per-instance power report of the sustained run at TT (the check's power
session with ``report_power -instances``), summed by level and kind:

.. list-table::
   :header-rows: 1

   * - part
     - top-16 (release 1.0)
     - top-22
   * - bank: flops, clock tree, other cells (four banks)
     - 14.97, 6.24, 6.54 mW (27.74 mW)
     - 14.97, 6.24, 6.57 mW (27.78 mW)
   * - top: flops (8,136)
     - 7.89 mW
     - 8.41 mW
   * - top: clock tree buffers
     - 4.07 mW (710)
     - 3.71 mW (452)
   * - top: hold, slew and load, timing buffers
     - 0.66, 1.75, 0.73 mW
     - 0.20, 0.00, 0.40 mW
   * - top: other cells
     - 2.15 mW
     - 2.85 mW
   * - top in all
     - 17.24 mW
     - 15.56 mW

The buffers that the layout added to the top drew 3.1 mW in release 1.0.
Run top-22 removed 2.5 mW of that, and the top's clock tree drew 0.36 mW
less, but the wires that the crosstalk cures' buffers drove are now driven
by the flops and gates in front of them: the top's flops rose by 0.51 mW
(their switching power from 0.41 to 0.89 mW) and its other cells by 0.70
mW. The net saving was 1.64 mW at TT, 3.6%, and 1.46 mW at SS, 4.0%. Flops and clock trees draw 33.6 of the 43.3 mW, and the
layout changes neither their number nor the clock's activity.

Attempts at the rest
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change on top-22
     - TT
     - SS
     - note
   * - top-22
     - (none)
     - 43.331 mW
     - 35.287 mW
     - 
   * - top-24
     - ``repair_timing -recover_power 100`` after the repair round at
       global route, 20 ps setup margin
     - 43.325 mW
     - 35.251 mW
     - resized 2,464 cells; sign-off setup +42.9 ps, hold +10.1 ps
   * - top-25
     - clock tree of BUFx4 and BUFx6f only
     - 43.323 mW
     - 35.295 mW
     - 739 clock buffers in place of 452; five HB1xp67 over the slew
       limit (fixed in commit fdd3016)
   * - top-26
     - the layout tool's own clock power placement, which draws registers
       together and prices power against area
     - 43.527 mW
     - 35.458 mW
     - clock wire 13,869 um in place of 15,624, but 513 clock buffers and
       393 more timing buffers

None of the three reached the aim, and none was kept. What limits it: the
flops and the clock trees, whose power follows the number of registers and
how often their clocks run. Synthesis could gate the clocks of registers
with enables (3,345 of the top's flops have one), but the register policy
that keeps every register with its enable, which the sign-off's rtl check
needs, rules that out, and the RTL is frozen.
