R17: setup repair target and downsizing after routing
=====================================================

Release 1.0 repaired setup to a blanket margin of 1.6 ns and signed off at
+1.568 ns, far above the +0.30 ns guard of the chip's clock arrival. This run
measured how far the placement estimate misses the extracted slack, set the
repair target from that, added a downsizing stage after routing, and ran the
flow once on release 1.0's netlist with both. Synthesis ran again because the
RTL's digest had changed since the release database was built (sequencer
assertions only). It gave the release's 38,238 cells, and the flow at the old
margin repeated every release slack to the last digit at 6 threads.

Estimate against extraction
---------------------------

``make slack-drift`` takes the 100 worst functional endpoints at the slow
corner in the extracted timing of the routed layout (the same extraction as the
final report), and times the same endpoints on the earlier databases as the
flow times them there. Detailed placement has ideal clocks, the functional
constraints alone and the plain wire values. The tree and global-route stages
have propagated clocks, every scene, and estimates from the extraction rules.
The figure is stage slack minus extracted slack, so a positive value is slack
that the estimate promised and extraction took back. The 95th percentile is the
nearest rank.

On the release 1.0 layout (8_route and 9_final extract to the same SPEF, byte
for byte):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean (ns)
     - 95th percentile (ns)
     - Maximum (ns)
     - Minimum (ns)
   * - detailed placement (5_detail)
     - -0.515
     - -0.486
     - -0.116
     - -0.674
   * - after the tree (6_cts)
     - +0.002
     - +0.034
     - +0.275
     - -0.095
   * - global route (7_groute)
     - -0.005
     - +0.026
     - +0.224
     - -0.095

The five worst endpoints::

    endpoint                                           placed      tree    routes extracted
    u_sample_buffer.u_capbuf1.rdata_q[7]$_DFF_P_/D     +1.026    +1.535    +1.513    +1.528
    u_sample_buffer.u_capbuf1.rdata_q[11]$_DFF_P_/D    +1.036    +1.554    +1.549    +1.559
    u_sample_buffer.u_capbuf1.rdata_q[2]$_DFF_P_/D     +0.998    +1.572    +1.559    +1.575
    u_sample_buffer.u_capbuf1.rdata_q[8]$_DFF_P_/D     +1.024    +1.583    +1.568    +1.584
    u_sample_buffer.u_capbuf1.rdata_q[13]$_DFF_P_/D    +1.043    +1.551    +1.615    +1.621

Detailed placement reads 0.5 ns pessimistic, but that figure mostly measures
the repair after the tree, which resized the same paths before extraction. It
says nothing about the estimate. The repair that counts runs after the tree,
where the mean error is nil and 95 of 100 endpoints are within 0.034 ns. The
tail is three endpoints with long wires behind the macro walls: a result word
(``res_data[19]``, +0.275 ns) and two accumulator products (+0.162, +0.110).
The result word is the kind of path that bound release 1.0 at sign-off
(``vector_next`` to ``res_data[1]``).

Target
------

``setup_margin`` is now 0.575 ns, the maximum after the tree (0.275 ns) plus
the 0.30 ns guard. The maximum is taken, not the 95th percentile, because a
single endpoint under the guard fails it, and the endpoints that drift most are
the long crossings that have bound sign-off before. The margin also serves the
repairs on global routes and on extracted wires, which then aim at the same
figure. Repeated on this run's routed layout, the tree's error was +0.021 ns
mean, +0.233 ns at the 95th percentile and +0.274 ns at most, so the target
stands.

Downsizing after routing
------------------------

The new stage reads ``8_route.odb`` and writes ``8_resize.odb``, which fill
reads. On extracted wires, each cell with setup slack above 0.35 ns is tried
one drive smaller, most slack first, for up to three passes. The change stands
when the slack through the cell stays at 0.35 ns or more in every scene, hold
at its output and at its inputs' drivers stays at the 0.05 ns hold margin (or
its old value, if lower), and its load stays under the cell's capacitance limit
at 1.12 times the nominal capacitance. The 0.05 ns above the guard is the
allowance for the difference between the flow's extracted timing and the
sign-off timing, which read 0.04 ns apart on release 1.0. Clock buffers and
gates, hold buffers and drivers of macro pins keep their size.

The resized cells are placed again with every other cell locked, and every net
on them is routed again. After the ECO route the stage undoes resized cells on
the worst paths, cells behind a broken limit and cells whose new wires overload
them, and routes those again. Then it repairs what is still over a limit with
the test-control cases off, and fails on a setup slack under the guard, on any
miss of setup or hold, or on any pin over its slew, capacitance or fanout
limit, with the cases on and then off. ``make resize-fault`` sees that check
fail on the stage's layout with 111 macro input drivers made weakest (96 pins
over). The stage takes about 20 s.

From ``reports/8_resize.rpt``::

    cells resized 1127
    cells            before 46489 after 46493
    cell area um2    before 875268 after 872119
    leakage slow uW  before 58.70 after 58.20
    slow       setup 0.944 -> 0.365 ns, hold 0.261 -> 0.262 ns
    fast       setup 5.295 -> 5.057 ns, hold 0.076 -> 0.076 ns
    shift_slow setup 16.634 -> 16.426 ns, hold 0.261 -> 0.262 ns
    shift_fast setup 18.299 -> 18.216 ns, hold 0.076 -> 0.076 ns

