R46: hold buffers with hold slack to spare, taken out after routing
===================================================================

Release 1.4's cell area missed its goal by 1,626 um2 in R42. Summed by class
from the final DEFs of R42's layout and of the reference R33, the largest
difference after the spares themselves was the hold buffers: 902 cells and
7,831 um2 in the release layout against 818 cells and 6,740 um2 in the
reference, 1,091 um2 more. This run measured how many of them hold needs on the
routed wires, changed the downsizing stage to take the others out, and built
both layouts again.

Hold buffers on the routed wires
--------------------------------

``make hold-probe`` (``scripts/hold_probe.tcl``, not part of the release flow)
reads a routed database on its own extracted wires and counts the hold buffers
whose output keeps more hold slack, worst over the four scenes, than the
buffer's own least delay plus a floor of 0.08 ns: the hold margin of 0.05 ns
and an allowance of 0.03 ns for new routes. The macros' wider hold margin is
applied as the repairs apply it. It ran on the routed databases (``8_route``)
of commit 4d928d3's release build and of its reference build
(``SPARES=skip``)::

    hold_probe: all     902 cells    7831 um2, with hold slack to spare  650 cells    4756 um2 (floor 0.08 ns)
    hold_probe: all     818 cells    6740 um2, with hold slack to spare  532 cells    3919 um2 (floor 0.08 ns)

Nearly all of these are ``sg13g2_buf_1`` (644 of 650 and 524 of 532). None of
the ``sg13g2_dlygate4sd3_1`` cells had slack to spare. The release layout's hold
buffers were put in at these stages (counted by first appearance in the stage
DEFs): 17 before the tree, 204 after it, 299 on the global routes and 382 on
the routed wires. For the reference the counts were 14, 168, 151 and 485.

The hold repairs aim at the hold margin, but they also keep slack in hand at
ends that already meet it. The option that turns this off is named in
``tools/README.rst``. Later repairs and the downsizing stage then add delay on
many of the same paths.

The change
----------

The downsizing stage (``flow/resize.tcl``, with ``flow/hold.tcl``) now starts
on the extracted wires by taking out the hold buffers that the probe would
count, most slack to spare first. A removal stands when the worst hold slack at
the buffer's loads keeps the floor, with the macros' wider margin applied, and
slow setup at its driver keeps the stop (0.35 ns) or its old value. Otherwise
the buffer goes back in its place. Until the merged net is routed again it has
no extracted wire, so its hold reads early, which errs on the safe side. The
merged nets and the buffers that went back are placed and routed with the
downsized cells. After the stage's limit repair, ends under the hold margin (or
the macros' wider margin) are repaired again, aimed 0.03 ns past it, and the new
cells are placed and routed. The allowance is ``hold_recovery_allowance`` in
``flow/settings.tcl``. In the first trial of the release layout, the worst hold
moved by 0.006 ns at most between the removals and the routes that followed
them (0.080 to 0.074 ns in ``shift_fast``).

Both layouts
------------

Main's working tree, which became commit 60a9d80, built both layouts again with
``make final`` at 7 threads: the release build, and the reference build with
``SPARES=skip``. Everything up to the routed database equals 4d928d3's layouts.
The figures are from the stage reports (``reports/8_resize.rpt``), and the area
and wire length are summed from the final DEF as in R41:

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference, 4d928d3 (R33)
     - Reference, 60a9d80
     - Release, 4d928d3 (R42)
     - Release, 60a9d80
   * - hold buffers out / candidates / put back
     -
     - 465 / 532 / 67
     -
     - 543 / 650 / 107
   * - hold buffers after the stage (cells, um2)
     - 818, 6,740
     - 355, 3,338
     - 902, 7,831
     - 360, 3,866
   * - hold buffers put in after the limit repair
     -
     - 2 (fast hold 0.039 ns after that repair)
     -
     - 1 (a macro end under its margin)
   * - cell area (um2)
     - 868,753
     - 865,423
     - 881,695
     - 877,725
   * - routed wire length (um)
     - 3,578,192
     - 3,575,753
     - 3,677,662
     - 3,672,624
   * - slow setup, flow's extraction (ns)
     - +0.441
     - +0.437
     - +0.356
     - +0.359
   * - worst hold, flow's extraction (ns)
     - +0.100
     - +0.081
     - +0.103
     - +0.073
   * - leakage, slow corner (uW)
     - 59.30
     - 59.00
     - 60.00
     - 59.70

The stage took 3,424 um2 of hold buffers out of the reference and 3,979 um2 out
of the release layout. The bars follow the reference: cell area at most
865,423 + 11,316 = 876,739 um2, and routed wire length at most 3,683,025 um.
The release layout misses the area bar by 986 um2 (0.11%), against 1,626 um2
before. Its spare trees and far-sink buffers still take 631 um2, and the rest
comes from the domains' trees and the repairs that follow them (R41, R38). The
reference sign-off of this flow is R47, and the recorded run is R48.

A variant that was tried and not taken
--------------------------------------

A copy of the tree also set the hold repairs of the tree stage, the global
routes and the routed stage to aim at the margin alone, and kept the new
stage. Those repairs then put in far fewer hold buffers: 144, 6 and 22 in the
reference. Both layouts came out larger, though. The reference reached
866,768 um2. In the release layout, the downsizing stage reported 879,728 um2
and then stopped on its guard: its limit repair, run with the test-control
cases off, put 31 buffers on 29 nets of the ``HRESETn`` reset tree (the layout
tool's repair of nets ahead of set and reset pins against switching
neighbours). The recovery check of ``u_ahb.g_result[4].word_q[1]`` then fell to
-1.223 ns at the slow corner. This is the weakness of the limit repair that the
probe of R41 first showed. The release flow does not reach it, and it stays
listed in the README. The variant is not in the flow.
