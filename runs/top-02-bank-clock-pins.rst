Top 02: the banks' clock pins and the tree on the routes
========================================================

With the west channel cleared (run 01), the first global route still ended
one track short, in the gcell beside ``u_bank2``'s clock pin::

    violation type: Horizontal congestion
        srcs: net:_09129_ net:clknet_0__09645_
        comment: capacity:3 usage:4 congestion:1
        bbox = (173.2800, 159.6000) - (173.8500, 160.1700)

``clknet_0__09645_`` is the net from the bank's first-level gate into its
clock pin, and the tree had given it its double-spacing rule. The pin sits
among the bank's response and control pins, so there is no room for that
rule there. The clock stage now takes the rule off the four nets into the
banks' clock pins, and the first route has no overflow.

The same run showed two faults in the timing on the routes. The repair
inside the incremental session started from +34 ps while the routes gave
-7.8 ps, because it timed the placement's estimate. The stage now estimates
again inside the session. The tree also came out of the routes with 30 ps of
skew and the banks' registers up to 22 ps before the top's mean, against the
plan's 25 ps and 15 ps. We even out the tree on the routes
(``repair_clock_tree -max_skew 25``) and then give each bank branch that is
over 8 ps early one BUFx4 (LVT), kept from later repairs. In this run
``u_bank0`` and ``u_bank3`` got one each.

.. list-table::
   :header-rows: 1

   * - global route, slow corner
     - before
     - after
   * - overflow of the first route (tracks)
     - 1
     - 0
   * - WNS, TNS after repair (ps)
     - -7.8, -20.7
     - -1.9, -1.9
   * - skew of the top's registers (ps)
     - 29.7
     - 23.0
   * - banks' registers against the top's mean (ps)
     - -15.1 to +9.1
     - -8.6 to +13.4

The bank's latency is taken from its clock-tree views (min and max clock
tree path at the slew at its pin). It will move once the routed bank's
views come, and the tree of the top must then be rebuilt.

The bank buffers did not last. On extracted wires (run 04) the top's
registers came 44 ps earlier than the global route had said, and the
buffered branches only about 30 ps earlier, so the buffered banks ended 9 to
23 ps late. The global route prices clock wires too high to tune 10 ps on,
and the buffers were taken out again. ``repair_clock_tree`` stays.
