Top 10 to 14: the fill bus inside its budget, and even scan chains
==================================================================

Runs top-10 to top-14 rebuilt the top at 16 bins with the south fill stage
(a second fill register in the spine that drives banks 1 and 3) and the bank
of run bank-07. Each figure below comes from the flat timing check or the
scan stage's log of that run. Those logs stood on a build machine that has
since been replaced, so only the figures are kept here.

Top 10: the south stage alone
-----------------------------

With the stage, but with the layout steps still timing the banks through
their real views, the top side of the south banks' ``fill_data`` came to
563 and 645 ps in the two worst instances, against 533 ps, and flat hold
at FF was -3.7 ps at the ``l2_fill_data`` inputs. Nothing in placement or
repair saw the budget: the real views leave the top whatever the bank side
does not use.

Top 12: a budget view in the layout steps
-----------------------------------------

``flow/budget_view.py`` writes a Liberty view of the bank at SS in which
every port leaves the top exactly its 533 ps (period 889 ps, 27 ps of
uncertainty). The top's layout steps read it in place of the real SS view,
so placement and repair hold every port of every instance to the budget.
The FF view and sign-off stay real. A layout-only constraints file
(``constraints/txc_top.layout.sdc``) gives the port inputs a minimum delay
of -15 ps, so that hold repair keeps 15 ps of margin at the inputs that
top-09 and top-10 lost. Flat timing passed every budget at every instance,
with the worst top side at 477.6 ps (``u_bank3`` ``fill_data``), setup
+34.3 ps at SS and hold +6.7 ps at FF.

Top 14: chains of even length
-----------------------------

The south stage's 514 flops took the top's four chains to 2,034 flops each,
over the 2,000 of the specification. The top's flops are now shared over all
twenty chains: the sixteen bank chains continue through about 266 top flops
each before they reach their ``scan_out`` port, and the four top chains take
the rest. The scan stage walks every chain and reports 20 chains of 970 and
971 flops, and the scan shift check passes through all twenty.

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-12
     - top-14
   * - worst top side of a bank port (ps), budget 533
     - 645
     - 477.6
     - 477.6
   * - flat hold at FF (ps)
     - -3.7
     - +6.7
     - +6.7
   * - longest scan chain, limit 2,000
     - 2,034
     - 2,034
     - 971
