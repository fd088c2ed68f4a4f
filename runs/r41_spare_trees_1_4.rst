R41: spare trees sized to their load, and what moves the domains' trees
======================================================================

Release 1.4's cell area missed its goal (the reference R33's area plus the
spares') by 3,010 um2 in R35. This run measured what the spare flops' own clock
cells cost, cut that cost, and looked again at why the domains' trees differ
from the reference's.

Spare clock cells
-----------------

The spare gates' trees were built with the domains' settings, whose cells go up
to ``sg13g2_buf_16``, and each spare flop over 200 um from its leaf got an
``sg13g2_buf_8`` beside it, as a domain register does. In R35's final layout the
cells between the spare gates and the 49 spare flops were 51 buffers of 1,591
um2 (19 ``sg13g2_buf_16``, 30 ``sg13g2_buf_8``, one ``sg13g2_buf_4``, one
``sg13g2_buf_1``), 14% of the spare cells' own 11,316 um2, and none of it counted
by the area goal. No data path reaches a spare flop, so its tree only has to
meet the slew and capacitance limits. The flow of commit ac39427 builds the
spare trees from ``sg13g2_buf_1``, ``_2`` and ``_4`` (``spare_clock_buffers`` in
``flow/settings.tcl``) and puts an ``sg13g2_buf_2`` beside a far spare flop
(``spare_sink_buffer``). The domains' own trees and far-sink buffers are built
as before.

The flow ran from synthesis to the filled layout (``make final``) on clean build
folders, from a copy of the working tree that became commit ac39427, once with
the spare stage (8 threads) and once with ``SPARES=skip`` (4 threads). The
release layout was then checked with ``signoff run --only
slack,power,electrical,goals`` (lines in ``runs/excerpts/r41_trial.txt``; its
goals check reports the figures that such a run does not measure as errors, and
is not read). Cell area and wire length were summed from the final DEF outside
the flow (the cells' LEF areas, macros and fill apart; the routed segments'
lengths), a count that gives R35's and R33's sign-off figures to the unit; R42
measures them with the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R33
     - Reference, this flow
     - Release 1.4, R35
     - Release 1.4, this flow
   * - ``clk_core`` / ``clk_sample`` / ``HCLK`` tree buffers
     - 1,106 / 44 / 410
     - the same
     - 1,120 / 45 / 399
     - the same
   * - spare clock cells (final layout)
     - 
     - 
     - 51, 1,591 um2
     - 48, 631 um2 (36 ``sg13g2_buf_4``, 12 ``sg13g2_buf_2``)
   * - hold buffers
     - 818
     - 818
     - 917
     - 902
   * - cell area (um2)
     - 868,753
     - 868,753
     - 883,079
     - 881,695
   * - over the goal of 880,069 um2
     - 
     - 
     - 3,010 (0.34%)
     - 1,626 (0.18%)
   * - routed wire length (um)
     - 3,578,192
     - 3,578,192
     - 3,683,662 (+2.95%)
     - 3,677,662 (+2.78%)
   * - workload power (mW)
     - 38.633
     - 
     - 38.898
     - 38.84
   * - setup, func slow (ns)
     - +0.690
     - 
     - +0.698
     - +0.641
   * - hold, worst (ns)
     - +0.088
     - 
     - +0.093
     - +0.107

The reference is R33 to the unit: the change touches only spare cells, and the
reference has none. The release layout keeps R35's domain trees, since they are
built before the spare trees, and its spare clock cells fell by 960 um2. The
cell area fell by 1,384 um2, so the repairs after the trees came out 424 um2
smaller as well, which is the kind of movement that R38 measured. The goal is
still missed, by 1,626 um2. The electrical, slack and power checks passed.

What moves the domains' trees
-----------------------------

R38 showed that six cells beside the clock ports give another ``clk_core`` tree.
Two things differ between the reference and the release ahead of the tree: the
tree stage's first steps (port buffers, the test controls' buffer trees and
their legalization) run with the spares in place, which moved or resized 31
cells, and the spares occupy free sites. ``make tree-probe``
(``scripts/tree_probe.tcl``, not part of the release flow) separates the two. It
runs those first steps on the detailed placement and saves the result, runs the
spare stage on it, and builds the domains' trees on that one placement four
ways, with the settings of the tree stage, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Spares
     - ``clk_core``
     - ``clk_sample``
     - ``HCLK``
   * - none (the saved placement)
     - 1,098
     - 36
     - 399
   * - in their free sites, clock pins off the nets
     - 1,108
     - 36
     - 404
   * - taken out again
     - 1,098
     - 36
     - 399
   * - taken out, a placement blockage over each outline
     - 1,105
     - 33
     - 371

With every other cell where the reference has it, the spares alone change the
trees, and taking them out brings the trees back. The tree builder puts each new
cell into a legal place clear of the cells already placed, and has no mode that
ignores them, so a spare in a free site moves tree cells that would have used
that site, and the tree grows differently from there. Blockages in place of the
spares give a third tree. The saved placement's own trees (1,098 / 36 / 399)
differ from R33's (1,106 / 44 / 410), which builds them in one session with the
first steps: saving and reading the database between the two also gives another
tree.

That saved reference, taken on through the rest of the flow, stopped in the
downsizing stage: its limit repair took slow setup from +0.379 to -0.479 ns,
under the stage's guard of +0.30 ns, and the stage failed as it should. The
release flow never meets this, but it shows that the downsizing stage's limit
repair can break setup on another tree.

Result
------

The spare trees now cost 631 um2 in place of 1,591, and release 1.4's layout
misses the area goal by 1,626 um2 (0.18%) in place of 3,010. The rest of the
miss is the domains' trees and the repairs after them, which move with the
spares' occupied sites whatever the spare stage does, as long as the spares
stand before the tree as the specification asks. The miss stays pending with
this cause. The recorded and release runs of the new flow are R42 and R43.
