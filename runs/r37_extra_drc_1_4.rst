R37: the kit's extra DRC rules on release 1.4
=============================================

The main configuration leaves the kit's extra DRC rules out, as a design of over
10,000 cells does, so they ran apart: ``make drc-extra SIGNOFF_JOBS=2`` on main
writes a copy of the configuration with ``[decks] extra_rules = true`` and runs
it with ``--only drc`` and its own ``--out``. The GDS was that of the flow of
commit fb1c42d, built on main; its final DEF equals R35's byte for byte
(``cmp``), since the commits between change only records and documents. It
took 129 minutes, beside the recorded run R35 and the CI measurement of R36.

It passed, with no marker in the extra rules' report (``extra.lyrdb`` holds no
item). The lines are in ``runs/excerpts/r37_extra_drc.txt``::

    PASS  drc          3 of 3 items passed, 7765 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density).
