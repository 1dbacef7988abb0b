Top 05: GDS and sign-off
========================

The routed top of run 04 passed the quick checks (placement, electrical,
slack and routing) at the first try::

    PASS  placement    4 of 4 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 495 s
    PASS  slack        42 of 42 items passed, 496 s
    PASS  routing      6 of 6 items passed, 542 s
    figures: ... setup_slack_ns=0.035439 hold_slack_ns=0.006691

The first whole run then stopped at lvs, which found the GDS unlike the
database::

    fail gds/cells: 330685 cells differ between the GDS and the database:
    txc_bank is not drawn as in its library, FILLER_101_2395 (FILLER_ASAP7_75t_R)
    is not at its place in the GDS ...

The streaming script had given KLayout's DEF reader the technology LEF
alone, so it made empty stand-ins for every master ("creating dummy
macro"). Without a master's size, a flipped row (FS) or a mirrored bank
(MY) is placed one cell height or one bank width off. A filler at
(130.518, 28.350) FS stood at y = 28.058 to 28.372 um instead of 28.35 to
28.62 um. The script now gets every LEF that the layout was made with, by
absolute path (the reader takes relative paths from the DEF's folder), and
no longer reads the LEFs that lie beside the DEF, which had read the
register file's copy twice. The first whole run was stopped and started
again on the new GDS.

The first run also failed ``structure`` on six constant outputs and
fourteen unread inputs. Both are in the interface: ``l2_req_addr[5:0]`` is
0 because the L2 is addressed by whole 64-byte lines, and the mip level
reads neither the cone width's sign (``reqN_data[111]``) nor the low six
bits of its mantissa (``reqN_data[101:96]``). They are listed under
``[[allow]]`` with those reasons.

.. list-table::
   :header-rows: 1

   * - GDS of the top
     - before
     - after
   * - masters read as stand-ins
     - all
     - 0
   * - cells unlike the database (lvs)
     - 330,685
     - see below
