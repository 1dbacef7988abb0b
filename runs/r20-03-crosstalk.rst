Release 2.0, run 03: crosstalk readings
=======================================

No limit of the specification or of the sign-off asks for crosstalk, and
up to release 1.3 it was read nowhere. The layout tool has a coupling
model: a net's late edge is put off and its early edge hastened by the
wires around it whose timing windows meet it. ``make crosstalk-bank`` and
``make crosstalk-top`` (``scripts/crosstalk.tcl``) read each routed level
on extracted wires at SS and FF twice, once quiet and once with the
coupling model, with every other factor of the tool's sign-off aim held at
the tables' own values. The top reads the banks through their budget and
tree views, as its layout steps do.

.. list-table::
   :header-rows: 1

   * - layout
     - quiet setup, hold (ps)
     - with coupling setup, hold (ps)
     - area
   * - release 2.0 bank
     - +20.2, +7.7
     - -157.5, -37.2
     - 8,557 um2 of cells
   * - release 2.0 top
     - +41.5, +11.1
     - -317.1, -34.5
     - 54,086 um2
   * - trial: bank with coupling-aware repair
     - +7.0, +13.3
     - -51.1, +0.8
     - 8,758 um2 (+2.3%), 2,423 more logic cells
   * - trial: top with coupling-aware repair, on that bank
     - -42.6, +13.1
     - -128.8, +4.7
     - 55,209 um2 (+2.1%)

By the tool's model both levels lose most of their setup margin and some
hold to coupling. The worst top path with coupling runs from a response
credit route stage of bank 3 to the enable register of that bank's
first-level clock gate in ``u_clock_ctl`` (``enable_q[3]``), where AND5
cells on long spine wires read 170 to 220 ps a stage. The next ones are the
south fill stage's wires into ``u_bank1`` (-229 ps). The trial turned the tool's noise cures on and gave every repair
step of both levels the coupling model (in a scratch tree, not kept). It
took the bank's coupled reading from -157.5 to -51.1 ps, at 2.3% more cell
area, but the top then missed 833 ps by 42.6 ps even when read quiet, so
the trial fails the sign-off and was dropped.

Release 2.0 is laid out as before, with the noise cures off (the tools'
notes give the reason), and the readings above stand as a weakness in the
README. Closing timing under the coupling model would need the long spine
nets re-timed or spaced, which is more than a setting of the layout.

Not run: the coupling readings of any corner other than SS for setup and
FF for hold, and any check of the tool's coupling model against another
crosstalk analysis, since none is on this machine.
