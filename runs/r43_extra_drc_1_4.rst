R43: the kit's extra DRC rules on release 1.4 with the spare trees of R41
========================================================================

The main configuration leaves the kit's extra DRC rules out, as a design of over
10,000 cells does, so they ran apart: ``make drc-extra PNR_THREADS=4
SIGNOFF_JOBS=2`` on main writes a copy of the configuration with ``[decks]
extra_rules = true`` and runs it with ``--only drc`` and its own ``--out``. The
flow was built from synthesis on main's working tree with the change that became
commit ac39427, at 4 threads; its final DEF equals that of the recorded run R42
and of R41's trial build byte for byte (``cmp``). The run took 133 minutes, of
them 126 in the check, beside R42 and the release run.

It passed, with no marker in the extra rules' report (``extra.lyrdb`` holds no
item). The lines are in ``runs/excerpts/r43_extra_drc.txt``::

    PASS  drc          3 of 3 items passed, 7528 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density). R37 ran the same rules on R35's GDS, which this layout replaces.
