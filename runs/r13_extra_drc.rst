R13: the kit's extra DRC rules at three lanes
=============================================

``make drc-extra`` ran the kit's main and extra DRC rules on the GDS of R12, in
the same checkout (commit e63e9b3), from a copy of the configuration with
``extra_rules = true``. It took 22.5 minutes with four jobs::

    PASS  drc          3 of 3 items passed, 1351 s
            note: density was not checked

The main and extra rules are both clean on the three-lane layout. The density
rules were not run (see the integration notes, Metal fill and density).
