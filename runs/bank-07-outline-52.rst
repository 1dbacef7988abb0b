Bank 07: the bank's outline at 52% utilization
==============================================

The routed bank of run bank-05 filled 55.5% of the core outside its SRAMs,
against the specification's 52%. The floorplan sized the core for 48% of the
synthesized cells, and repair, the clock tree and the hold buffers grew the
cells by about 15% on the way to the routed layout. The floorplan check let
this pass, since its band was 48% to 56%.

The floorplan now sizes the core for 45%, and the check's band for the
routed bank is 51% to 53% (47% to 50% at placement). On the 55.5% layout the
narrowed check fails, as it must (run checks-02).

Both runs below read the layout of commit 0754110, with the 16-bin RTL.
Run bank-08 read it as rebuilt by the flow of commit 104da59, which gave
the same DEF and GDS, byte for byte. Run
bank-07 was a whole sign-off run without ``--record``; every check passed
but ``record``, whose figures had moved with the outline (die and core area,
wire length, the bench's idle window). Run bank-08 is the same run with
``--record``::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  ir           2 of 2 items passed, 263 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank-05 (48% start)
     - bank-08 (45% start)
   * - die (um)
     - 104.976 x 104.760
     - 106.488 x 106.380
   * - die area (um2), goal 11,080 to 11,540
     - 10,997
     - 11,328
   * - utilization outside the SRAMs, routed
     - 55.5%
     - 52.0%
   * - setup slack at SS (ps)
     - +21.1
     - +31.0
   * - hold slack at FF (ps)
     - +10.7
     - +11.1
   * - static drop, worst rail
     - 0.35%
     - 0.354% (VSS)
   * - power, sustained run at TT (mW)
     - 47.34
     - 47.25
   * - mutants caught (all, control)
     - 26 of 30, 16 of 20
     - 30 of 30, 19 of 20

The mutant figures also reflect the bank's own testbench, which came in
between the two runs (see the testbench's description). The extra space
gave setup 10 ps more slack, since repair had room beside the critical
cells.
