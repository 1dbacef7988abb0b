Top 15 and 16: two drivers on the scan outputs, and the scan enable's slew
==========================================================================

Run top-15 was the first whole sign-off of the top at 16 bins, with the
south fill stage, the budget view in the layout steps and the twenty even
chains (runs top-10 to top-14). All but two of its checks passed before it
was stopped (``levels`` could not pass while the bank's own run lacked its
record):

* ``structure``: ``16 nets with drivers that can fight``, ``scan_out[0]``
  to ``scan_out[15]``.
* ``electrical``: 22 pins of the scan enable's tree over the 320 ps slew
  limit at SS, the worst 329 ps at the ``SE`` pin of
  ``u_clock_ctl.g_gate[1]``.

Scan outputs
------------

A chain that continues behind a bank takes the port from the bank's
``scan_out`` pin and hangs it on the last top flop of its share. The old
net kept the bank pin and the first top flop's ``SI``, and it also kept the
port's name. The routed DEF was right (net ``net1026`` holds the port and
its buffer, net ``scan_out[0]`` the bank pin), but the sign-off command
writes its netlist from the DEF, and every Verilog reader then merges a net
named ``scan_out[0]`` with the port ``scan_out[0]``::

    txc_bank u_bank0 (... .scan_out({scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
    assign scan_out[0] = net1026;

The stitching step now renames such a net (``scan_out_0_link``).

Scan enable slew
----------------

The top's repair round took its parasitics from placement even when it ran
inside global routing's incremental session, so the scan enable's buffers
were sized on estimates that missed the routed wire by a few percent. The
round now keeps the estimate from the global routes when global routing
calls it. The final stage also reports slew and load with the scan enable's
case analysis lifted, as sign-off counts them; its report is empty on the
new layout.

Run top-16
----------

The top was rebuilt from commit 104da59 (the bank came out byte for byte as
before) and signed off whole with ``--record``::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  electrical   13 of 13 items passed, 143 s
    PASS  slack        42 of 42 items passed, 144 s

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-16
   * - nets with two drivers
     - 16
     - 0
   * - pins over the slew limit at SS
     - 22 (worst 329 ps)
     - 0

Setup slack at SS is +38.2 ps and hold slack at FF +7.8 ps in run top-16.
