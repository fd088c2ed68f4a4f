R62: the kit's extra DRC rules on release 1.4 with the smp_ready fix in metal
============================================================================

The main configuration leaves the kit's extra DRC rules out, as a design of over
10,000 cells does, so they ran apart: ``make drc-extra PNR_THREADS=4
SIGNOFF_JOBS=4`` on a clean checkout of commit 9f9b0ca writes a copy of the
configuration with ``[decks] extra_rules = true`` and runs it with ``--only
drc`` and its own ``--out``. Its final DEF equals that of the recorded run R61
byte for byte (``cmp``). The run took 1,833 s, beside R61.

It passed, with no marker in any of its reports (the front- and back-end, wells
and the six extra-rule reports hold no item). The lines are in
``runs/excerpts/r62_extra_drc.txt``::

    PASS  drc          3 of 3 items passed, 1435 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density). The same rules passed with no marker on the GDS of R59's layout
(commit 752d9a1), which differs from this one in the route of one reset net.
