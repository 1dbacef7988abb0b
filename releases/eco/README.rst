ECO scripts of releases 1.2 and 1.3
===================================

Releases 1.2 and 1.3 were made as ECOs on the routed top of release 1.1:
the flush cause counters as a functional ECO on 399 spare cells (1.2), then
CLEAR_COUNTERS and ID revision 2 in the metal layers on seven of those
spares (1.3). From release 2.0 on the top is laid out anew from the RTL, so
the main flow no longer needs these files. They are kept here, outside the
build and CI, as they stood at release 1.3's commit, 032fd17, under the
same paths relative to this folder (``eco/``, ``flow/txc_top/``,
``designs/`` and ``signoff/``). Patch 05, which only adds notes to the
bench, stands at commit 7921798.

The files run at their release's commit, not here: ``make release-build
RELEASE=1.3`` checks out commit 032fd17 (``RELEASE=1.2`` commit c8916e0) in
a worktree under ``build/releases/``, where ``eco/eco.mk`` and, for 1.3,
``eco/r13.mk`` build the ECOs. ``releases/1.2.rst`` and ``releases/1.3.rst`` describe them.
