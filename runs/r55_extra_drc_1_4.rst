R55: the kit's extra DRC rules on release 1.4 with the limit repair by sizing
=============================================================================

The main configuration leaves the kit's extra DRC rules out, as a design of over
10,000 cells does, so they ran apart: ``make drc-extra PNR_THREADS=4
SIGNOFF_JOBS=2`` writes a copy of the configuration with ``[decks]
extra_rules = true`` and runs it with ``--only drc`` and its own ``--out``. The
layout was R52's build of R48's routed layout with the downsizing stage of
commit 018a48c, in a working copy whose files equal that commit's. Its final
DEF equals that of the recorded run R54 byte for byte (``cmp``), and its GDS
equals R54's record for record but for the time stamps of the library and its
cells. The run took 135 minutes, all but a minute in the check, beside R53, R54
and the release run R56.

It passed, with no marker in the extra rules' report (``extra.lyrdb`` holds no
item, nor do the front- and back-end reports). The lines are in
``runs/excerpts/r55_extra_drc.txt``::

    PASS  drc          3 of 3 items passed, 8091 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density). R49 ran the same rules on R48's GDS, which this layout replaces.
