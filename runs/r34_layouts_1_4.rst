R34: release 1.4's layout runs
==============================

The layout runs of release 1.4 that decided something, each ``make final`` at 8
threads on main or on a clean clone of it, then sign-off checks with ``--only``
on the final layout where the run got that far. The reference is R33.

Cluster count. The spare stage, run on release 1.3's placement with the new
centre rule (reach to the farthest cell, centres planned to 77.8 um), gave 52
clusters, three more than release 1.3's 49. The grid's pitch now follows from
the count: the stage takes the pitch nearest to 150 um (within 60 um) that leaves
the grid the clusters that the control registers do not take. On release 1.4's
placement that is 153 um: 18 control clusters and 31 grid clusters.

Grid spread. With the grid centre on the served cell nearest to its square's
middle, one grid cluster in the dense lane logic spread 25.6 um, over the
20 um allowed, and the stage failed as it must. A grid centre now goes on a
served cell with three times a cluster's area free within 15 um, among the 40
nearest; the widest cluster then spread 19.6 um at the stage.

Clock through the spare gates (DR26). On the first placement with clocked spares
the layout tool's timer saw the 49 spare flops unclocked in the workload mode,
since the gate's enable is tied low and its test enable is at 0 by case analysis
there, and clocked in shift. OpenSTA and the sign-off command's early run
propagate the clock through the closed gate: the early run's constrained check
passed 19 of 19 on that placement. The flow's endpoint check on a netlist
therefore runs in OpenSTA (``make endpoints``), and the flow's clock records
leave out by name only the spare flops with no arrival in that timer.

Marking (DR23). With the gates marked against change at the spare stage, the
tree built, but the far-sink buffering stopped with an error on a marked gate's
clock pin, which it may not buffer. The gates are now marked with the flops,
after the trees and the far-sink buffering, once each gate is seen on its clock
port's net.

Gates in the clusters. The first full layout placed the spare gates among the
clusters and let the domain's tree take the gates as sinks. Each gate landed on a leaf and the tree balanced every ``clk_core`` register
against the branch to gates across the die: ``clk_core`` went from levels 7 to
12 to levels 9 to 14, insertion rose by 0.6 ns, and the clock buffers took
5,416 um2 more than the reference's; cell area 888,238 um2. Detaching only the
flops and building a second tree below the gates (``-clk_nets``) gave about
889,900 um2, with 4,358 um2 more hold buffers. A trial with the gate branches'
latency set ahead made the tree build delay chains and was dropped.

Release 1.4's form. One gate a domain, beside its clock port on the port's net.
The domains' trees are built with every spare gate's and spare flop's clock pin
off its net; the pins are then put back, and a tree of its own is built below
each gate (``clock_tree_synthesis -clk_nets``), after which the far-sink
buffering runs on every sink. This layout (the flow of commit 4f6d223, which the recorded run R35 repeats)
gave, against
the reference (figures of the flow's final report and of ``--only
slack,power,goals,clocks,electrical,constrained`` on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R33
     - Release 1.4's form
     - Small spare-tree buffers (dropped)
   * - cell area (um2)
     - 868,753
     - 883,079
     - 885,487
   * - bar: reference plus spares (um2)
     - 
     - 880,069
     - 880,069
   * - routed wire length (um)
     - 3,578,192
     - 3,683,662
     - 3,692,053
   * - bar: reference plus 3% (um)
     - 
     - 3,685,538
     - 3,685,538
   * - setup, func slow, sign-off timer (ns)
     - +0.690
     - +0.698
     - +0.365
   * - hold, worst (ns)
     - +0.088
     - +0.093
     - +0.105
   * - workload power (mW)
     - 38.633
     - 38.898
     - 38.854
   * - clock buffers of the spare trees
     - 
     - 51 (1,592 um2)
     - 42 (582 um2)

Small spare-tree buffers. Since no data path reaches a spare flop and the gate
is closed in the workload, one run built the spare trees from
``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone, after the far-sink buffering of
the domains' sinks, so that the spare flops took no ``sg13g2_buf_8`` of their
own. The spare trees shrank by 1,010 um2, the electrical check still passed,
but the rest of the layout came out 2,400 um2 larger: the repair before detailed
routing inserted 433 buffers and resized 1,470 cells where release 1.4's form
needed far fewer, and the layout missed the wire-length bar by 6,515 um and lost
0.33 ns of setup slack, which the record check of release 1.3's figures
refused (0.365 ns against 0.647 ns within 0.174 ns). The change was dropped.
The reference flow with that change reproduced R33's final DEF byte for byte,
so the whole difference comes from the layout after the spare stage.

A further trial ran the port buffering and limit repair that open the tree stage
as a stage of its own ahead of the spare stage, so that the spares would take
their sites after it. The reference through that flow no longer equalled R33
(1,098 instead of 1,106 ``clk_core`` tree buffers, hold after the tree -0.637 ns
instead of -0.149 ns, 574 hold buffers), and it was dropped.

Area. Release 1.4's layout misses the area bar by 3,010 um2 (0.34%). Against the
reference, by cell names: the spare trees take 1,096 um2 of tree buffers and
about 425 um2 of far-sink buffers; the domains' trees 760 um2 more; hold buffers
1,243 um2 more; the setup repair sized logic up by 1,938 um2 and needed 869 and
1,980 um2 less of its rebuffering and remapping cells. The two layouts share
their placement up to the spare stage, so everything after it, from the tree on,
differs; the trial with small spare-tree buffers shows that this part of the
difference moves by thousands of um2 between layouts that differ only in the
spare trees. The miss stays pending with this cause.

Worst paths and congestion of release 1.4's layout, read against the
reference. The worst functional paths at the slow corner in the flow's report
end at a lane's ``acc_re_carry`` (+0.381 ns) and the accumulator's low clock
gate (+0.398 ns); the reference's worst ends at the eigen solver's
``running_top`` (+0.441 ns). The global route
had 4 congested edges before the repair and 30 after it (reference: 9 and 81),
with an overflow of 1,880 before rerouting (reference: 775); both routed clean.

Clock trees (``make clock-records``, final layout, slow corner, extracted),
against the reference's: ``clk_core`` 57 gates at levels 6 to 12, 1.821 to
2.306 ns (skew 0.485 ns; reference levels 7 to 12, 2.018 to 2.372 ns, skew
0.354 ns); ``HCLK`` 2.080 to 2.267 ns (reference 1.964 to 2.163 ns);
``clk_sample`` unchanged. The sign-off command's clock skew over all domains
reads 0.665 ns against the reference's 0.398 ns, since the spare trees are not
balanced against the domains'. The spares and their trees take 3.7 uW and
0.04 uW of the workload power.