Most moves were inverters, AOI gates, scan flops and buffers from drive 2 to 1.
Leakage is read at the slow corner from the flow's power report.

Three faults were found on the way and are mended in the stage:

- Downsizing cells whose siblings were later given their size back for a limit
  left the worst path at 0.268 ns. Resized cells on the worst paths are now
  undone until the stop holds again.
- The ECO route moved the worst slack by -0.08 to +0.2 ns. Cells on the worst
  paths of the new wires are undone and routed once more.
- The first sign-off of this layout failed ``electrical``: two repair buffers
  downsized to ``sg13g2_buf_1`` carried 307.8 and 306.1 fF against 300 fF at the
  slow corner, while the flow read 280 fF at the nominal rules. The load test
  at 1.12 times the nominal closed that. Four buffers of the constant
  test-control trees stand over their capacitance limit on ``8_route`` already
  (up to 0.35 pF against 0.30) and show only with the cases off. The stage
  repairs them, and the routed stage does not.

Sign-off
--------

``signoff run signoff/gorgona_ifd.toml -j 6 --only slack,electrical`` on the
final layout::

    PASS  electrical   19 of 19 items passed, 59 s
    PASS  slack        42 of 42 items passed, 59 s
    figures: period_ns=8.7 setup_slack_ns=0.53994 hold_slack_ns=0.082129

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R14)
     - R17
   * - setup, func, slow (ns)
     - +1.568
     - +0.540
   * - setup, func, typ / fast (ns)
     -
     - +3.560 / +5.288
   * - setup, shift, slow (ns)
     - +16.61
     - +24.53
   * - hold, func, slow / typ / fast (ns)
     -
     - +0.291 / +0.167 / +0.091
   * - hold, shift, slow / typ / fast (ns)
     -
     - +0.275 / +0.149 / +0.082
   * - hold, worst (ns)
     - +0.086
     - +0.082
   * - worst slew, slow (ns)
     -
     - 0.329 of 0.595 (``u_accmean`` ``A_DIN[1]``)
   * - worst capacitance, slow (fF)
     -
     - 44.8 of 64 (``u_cov_re1`` ``A_DOUT[22]``)
   * - flow's final slow setup / fast hold (ns)
     - +1.528 / +0.077
     - +0.365 / +0.076
   * - cells after layout
     - 47,358
     - 46,493
   * - cell area after layout (um2)
     - 882,568
     - 872,119
   * - power, workload at typical (mW)
     - 48.7
     - 48.4

The worst setup path at sign-off is now ``u_core.g_lane[0].u_lane.hold_q[2]``
to ``u_core.u_accumulator.multiplicand_im[26]``, a lane holding register into
the accumulator, and the result-word crossing no longer binds. Sign-off reads
0.175 ns more slack than the flow's final report, against 0.04 ns on release
1.0. Cells on the paths that the flow's own report makes worst (the lane
products) sit 0.05 ns above the stop there. The 1.0 figures that the table
leaves blank were not recorded per corner in R14.

Clock trees
-----------

``make clock-records`` reads the tree's DEF with placement estimates and the
final DEF with its SPEF, and passes: every gate hangs directly on its clock's
tree, drives its registers through its own subtree, and no clock reaches an
enable or data pin. ``make clock-records-fault`` sees the check fail on a copy
whose gate enable is taken from another gate's output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates
     - Registers (gated)
     - Levels
     - Insertion, 6_cts (ns)
     - Insertion, 9_final (ns)
   * - ``clk_core``
     - 8
     - 6,350 (3,236)
     - 7 to 11
     - 2.490 to 2.907, skew 0.417
     - 1.995 to 2.197, skew 0.202
   * - ``clk_sample``
     - 0
     - 136 (0)
     - 1 to 5
     - 1.106 to 1.121, skew 0.014
     - 0.920 to 0.925, skew 0.006
   * - ``HCLK``
     - 45
     - 1,551 (1,440)
     - 6 to 10
     - 1.616 to 1.937, skew 0.321
     - 1.409 to 1.651, skew 0.243

Each gate stands 3 to 8 levels below its port and 3 or 4 levels above its
registers. The tree is built before the repair, so it is release 1.0's tree.
The 9_final figures come from this run's layout, because the release database
was rebuilt in this run.

Not run
-------

Only the slack and electrical checks were run on this layout. The GDS,
DRC, LVS, antennas, routing, equivalence of the routed netlist, gate-level
simulation and the own scan and reset checks were not. The power check ran
alone afterwards (``--only power``) and passed with 48.4 mW, so the smaller
margin and the downsizing saved 0.3 mW of the 48.7. The flow's
stop of 0.35 ns rests on its own extracted timing with one nominal SPEF, and
the difference from sign-off was seen only on this one layout.

The target was raised to 0.86 ns after the same measurement on release 1.1's
first full layout found 0.559 ns on a result word (R19).
