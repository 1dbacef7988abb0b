Top 21: hold buffers in front of scan inputs
============================================

In release 1.0 (run top-16) 2,411 of the top's hold buffers stood in front
of scan inputs (``make buffer-report-top``): 2,259 on links from a flop to
the next flop's SI, 150 behind the inverters that follow a flop's QN, and
2 behind a bank.

Cause
-----

The chains are stitched at placement, before the clock tree: each chain
takes a band of flops by height and runs through it in eight lanes by
location. Consecutive flops of a chain then often hang on different leaves
of the tree. In shift mode a link has no logic, so the skew between the two
leaves, with the derates, is all that hold has against it: 3,854 of the
links between the top's flops joined two different leaves at the clock
stage of run top-21, which has the flow of run top-20.

Fix
---

Once the tree stands, ``flow/txc_top/scan_order.tcl`` takes each chain as
it is, keeps its first and last flop and the set of flops in it, and orders
the others leaf by leaf: the leaves in the order in which the chain first
reached them, the flops of a leaf in their old order. Buffers and
inverters that fed only a scan input before are removed. A chain then
crosses from one leaf to another only once for each leaf it visits (commit
49ffc36).

Chain lengths and the scan ports do not change. The scan shift check
(``make check-scan-shift``) passed through all twenty chains of 970 and
971 flops on the routed layout of run top-22, and the equivalence of the
routed top with the RTL (``make eq-top``) passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (release 1.0, routed)
     - top-18 (global route)
     - top-21 (global route)
     - top-22 (routed)
   * - links between two clock leaves, before and after the reorder
     - not counted
     - not counted
     - 3,854, 623
     - 3,936, 663
   * - hold buffers in front of scan inputs
     - 2,411
     - 1,762
     - 189
     - 214
   * - all hold buffers
     - 7,062
     - 4,087
     - 2,498
     - 2,653

The worst hold path of the top at sign-off is still a scan link: ``g_lane[1].u_lod.s2_width_log2[2]`` to
``s2_height_log2[2]``, +7.4 ps at FF (run top-22, ``signoff run ... --only
slack``).
