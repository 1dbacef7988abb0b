Checks 02: the idle ratio at every corner, and the bank's utilization band
==========================================================================

Both checks ran on fresh layouts of the 16-bin design. Both levels were
built from commit 9366e7e with ``make gds-bank abstract-bank gds-top
THREADS=4``, which took 2 min 41 s. That commit is the RTL and flow of
9776626 (16 bins and the south fill stage) with the bank's floorplan sized
for 45%. The parasitics come from the sign-off command's parasitics step,
run once for each level on these layouts (``signoff run ... --only
parasitics -j 4``).

Idle ratio at SS, TT and FF
---------------------------

The idle ratio check used to report TT only, but the targets stand at SS
(0.63 V, 100 C), where leakage counts for more of the idle figure. It now
records the idle and sustained windows once and reports power for both at
each of the three corners, so every corner has the same activity. The check
fails if any corner is over 15% or cannot be computed. A missing Liberty
file or SPEF of any corner stops it before the build::

    FAIL idle-ratio: txc_bank: missing build/checks/bad/bank_no_ff/parasitics/FF.spef
    FAIL idle-ratio: missing Liberty file .../platform_no_ff/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz

On the fresh layouts (``make check-idle-ratio``, 19 minutes with the
simulator build and 16 without)::

    standard-cell power (mW), macros excluded
      SS sustained   35.390  (sequential 18.469, combinational 8.830, clock 8.092, of which leakage 0.739; macros 118.488), activity on 450078 of 450078 pins, 301 s
      SS idle         2.076  (sequential 0.601, combinational 0.724, clock 0.751, of which leakage 0.935; macros 4.898), activity on 450078 of 450078 pins, 304 s
      TT sustained   43.521  (sequential 23.101, combinational 10.234, clock 10.188, of which leakage 0.095; macros 118.488), activity on 450078 of 450078 pins, 323 s
      TT idle         1.551  (sequential 0.600, combinational 0.095, clock 0.854, of which leakage 0.120; macros 4.898), activity on 450078 of 450078 pins, 319 s
      FF sustained   56.241  (sequential 29.497, combinational 13.323, clock 13.426, of which leakage 0.057; macros 118.488), activity on 450078 of 450078 pins, 299 s
      FF idle         1.930  (sequential 0.752, combinational 0.059, clock 1.121, of which leakage 0.071; macros 4.898), activity on 450078 of 450078 pins, 298 s
    SS idle over full load: 5.9% (2.076 mW over 35.390 mW, limit 15%)
    TT idle over full load: 3.6% (1.551 mW over 43.521 mW, limit 15%)
    FF idle over full load: 3.4% (1.930 mW over 56.241 mW, limit 15%)
    PASS idle-ratio: SS 5.9%, TT 3.6%, FF 3.4% of full-load standard-cell power when idle

SS is the worst corner, as expected. Its leakage is 0.935 mW of the 2.076 mW
idle figure, against 0.120 mW of 1.551 mW at TT, while dynamic power falls
with the lower supply. FF has less leakage than TT, since its Liberty is
characterized at 0 C.

The bad input holds the nine first-level clock gates of ``u_clock_ctl``
open. ``make check-idle-ratio-bad`` now asks for a failure at every corner,
and it fails at all three::

    SS idle over full load: 67.7% (25.672 mW over 37.910 mW, limit 15%)
    TT idle over full load: 67.1% (31.331 mW over 46.710 mW, limit 15%)
    FF idle over full load: 66.8% (40.287 mW over 60.355 mW, limit 15%)
    SS: idle power is 67.7% of full load, over 15%
    TT: idle power is 67.1% of full load, over 15%
    FF: idle power is 66.8% of full load, over 15%
    FAIL idle-ratio

.. list-table::
   :header-rows: 1

   * - corner
     - idle (mW)
     - full load (mW)
     - ratio
     - leakage in idle (mW)
     - gates held open
   * - SS, 0.63 V, 100 C
     - 2.076
     - 35.390
     - 5.9%
     - 0.935
     - 67.7%
   * - TT, 0.7 V, 25 C
     - 1.551
     - 43.521
     - 3.6%
     - 0.120
     - 67.1%
   * - FF, 0.77 V, 0 C
     - 1.930
     - 56.241
     - 3.4%
     - 0.071
     - 66.8%

Utilization band of the bank
----------------------------

The bank's floorplan is now sized for 45%. On these layouts the floorplan
holds 2,216 um2 of cells with taps in 4,904 um2 of free core (45.2%),
placement brings that to 2,388 um2 (48.7%) and the routed bank has
2,548 um2 (52.0%). The die is 106.488 x 106.380 um, and the channels
between the banks of the top are 10.74 um, under their 12 um limit.

The routed band of the floorplan check was 48% to 56%, which passed the
55.5% bank of the old floorplan. It is now 51% to 53%, and that layout
fails::

    FAIL utilization: 55.5% (cells 2541 um2, free 4580 um2), target 52% is outside the routed band of 51% to 53%
    pass routing_layers: signals up to M6, supply pins on ['M6']
    1 passed, 1 failed

The CI check reads the placed bank, before repair and the clock tree add
about 7% more cell area, so a placed bank of 48.7% would fail the routed
band. The check therefore takes ``--stage placed`` with a band of its own,
47% to 50%: the 45% floorplan grows by about 8% in placement (48.6%), with
1.5 points either way. ``make check-floorplan-bank`` passes the fresh
placed bank (``make place-bank THREADS=4``) with all six checks, and the
placed bank of the old floorplan fails::

    FAIL utilization: 53.1% (cells 2430 um2, free 4580 um2), target 52% is outside the placed band of 47% to 50%

``make check-floorplan-bank-bad`` still fails as it must, with one data
SRAM turned::

    FAIL keep_outs: PHY_EDGE_ROW_100_2_Left_990 lies within 2.0 um of u_data.g_row\[0\].u_sram.u_macro (and 1538 more)
    FAIL macro_orientation: u_data.g_row\[0\].u_sram.u_macro is turned (E) (and 1 more)
    4 passed, 2 failed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - idle ratio
     - TT only: 3.9% (runs bank-05 and top-07)
     - SS 5.9%, TT 3.6%, FF 3.4%, limit 15% at each
   * - idle ratio, gates held open
     - TT only: 66.0%, fails
     - fails at SS (67.7%), TT (67.1%) and FF (66.8%)
   * - routed bank, band
     - 48% to 56%
     - 51% to 53%
   * - routed bank of the old floorplan (55.5%)
     - passes
     - fails
   * - routed bank of the new floorplan (52.0%)
     - passes
     - passes
   * - placed bank of the new floorplan (48.7%)
     - passes (routed band)
     - passes (placed band, 47% to 50%)
   * - placed bank of the old floorplan (53.1%)
     - passes (routed band)
     - fails (placed band)

Not checked
-----------

* The sign-off command's extraction gives one set of parasitics and writes
  it for all three corners, so the SS and FF figures differ from TT only
  in the cells' views. The wires have no corner of their own.
* The SRAMs have typical views only. They are outside the ratio.
* These layouts have had no whole sign-off run, only the parasitics step.
* The top's floorplan check (``make check-floorplan-top``) fails on these
  layouts on its chain limit, which this change leaves as it was: each of
  the top's four chains holds 2,034 flops, over 2,000.
* The TT ratio of 3.6% against 3.9% before comes from different layouts
  (16 bins and the south fill stage, against 12 bins), and the difference
  was not traced.
