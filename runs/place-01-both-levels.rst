Placement 01: both levels placed at 889 ps
==========================================

The trial netlists of both levels were placed with scan flip-flops swapped
in, the clock gates of the RTL, 5% derates and 27 ps of setup uncertainty at
SS, with ideal clocks and wires estimated from the placement. The target
for this stage was a WNS within 5% of the period (-44 ps or better). Both
levels meet the clock outright.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - utilization
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - ``txc_bank``
     - 15,361
     - 52.4%
     - +44.1
     - 0
     - ``u_filter.select_texel`` to ``u_filter.weight_product``: the adder
       chain of a 9 x 8-bit product (FAx1, MAJx2), 787.6 ps of arrival
       against 831.7 ps required
   * - ``txc_top`` (banks as abstracts)
     - about 41,000 at 16 bins, before the register trim
     - 36.3%
     - +50.9 (after the trim)
     - 0
     - a response route valid into the tracker's count of entry 27: the
       release compare and count update, 770.7 ps of arrival

The worst bank paths are all in the filter's products, and the worst top
paths are the tracker release and the flush scheduler's writes into the bin
states (+53.8 ps), so no long path needed an RTL change at this stage. The
figures come from ``build/txc_bank/place.slack.rpt`` and
``build/txc_top/place.slack.rpt`` of the placement runs on the RTL of the
register trim (the top at 7,378 registers and 12 bins).

Placed pictures: ``txc_bank_placed.png`` (the four data SRAMs in a row along
the north edge, the tag SRAMs in the south-east corner beside the flush
input, the logic in the south strip and the channels) and
``txc_top_placed.png``.

Not judged here: hold, the fast corner and clock skew, which only the clock
tree stage and the routed runs give.
