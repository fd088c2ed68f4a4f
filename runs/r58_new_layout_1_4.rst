R58: the smp_ready fix through the whole flow, not taken
========================================================

The ``smp_ready`` fix adds one register and a term to ``u_capture``
(specification, Reset-domain crossings, Copies decided together). A working
copy of commit 3caef31 with the fixed RTL ran ``make final gds`` at 7 and 8
threads twice: once with the spare stage (the release flow) and once with
``SPARES=skip`` (the reference that sets the area and wire-length goals). The
register then reset to 1; it resets to 0 in the committed RTL, which changes no
function. ``signoff run --only placement`` and ``--only routing`` gave the
figures.

The spare stage stopped twice on the new placement before it ran through:

- The grid's cluster count jumps from 35 at a pitch of 145 um to 31 at 146 um,
  where a whole column of squares goes, so no pitch within 60 um of 150 um gave
  the 34 grid clusters that the control registers left::

      Error: spares.tcl, 519 spares: no grid pitch within 60 um of 150 um gives 34 grid clusters

- With the nearest larger count taken and the surplus grid centre dropped, a
  grid cluster's spare flop found no free interval as wide as itself within the
  spread and landed 25.3 um from its centre::

      Error: spares.tcl, 544 spares: 1 clusters spread over 20 um from their centres: {spare_47 (grid) 25.3 um}

Both were mended in the working copy only, by a surplus rule and by ranking
grid centres without a flop-wide free interval last. The flow then ran through.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R53 (release 1.3's RTL)
     - Release layout R54
     - Reference, fixed RTL
     - Release flow, fixed RTL
   * - placed cells
     - 44,747
     - 45,753
     - 45,311
     - 47,253
   * - cell area (um2)
     - 865,131
     - 877,224
     - 868,446
     - 892,541
   * - routed wire length (um)
     - 3,574,630
     - 3,671,993
     - 3,684,507
     - 3,683,122
   * - hold buffers of the global-route repair
     -
     -
     - 289 (2,435 um2)
     - 1,245 (13,370 um2)

One register more moved the reference by 3,315 um2 and 3.1% of wire. The
release flow's layout came out 24,095 um2 above its own reference, where the
spares account for 11,316 um2. Its ``clk_core`` tree had registers at levels 7
to 13 with a skew of 0.543 ns after the tree stage (``make clock-records``),
and the hold repair after global route put 1,245 buffers on ``clk_core``
registers across the core (the feed's vector registers, the peak slots, the
accumulator's mean macro), against 289 in the reference. The area goal of a
layout built this way would have been missed by 1.45%.

The fix was therefore made in metal on release 1.4's layout, with spare cells,
as the specification had planned (Spare cells, Fix in metal), and the two
changes to the spare stage were not kept: the release layout does not need
them. Nothing here was run through the sign-off command beyond the placement
and routing checks.
