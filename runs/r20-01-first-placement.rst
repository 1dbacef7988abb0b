Release 2.0, run 01: both levels placed at 833 ps
=================================================

Release 1.3's RTL (rtl/ with the flush cause counters, CLEAR_COUNTERS and
ID revision 2 written in) was synthesized and placed at both levels with
the 1.2 GHz grade's constraints: an 833 ps clock, 27 ps of setup
uncertainty, 5% derates at SS, port delays at release 1.3's shares of the
period and partition budgets of 500 ps for the top and 333 ps for the bank
(306 ps after the uncertainty). Scan flip-flops are swapped in, the clock
gates are those of the RTL, the bank keeps release 1.3's outline and the
top places release 1.2's 399 spare cells. Clocks are ideal and wires are
estimated from the placement. The top sees the banks through their budget
view, in which every bank port leaves the top exactly its 500 ps.

.. list-table::
   :header-rows: 1

   * - level
     - components placed
     - utilization (placer)
     - WNS (ps)
     - TNS (ps)
   * - ``txc_bank``
     - 17,929
     - 77.6% of the free rows
     - +36.4
     - 0
   * - ``txc_top`` (banks by budget view)
     - 40,322
     - 81.6% of the free rows
     - +49.1
     - 0

The worst path of each class at SS (``scripts/path_classes.tcl`` on
``place.odb``, logs ``build/LEVEL/classes.place.log``):

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - level
     - class
     - slack (ps)
     - worst path
   * - bank
     - inside the bank
     - +36.4
     - ``u_tag.compare_entry[30]`` to ``u_filter.read_weight[5]``
   * - bank
     - bank inputs (top's 500 ps taken)
     - +60.4
     - ``fill_valid`` to ``port_fill_data[224]``
   * - bank
     - bank outputs (top's 500 ps taken)
     - +91.2
     - ``u_miss.miss_line[5]`` to ``miss_line[5]``
   * - bank
     - SRAM read, SRAM write
     - +123.2, +232.7
     - tag SRAM ``rd_out[2]`` to ``u_tag.lru[32]``; ``port_fill_valid`` to
       a data SRAM's address
   * - top
     - inside the top
     - +49.1
     - ``u_rsp.level[1][0]`` to ``u_rsp.rsp1_data[80]``
   * - top
     - bank to top, top to bank (bank's 333 ps taken)
     - +127.2, +125.7
     - ``u_bank1/busy`` to ``u_ctl.state[0]``; ``u_l2.fill_data_south[203]``
       to ``u_bank3/fill_data[203]``
   * - top
     - ports in, ports out
     - +83.5, +103.6
     - ``scan_in[13]`` to ``u_bank3/scan_in[1]`` (timed against the
       request budget in functional mode); ``u_reset_sync.rst_sync_n`` to
       ``req0_ready``
   * - top
     - SRAM read, SRAM write
     - +362.9, +165.2
     - bin store ``rdata_out[41]`` to a flush route stage;
       ``u_bin_store.lane1_first`` to a register file's write address
   * - top
     - clock gate enables
     - +199.1
     - ``ctl_req`` to ``u_ctl.u_capture_gate``
   * - top
     - L2 fill port, fill bus to the banks
     - +248.2, +125.7
     - ``l2_fill_valid`` to ``u_l2.fill_id_q[1]``; the south fill stage to
       ``u_bank3/fill_data[203]``

Every class meets 833 ps at placement with margin, the thinnest being the
bank's own logic (the tag compare into the filter's weight select) and the
top's response data select. No class needs an RTL change, so the RTL stays
release 1.3's and no re-timing plan was written. What each class needed
came from the layout alone: the routed runs that followed (run r20-02)
repair with SLVT within its share, and the bank side of the ``miss_line``
budget, release 1.3's thinnest margin, came out well inside the new budget.

Placed pictures: ``txc_bank_placed.png`` and ``txc_top_placed.png``.

Not judged here: hold, the fast corner and the clock tree, which the routed
runs give.
