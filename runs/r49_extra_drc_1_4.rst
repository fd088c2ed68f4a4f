R49: the kit's extra DRC rules on release 1.4 with hold buffers taken out
=========================================================================

The main configuration leaves the kit's extra DRC rules out, as a design of over
10,000 cells does, so they ran apart: ``make drc-extra PNR_THREADS=4
SIGNOFF_JOBS=2`` on main writes a copy of the configuration with ``[decks]
extra_rules = true`` and runs it with ``--only drc`` and its own ``--out``. The
layout was that of R46's release build on main's working tree, which became
commit 60a9d80, at 7 threads. Its final DEF equals that of the recorded run R48
byte for byte (``cmp``). The run took 117 minutes, all of them in the check,
beside R47, R48 and the release run R50.

It passed, with no marker in the extra rules' report (``extra.lyrdb`` holds no
item). The lines are in ``runs/excerpts/r49_extra_drc.txt``::

    PASS  drc          3 of 3 items passed, 7002 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density). R43 ran the same rules on R42's GDS, which this layout replaces.
