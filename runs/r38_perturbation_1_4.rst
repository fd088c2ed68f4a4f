R38: how far the layout after the tree moves on a small change
==============================================================

Release 1.4's cell area misses its goal (the reference R33's area plus the
spares') by 3,010 um2, and R34 found that the rest of the layout, from the tree
on, moves by thousands of um2 between layouts that share their placement up to
the spare stage. These trials measure that movement on changes smaller than the
spares themselves. Each starts from the spare stage's database of the recorded
run R35 (commit d00577d, clean checkout), takes some spare cells out of it again
(``make spare-drop SPARE_DROP=...``, ``scripts/drop_spares.tcl``, which also
removes the nets left without pins), and runs the rest of the flow (``make
final``) at 4 threads, the tree stage of the first trial at 8; the flow gives
the same figures at either count (R26, and the first trial below). The figures
are the flow's and those of ``signoff run --only slack,power,goals`` on the
final layout (the goals check of such a run reports the figures that it did not
measure as errors, and is not read). The first two trials ran with an equivalent
script before it was committed; the second, repeated through the committed
target, gave the same tree stage and final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R33
     - All spares taken out
     - Spare gates kept, the rest taken out
     - Release 1.4 (R35)
   * - spare cells in the layout
     - 0
     - 0
     - 3 gates, 3 tie cells (114 um2)
     - 1,035 (11,316 um2)
   * - ``clk_core`` / ``clk_sample`` / ``HCLK`` tree buffers
     - 1,106 / 44 / 410
     - 1,106 / 44 / 410
     - 1,145 / 44 / 403
     - 1,120 / 45 / 399
   * - ``clk_core`` insertion after the tree, registers (ns)
     - 1.967 to 2.186, mean 2.025
     - the same
     - 2.279 to 2.473, mean 2.327
     - mean 1.883 (spare flops counted)
   * - hold buffers inserted at the tree stage
     - 167
     - 167
     - 218
     - 204
   * - cell area (um2)
     - 868,753
     - 868,753
     - 871,865
     - 883,079
   * - over the reference, spare cells apart (um2)
     - 
     - 0
     - 2,997
     - 3,010
   * - workload power (mW)
     - 38.633
     - 38.633
     - 38.916
     - 38.898
   * - clock power (mW)
     - 6.526
     - 6.526
     - 6.734
     - 6.758
   * - setup, func slow, sign-off timer (ns)
     - +0.690
     - +0.690
     - +0.676
     - +0.698
   * - hold, worst (ns)
     - +0.088
     - +0.088
     - +0.097
     - +0.093

With every spare cell taken out again, the rest of the flow gives the reference
exactly: the same trees, the same hold repair and the same area, power and
slacks. The spare stage itself therefore changes nothing but the spare cells, as
it must.

With only the three spare clock gates and their tie cells left in (114 um2
beside the clock ports, the gates' test enables on ``scan_en``), the layout is
2,997 um2 over the reference besides them, as much as release 1.4 with all 1,035
spares and their trees. The ``clk_core`` tree took 39 buffers more and its
insertion rose by 0.3 ns, the tree stage's hold repair inserted 51 buffers more,
and the repair after global routing placed 349 fanout buffers more (2,557 um2 in
all); workload power rose by 0.28 mW, 0.21 mW of it in the clock. A third trial,
with the gates taken out and the other spares left in, gave ``clk_core`` 1,115
tree buffers, ``clk_sample`` 38 and ``HCLK`` 397; it stops at the spare trees by
design, since its spare flops have no gate above them.

Cause of the area miss. The tree builder's result depends on the cells already
in place, so any change of the placement ahead of it, even six cells beside the
clock ports, gives another tree, and the repairs after it differ by about 3,000
um2 (0.35% of the area). The area goal of release 1.4 leaves no room for that:
it allows the reference's area plus the spare cells' own, and nothing for the
spares' trees (about 1,520 um2) or for a tree other than the reference's. All
three layouts that differ from the reference only after the spare stage came out
larger than its area plus their spare cells' (R34, R35 and this run), by 2,997
to 5,418 um2 (the small spare-tree buffers of R34 the most); none came out
smaller. The miss stays pending with this cause; nothing in the spare stage or
the spare trees can bring the rest of the layout back to the reference's tree.
