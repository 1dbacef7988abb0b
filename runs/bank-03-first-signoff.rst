Bank 03: first whole sign-off of the routed bank
================================================

This was the first whole sign-off run on the routed bank (final DEF and its
GDS). Timing, routing, placement, the grid and equivalence passed. It failed
on three causes of our own and on one outside the layout::

    FAIL  lvs   fail gds/cells: 33788 cells differ between the GDS and the database:
                FILLER_101_1191 (DECAPx2_ASAP7_75t_R) is not at its place in the GDS, ...
    FAIL  drc   fail gds/cells: 33788 cells differ ...
                fail rule/LIG.LISD.S.9A: 50546 of 'Min. vertical spacing between LIG and GATE ...
    FAIL  structure  fail unread_input: 18 unread inputs not listed under [[allow]]
                what = "unread_input": flush_entry[46], flush_entry[47], ...
    ERROR record  runs/signoff.csv has no row for txc_bank

GDS. The merge read the DEF with the technology LEF alone, so KLayout knew no
cell's size. A DEF places a flipped cell by the corner of its box, and without
the size every flipped instance landed one row height off (``FS`` at
y = 28.35 um where it belongs at 28.62 um). The overlapping cells then made
the front-end rule failures. ``flow/stream_gds.py`` now gives KLayout the
cell and SRAM LEF files as well, with full paths.

Unread inputs. Bits [63:46] of a bin entry are zero by the entry format of the
specification, and the bank registers only bits [45:0]. They are listed under
``[[allow]]`` in ``signoff/txc_bank.toml`` with that reason.

The bench, coverage, mutants, gate simulation, power and IR drop failed
because the case files under ``tests/cases`` were being written again while
the run read them (``record 0 is missing or malformed``). They were run again
later (run 04). The record has no row yet and is written by the first run that
passes.

.. list-table::
   :header-rows: 1

   * - item
     - run 03
     - after the fixes (``--only drc,lvs,structure``)
   * - drc
     - 27 of 29 items failed
     - pass (36 of 121 windows)
   * - lvs
     - cells differ, not traced
     - pass
   * - structure
     - 18 unread inputs
     - pass
   * - setup, hold slack (ns)
     - 0.0305, 0.0106
     - not rerun

The DRC deck ran on 36 of the die's 121 windows, as the command does for a die
of this size, so the other windows are unchecked.
