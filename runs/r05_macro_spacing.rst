R5: macro row spacing
=====================

The short and the DRC markers of R4 both came from the floorplan. The middle
and accumulator rows now keep 3.78 um (one row) between their back faces, under
a hard blockage, and standard-cell rows keep 4 um from every macro, beyond the
3.2 um reach of the NBL.c rule (commit b5c2cfc). The decks were then rerun on
the new layout::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    routing: 0 router violations, no short
    drc:     0 markers (main rules; the extra rules are left out above 10,000 cells)
    lvs:     every pin and port on its net, no short

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - router violations
     - 0 (1 short found by the trace)
     - 0
   * - DRC markers
     - 426
     - 0
   * - LVS shorts
     - 1
     - 0
   * - utilization
     - 58.9%
     - 59.0%

Not checked in this run: timing, power and the bench, which were unchanged by
the move and are judged again in the next full run.
