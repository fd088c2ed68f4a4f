R8: the kit's extra DRC rules
=============================

The sign-off configuration leaves the kit's extra DRC rules out, as a release
run does above 10,000 cells, because they run on one core for most of an hour.
``make drc-extra`` ran them on the layout of R7 (commit e8239cd, same GDS) from
a copy of the configuration with ``extra_rules = true``::

    PASS  drc          3 of 3 items passed, 1456 s
            note: density was not checked

The main and extra rules are therefore both clean on the signed-off layout.
The density rules were not run.
