Top 17: slew and load buffers, the router's crosstalk cures
============================================================

Release 1.0's routed top (run top-16) holds 19,695 buffers that the layout
steps added, by ``make buffer-report-top`` (``scripts/buffer_report.tcl``,
which counts the repairs' cells by their names):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - names
   * - hold
     - 7,062
     - ``hold*``
   * - slew and load
     - 8,468
     - ``load_slew*`` 8,321, ``wire*`` 101, ``max_length*`` 46
   * - timing
     - 4,165
     - ``rebuffer*``

This record is about the second class. The other two have records of their
own (top-18 for the hold buffers at the input ports, top-21 for those in
front of scan inputs, top-22 for the timing buffers), and top-24 gives the
power.

Cause
-----

The slew and load repair of release 1.0 ran in four places (placement, the
scan stage, the clock tree stage and global route). At global route it
found 8,568 nets that run into or over the banks and inserted 8,890 buffers
in 8,262 nets (``build/txc_top/grt.log``; ``tools/README.rst`` quotes the
messages). The layout tool buffers such nets against crosstalk from their
neighbours, its noise cures, even when its model of coupling is not in use,
and a setting of its own turns that off. No limit asks for it: the constraints set no
slew, load or fanout limit, the repairs run with their default margins of
0, and sign-off holds the design to the Liberty's own limits (320 ps of
slew, each pin's capacitance). The cures count both the nets into the
banks' pins and those that cross the banks on M7, the top's only signal
layer over them. Of the 8,321 ``load_slew`` buffers, 1,698 stood
right behind a flop's QN and 1,022 right behind an INVx1 (the inverters
that synthesis puts behind the flops' QN outputs); the rest stood behind
other cells or behind each other.

Fix
---

``tools/layout_settings.tcl`` turns the noise cures off, and every layout
stage of both levels sources it. The bank has no hardened block and its
layout came out byte for byte the same. With the cures off the top's scan
enable tree, which they had buffered, went over the slew limit when timed
as a switching net (537 ps at SS on the first trial), so the top now
repairs that tree with its case analysis lifted, in the scan stage and in
every repair round. Crosstalk is analysed nowhere in the flow or the
sign-off, which the README lists as a weakness.

Whether the drivers are sized first, and the targets
----------------------------------------------------

* With the cures off, the repair sizes drivers before it buffers: on the
  layout of commit fdd3016 (the release's flow) the flops at x2 to x4 went
  from 169 to 498, and 144 slew and load buffers were left, 28 of them
  behind an INVx1 and 13 behind a flop. A stronger cell from synthesis behind the flops could
  therefore save at most a few dozen buffers, and synthesis was not
  changed.
* The targets of the layout steps are the Liberty's own: no ``set_max_*``
  in the constraints, no ``-slew_margin`` or ``-cap_margin``. The only
  tighter ones were the cures' sharper edges, now off.

Runs
----

Run top-17 (global route only) took the release 1.0 flow with the cures
off and the delay cells free for hold repair (run top-18). Run top-22 is
the routed trial with every change of runs top-17 to top-21 (record
top-22); release 1.1 has its own record.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (release 1.0)
     - top-17 (global route)
     - top-22 (routed)
   * - slew and load buffers
     - 8,468
     - 137
     - 139
   * - all added buffers
     - 19,695
     - 8,024
     - 6,216
   * - buffers of the top's clock tree, as the tree builder made them
     - 710
     - not counted
     - 452
   * - worst setup at SS and hold at FF at global route (layout tool)
     - +26.7 ps, +7.8 ps
     - +24.5 ps, +10.1 ps
     - +22.2 ps, +6.8 ps
