R12: sign-off at three lanes
============================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the three-lane block from
synthesis to GDS and the hand-off views in a clean checkout of commit e63e9b3,
with an empty build folder, ran every check of the sign-off command, then the
own checks on the final netlist and layout. The run took 15.6 minutes on 8
threads. The verdict was SIGNOFF PASS with 30 checks passed, and every own
check passed (excerpt in ``excerpts/r12_signoff.txt``)::

    PASS  slack        42 of 42 items passed, 222 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gorgona_ifd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SCAN PASS
    RESET PASS
    layout_figures: pass, figures in build/checks/figures.txt
    check_withdrawn: pass, 3 inputs name no withdrawn shape

The run wrote ``runs/signoff.csv``. The layout is the one of R11, since the
flow repeats exactly at a fixed thread count. The hand-off views were built and
checked in the same run (``check_views: pass``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R7, four lanes
     - R12, three lanes
   * - setup slack, worst mode and corner (ns)
     - +1.394
     - +1.568
   * - hold slack, worst mode and corner (ns)
     - +0.078
     - +0.086
   * - clock skew at port registers (ns)
     - 0.279
     - 0.253
   * - power, workload at typical (mW)
     - 57.0
     - 48.7
   * - static IR drop (%)
     - 0.085
     - 0.083
   * - snapshot period times lanes (cycles, goal 147,456)
     - 120,068
     - 119,706
   * - coverage, lines / branches (%)
     - 98.8 / 98.0
     - 99.2 / 98.6
   * - mutants caught, all modules / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Worst setup path
----------------

In func at the slow corner the worst path runs from the sequencer's
``vector_next`` register to the result word register ``res_data[1]``, with
+1.568 ns of slack::

    vector_next$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)                          2.162
    vector_next$_DFF_PP0_/Q      268.3 fF  slew 0.709  0.839  3.000
    _33755_/Y (sg13g2_nand2_2)   102.1 fF  slew 0.523  0.532  4.735
    rebuffer6464/X (sg13g2_buf_2) 220.9 fF slew 0.581  0.671  5.407
    remap12284/Y (sg13g2_nor2b_2) 233.7 fF slew 1.508  1.537  6.944
    _34055_/Y (sg13g2_a221oi_1)    22.6 fF slew 0.475  0.711  7.655
    res_data[1]$_DFFE_PP0P_/D                slew 0.851         8.466
    library setup time                                  -0.530
    slack (MET)                                          1.568

Four long nets take 3.6 of the 6.3 ns from clock to data. The path crosses
the macro wall twice: the select leaves the sequencer in band B (at x 1,014 um,
y 178 um), reaches a gate of the eigenvector word select in band A (1,208 um,
835 um) and returns to ``res_data[1]`` in band B (1,162 um, 272 um). The
``nor2b_2`` in band A drives the 234 fF of the way back alone, costs 1.5 ns and
leaves a slew of 0.85 ns at the register, which also raises its setup time to
0.53 ns. The next step for more margin is a tighter slew target for repair
after the clock tree (a maximum transition of about 0.5 ns), so that the nets
across the wall are buffered rather than driven by one gate, and then a
placement region that keeps the word select gates next to the wall.

Worst hold path
---------------

In shift at the fast corner the worst hold path runs from ``scan_in[1]`` to
the first register of chain 1, ``u_core.u_sequencer.snapshot[5]``, with
+0.086 ns::

    scan_in[1] (in), input delay 0 at the mean register arrival  0.864
    input10679/X (sg13g2_dlygate4sd1_1)               0.097      0.961
    snapshot[5]$_DFFE_PP0P_/CLK                                  0.917
    clock uncertainty                                 0.050      0.967
    library hold time                                -0.092      0.875
    slack (MET)                                                  0.086

The input's hold budget counts from the mean arrival of ``clk_core``, while
this register is clocked 54 ps later, and the 50 ps of uncertainty come on top.
One delay cell on the port covers it. In func the worst hold slack is +0.091 ns
at the fast corner. More margin would come from a hold target of 0.1 ns for
the scan inputs in the repair after the tree, at the cost of a second delay
cell on each of the eight ports.

Not run
-------

The kit's extra DRC rules are left out above 10,000 cells, as at a release, and
the density rules were not run. The IR-drop figure rests on the chip feeding
the block where its TopMetal2 straps, every 120 um for each rail, cross the
block's TopMetal1 straps (300 VDD and 312 VSS points). The four mutant
survivors of this run are listed in the record of R9.
