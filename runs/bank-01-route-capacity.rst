Bank 01: global route capacity over the data SRAMs
==================================================

The first global route of the bank, with every routing layer derated by a
quarter, ended with 979 tracks of overflow on 968 gcell edges. Nearly all of
it (900 tracks) was on M6, over the data SRAMs and in the east channel
between ``u_data.g_row[2]`` and ``u_data.g_row[3]``::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M5        271246    66906      24.67%       0 /  1 /   3
    M6        172529    88199      51.12%       2 /  0 / 900
    [INFO GRT-9010] 968 gcell edges exceed the adjusted capacity by 979 tracks;
                    all have free tracks.

The SRAMs block M1 to M4 over three quarters of the core, so M6 is the one
horizontal layer there, and the supply straps already take a sixth of its
tracks. All of the fill bus (512 bits) comes in at the east edge and has to
cross ``u_data.g_row[3]`` to reach the write pins in the two channels, and
half of it crosses two more SRAMs. M5 and M6 carry no cell pins, so the
quarter that we kept back for pin access only cost capacity there.

We now derate M2 to M4 by 0.25 and M5 and M6 by 0.10
(``route_adjustments`` in ``flow/txc_bank/setup.tcl``). On the same
placement the first route then had no overflow, and the detailed route of the
next run closed on M5 and M6 without a violation.

.. list-table::
   :header-rows: 1

   * - global route
     - M2 to M6 at 0.25
     - M5, M6 at 0.10
   * - overflow (tracks, gcell edges)
     - 979, 968
     - 0, 0
   * - M6 usage of derated capacity
     - 51.1%
     - 41.0%
   * - wire length (um)
     - 213,555
     - 211,014

The router's own estimate of how full the detailed route will be rose from
2.1% to 13.3% of the die above its limit, at the read pins of the data SRAMs
in the channels. Detailed routing is what judged it (run 02). The timing of
this route was not compared, because the floorplan changed in run 02.
