R29: the kit's extra DRC rules on releases 1.2 and 1.3
======================================================

The main configuration leaves the kit's extra DRC rules out, as a release of
over 10,000 cells does, so they ran apart, each with ``--only drc`` and
``[decks] extra_rules = true`` in a copy of the configuration, with an own
``--out``:

- Release 1.2: ``make eco-gds`` on a clean checkout of commit 0f6e5c7 built
  release 1.1's layout and the ECO, and the ECO configuration's copy ran on its
  GDS. It took 64 minutes.
- Release 1.3: the GDS of commit cd96f50's layout, copied aside before the run.
  Its DEF equals R31's byte for byte, and the GDS differs from R31's only in its
  date fields. It took 68 minutes.

Both passed, with no marker in the extra rules' report::

    PASS  drc          3 of 3 items passed, 3863 s     (release 1.2)
    PASS  drc          3 of 3 items passed, 4088 s     (release 1.3)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The macros are the kit's and are not checked inside. Density was not checked,
since the chip fills the merged layout (integration notes, Metal fill and
density).
