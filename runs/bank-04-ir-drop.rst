Bank 04: static IR drop at the tag SRAMs
========================================

Once the bench ran again, sign-off could run the workload on the final netlist
and judge the drop. The bank's share of the static drop is 0.4% of the supply
(2.8 mV), and the stock grid (M1 and M2 rails, M5 and M6 straps every 5.4 um)
dropped 1.4%::

    FAIL  ir  fail drop/VDD: 1.376 % (at most 0.4), 9.63 mV at u_tag.g_way[2].u_sram.u_macro (73.951, 12.72)
              fail drop/VSS: 1.3829 % (at most 0.4), 9.68 mV at u_tag.g_way[2].u_sram.u_macro (73.951, 12.336)

The power run gave 47.4 mW, 41.6 mW of it in the SRAMs (Liberty plus the
specification's 5 mW and 1 mW at full rate). The cells dropped 4 mV at most,
at the large clock buffers. The four tag SRAMs dropped up to 9.6 mV. Each
draws 3.2 mW from eight M4 stripes 96 nm high, and the current file showed it
entering each stripe near the middle of the SRAM and leaving through the M5
straps that cross the stripe, one via of two cuts each, then through a single
M6 strap. The number of straps over the SRAM sets that drop.

We tried four grids, each routed in full and judged by sign-off's power and
IR checks alone.

.. list-table::
   :header-rows: 1

   * - grid
     - drop (VDD)
     - first route overflow
     - setup, hold (ps)
   * - M5 every 5.4 um, M6 every 5.4 um (0.288 um)
     - 1.376%
     - 1 (0 after repair)
     - 30.5, 10.6
   * - M5 every 1.35 um
     - 0.502%
     - 0
     - 29.4, 10.3
   * - and M5 every 0.675 um over the tag SRAMs
     - 0.510%
     - 0
     - 26.8, 9.5
   * - M5 every 1.35 um, M6 every 2.7 um (0.16 um)
     - 0.468%
     - 0
     - 19.7, 10.7
   * - and M5 every 0.48 um over the tag SRAMs
     - 0.348% (VSS 0.354%)
     - 0
     - 21.1, 10.7

Straps every 0.675 um over the tag SRAMs did not help, because the strap in
the SRAM's middle then carried most of the current through its own two-cut
vias. Every 0.48 um there are enough straps near the middle to share it.
Straps every 0.384 um were also routed: they gave two tracks of overflow at
the write pins of ``u_data.g_row[3]`` and were dropped. M6 every 2.7 um at
0.16 um uses about a fifth of the M6 tracks, against a seventh before, and
the first global route still has no overflow.

Two other faults showed in the same runs and were mended in the flow. Setup
repair at placement folded the port buffer of ``fill_data[78]`` into an
inverter (``electrical: port_buffers``), so the repair round now keeps every
port buffer with ``set_dont_touch``. And 28 pins of the scan enable's tree
were over the 320 ps slew limit at SS on the routed wires (``slew/func/SS``
up to 352 ps), because the case analysis on ``scan_en`` hides that tree from
``repair_design``. The routing stages now repair the limits with the case
lifted and read the constraints again after.

The drop is an estimate: the SRAMs have a typical view only and their power
is what Liberty and the specification state. The margin to the limit is
0.05% of the supply.
