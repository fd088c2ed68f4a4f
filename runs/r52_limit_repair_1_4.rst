R52: smaller spare trees, and the downsizing stage's limit repair by sizing
===========================================================================

Release 1.4's cell area missed its goal by 986 um2 in R48. The spare flops'
trees and far-sink buffers took 631 um2 of it, which the goal does not count as
spares. This run cut those trees further, found the downsizing stage's limit
repair breaking setup on the new layout, changed that repair, and built both
layouts again with the change.

Spare trees at a slew aim of their own
--------------------------------------

No data path reaches a spare flop, so its tree has only to meet the slew and
capacitance limits. In R48's layout the three spare trees were built at the
libraries' slew pace of about 0.1 ns from ``sg13g2_buf_1`` to ``_4``, with
clusters of the domains' size, and each spare flop over 200 um from its leaf got
an ``sg13g2_buf_2`` beside it: 48 buffers, 631 um2. The trial aimed the spare
trees at 0.6 ns at the spare flops' clock pins, a quarter of the libraries'
limit of 2.5 ns, with clusters up to 800 um across, buffers up to 2,000 um
apart, ``sg13g2_buf_1`` and ``_2`` only, and no far-sink buffer beside a spare
flop. These settings were picked from trial builds of the spare trees alone on
the spare stage's database, which are not kept. In the tree stage of the full
flow the trees took 14 ``sg13g2_buf_2`` cells, 127 um2 (12 on ``clk_core``, one
each on ``HCLK`` and ``clk_sample``), with at most 0.36 ns at a spare flop's
clock pin on the placement's estimate. The domains' trees were built as before,
since they come first.

The flow ran from the spare stage's database of commit c3b267d's build (R48's
layout) to the end, at 8 threads, on a copy of the working tree with only these
settings changed.

The limit repair breaks setup
-----------------------------

The downsizing stage stopped on its guard. After its resizing and rerouting,
slow setup stood at +0.385 ns. Its last step repairs the nets still over a
slew, capacitance or fanout limit, and until this run it called the layout
tool's design repair on the whole block with the test controls' cases off.
Thirteen pins were over a limit: three SRAM data inputs over their 0.60 ns slew
limit (0.94, 0.94 and 0.67 ns), and, with the cases off, ten pins over a slew or
capacitance limit on the constant test-control trees. It also buffered nets ahead of reset pins
against crosstalk, which no limit asks for. It resized 25 cells and put 25
buffers in, most of them in a chain on the ``HRESETn`` reset tree, and the
recovery path from ``HRESETn`` to ``u_ahb.g_result[40].word_q[1]`` fell to
-0.356 ns::

    slack rerouted again (setup/hold ns): slow 0.385/0.279, fast 5.033/0.076, shift_slow 14.397/0.207, shift_fast 17.398/0.061
    resize limits: 46 cells placed, 75 nets routed again
    slack limits repaired (setup/hold ns): slow -0.356/0.171, fast 4.946/0.046, shift_slow 14.494/0.207, shift_fast 17.430/0.061
    resize: slow setup slack -0.358 ns is under the guard of 0.30 ns

The stage was run once more on the same database with a copy of its script
that also wrote out the pins over a limit, the cells that the repair changed
and the worst path, and it gave the same figures; the lines above are that
run's. This is the weakness that R41's probe and R46's variant had shown, now in the
release flow itself. Every violation that the repair found is cured by a larger
driver on the violating net. From commit 018a48c the stage sizes those drivers
up, a drive a round, up to four rounds (``limit_sizing_rounds``), and calls the
design repair only for limits that sizing leaves. The guard and the final limit
check are unchanged. The lines are in ``runs/excerpts/r52_limit_repair.txt``.

Figures
-------

The stage was run again with the change on the trial's routed database, and on
the routed databases of R48's layout and of the reference (R47's, ``SPARES=skip``),
each built here from the flow of commit c3b267d. Cell area and wire length were
summed from the final DEF outside the flow, a count that gives the sign-off
command's figures to the unit (R41). Setup and hold are the flow's readings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (R47's)
     - R48's layout
     - Trial trees
   * - limit repair by sizing
     - 4 pins, 3 drivers
     - 10 pins, 4 drivers
     - 13 pins, 6 drivers
   * - spare clock cells
     -
     - 48, 631 um2
     - 14, 127 um2
   * - cell area (um2), before the change
     - 865,423
     - 877,725
     - (stage stopped)
   * - cell area (um2), with the change
     - 865,131
     - 877,224
     - 878,523
   * - routed wire length (um)
     - 3,574,630
     - 3,671,993
     - 3,701,502
   * - slow setup, flow (ns)
     - +0.437
     - +0.359
     - +0.376
   * - worst hold, flow (ns)
     - +0.081
     - +0.074
     - +0.061

Result
------

The limit repair by sizing is taken (commit 018a48c). It cures the same
violations with fewer changes, and took 292 um2 off the reference and 501 um2
off the release layout. The bars follow the new reference: cell area at most
865,131 + 11,316 = 876,447 um2 and wire length at most 3,681,868 um (commit
52102a5). The release layout misses the area goal by 777 um2 (0.09%) and meets
the wire-length goal.

The smaller spare trees are not taken. Their 504 um2 less came back as more
than 1,800 um2 in the repairs after the tree: the trial layout missed the area
bar by 2,076 um2 and the wire-length bar by 19,634 um. The spare trees are
built between the domains' trees and the repairs, and the repairs after a tree
move by up to about 3,000 um2 on small changes (R38), so a smaller tree there
does not carry through to the final area. The recorded and release runs of the
new flow are R54 and R56, its reference R53.
