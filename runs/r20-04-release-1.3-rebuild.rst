Release 2.0, run 04: release 1.3 rebuilt from its commit
========================================================

Release 2.0's top must drop into release 1.3's place, so its frozen check
needs release 1.3's routed top, and the older releases must stay
buildable. Release 1.3's routed top was rebuilt from commit 032fd17 in a
worktree under ``build/releases/1.3`` with that commit's own Makefile
(``make gds-r13 synth-r13``, 8 threads, the count at which the earlier
checksums were taken), and a second time in another worktree.

On the way, each build laid out the bank and release 1.1's top, checked
release 1.1's top against ``releases/release-1.1.md5``, ran release 1.2's
ECO, checked its top against ``releases/release-1.2.md5`` and applied
release 1.3's metal-only patch. Every checksum passed in both builds::

    txc_top/synth.v: OK
    txc_top/final.def: OK
    txc_top/final.v: OK
    txc_top_eco/synth.v: OK
    txc_top_eco/final.def: OK
    txc_top_eco/final.v: OK

Release 1.3 recorded no checksum of its own top. The two builds gave the
same resynthesized netlist, routed DEF and routed netlist byte for byte,
which are now ``releases/release-1.3.md5``::

    dc8e3055bc60aa07b63a59094f097d10  txc_top_r13/synth.v
    305854e4e999c4a2520262932770e3c9  txc_top_r13/final.def
    9314eca07f5378ff58aa0a9a6525bdd6  txc_top_r13/final.v

``make release-build RELEASE=1.3`` then took the first worktree again,
found its targets up to date and passed the check. ``make
release-check-bad RELEASE=1.3`` changed one byte of the copied DEF and the
check failed, as it must.

``releases/pins_def.py`` cut the first build's routed DEF down to its die
area, 904 rows, 1,069 pins and 10 hard macros (the four banks, two
descriptor SRAMs and four bin store register files), which is release
2.0's frozen start, ``releases/1.3/txc_top.pins.def``. ``make
release-pins-check`` cuts it again from the rebuilt top and compares it
with the committed file (pass). A start with pins alone was refused by the
sign-off command's frozen check ("start.v holds no cell in txc_top"), so
the hard macros stay in it. Against release 2.0's first routed top, whose
bank had grown four sites wider at 833 ps, the check found 824 pins moved
along their edge (``l2_fill_data[0]`` by 0.24 um, for example). The bank was then given release 1.3's outline, after
which ports, pins, pin order and outline all pass.

Not run: releases 1.0 to 1.2 were not rebuilt alone, only as the first
stages of release 1.3's build, and no earlier release's sign-off was run
again.
