Top 22: the routed trial, and the timing buffers
================================================

Run top-22 is the top laid out to GDS, at six threads, with every change of
runs top-17 to top-21 as it stood before it was committed in b7b49ee to
8480a91 (a rebuild at 8480a91 gave the same buffer counts and slacks), on
the synthesized netlist and the bank of release 1.0; the new flow lays the
bank out byte for byte as before. It was judged by ``signoff run ... --only slack,electrical`` and by
the project's checks before the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (release 1.0)
     - top-22
   * - buffers added by the layout: hold, slew and load, timing
     - 7,062, 8,468, 4,165 (19,695)
     - 2,653, 139, 3,424 (6,216)
   * - logic cells of the top, and their area
     - 52,784, 7,151.1 um2
     - 38,681, 5,913.0 um2
   * - setup at SS, hold at FF (sign-off, slack)
     - +38.2 ps, +7.8 ps
     - +43.9 ps, +7.4 ps
   * - slew, capacitance (sign-off, electrical)
     - pass
     - pass, worst slew 269.5 ps at a scan enable pin (limit 320)
   * - flat timing, func SS setup and FF hold
     - +34.3 ps, +7.8 ps
     - +34.3 ps, +7.4 ps, every partition budget met
   * - clock insertion and skew across both levels, SS
     - 397.6 ps, 29.4 ps
     - 374.2 ps, 19.1 ps
   * - standard-cell power at full load, TT and SS (both levels)
     - 44.97 mW, 36.75 mW
     - 43.33 mW, 35.29 mW
   * - idle over full load, SS, TT, FF
     - 6.2%, 3.4%, 3.2%
     - 5.8%, 3.4%, 3.3%

The scan shift check passed through the twenty chains, and the routed top
was proved equal to its RTL (``make eq-top``).

Timing buffers
--------------

Setup repair leaves ``rebuffer*`` cells: buffers that split off loads
which a critical net need not drive, buffers that repeat a long wire, and
pairs of inverters that do either. ``make timing-buffer-trace``
(``scripts/timing_buffer_trace.tcl``) times the top on its global routes at
SS and sorts the buffers by the worst slack of the net in front of them.
On the layout of commit fdd3016 (the release's flow, eight threads), in a
session of four threads, it found 1,261 buffers and 2,161 inverters::

    slack of the net in front    buffers
      0 to  50 ps                      1
     50 to 100 ps                    123
    100 to 150 ps                    249
    150 to 200 ps                    458
    200 to 250 ps                    186
    250 to 300 ps                     41
    300 ps and more                   21
    untimed                          182

Most of them sit on nets with 150 ps or more in hand, so the trace took
the 706 buffers on such nets out, rerouted what changed and timed again:
1,297 endpoints then failed, the worst by 1,324 ps: without them some
drivers carry wide loads or long wires alone. The flow's own slew, load and
setup repair, run on what was left, put 548 buffers and inverters back and
met setup at +31.5 ps. So about 160 of the 706 were no longer needed by
the time the layout was routed; the other timing buffers, and those on
nets with less slack, remain needed. No step that takes them out was added:
160 buffers are 0.6% of the top's logic cells.

The 4,165 timing buffers of release 1.0 became 3,424 here without a change
aimed at them; the layout around them changed with the other fixes.
