Top 09: a trial on the fill bus budget (not kept)
=================================================

Flat timing meets every path, but the fill bus misses its partition budget
at the south banks (run checks-01)::

    u_bank1 fill_data: top side 631.1 ps at fill_data[353], over 533
    u_bank3 fill_data: top side 632.3 ps at fill_data[74], over 533

The trial made two changes together:

* ``txc_l2`` kept two copies of the fill data register, one for the north
  banks (0 and 2) and one for the south banks (1 and 3), under the same
  clock gate, so that each copy drives only its pair.
* The layout steps of the top read a second constraints file besides the
  functional one, with ``set_max_delay 520 -ignore_clock_latency`` from the
  fill registers to the banks' ``fill_data`` pins, so that placement and
  repair hold the top side to its budget. Sign-off would still read the
  functional constraints alone.

The bench passed all 11 cases on that RTL. The routed top had no overflow
and no router violation. Its parasitics from the sign-off command
(``--only parasitics``) in the flat timing check gave::

    u_bank1 fill_data  top side 487.2 ps
    u_bank3 fill_data  top side 547.4 ps at fill_data[175], over 533
    func  FF: hold -6.8 ps (tns -68.642, 29 failing endpoints)
    shift FF: hold -2.5 ps (tns -5.738, 5 failing endpoints)

.. list-table::
   :header-rows: 1

   * - figure
     - checks-01
     - trial
   * - top side, ``u_bank1`` ``fill_data`` (ps)
     - 631.1
     - 487.2
   * - top side, ``u_bank3`` ``fill_data`` (ps)
     - 632.3
     - 547.4
   * - flat hold at FF, functional mode (ps)
     - +6.8
     - -6.8 (``l2_fill_data`` into the fill registers)
   * - flat setup at SS, functional mode (ps)
     - +34.8
     - +35.9

The south copy came about 85 ps closer, but not within the budget, and the
port's hold paths into the doubled registers lost their margin. With the
time left for a whole sign-off of the top, the trial was not kept, and the
design stays as run top-08. What it showed for the next attempt: the bound
must be tighter than 520 ps or the south copy must be placed beside the
south banks' fill pins, and the hold repair of the top must cover the
``l2_fill_data`` inputs with more margin than 5 ps.
