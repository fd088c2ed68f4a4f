R16: power and area budget of release 1.0
==========================================

Release 1.0 draws 48.68 mW at the typical corner on the workload run, an
energy of 72,315 nJ over 1,485,413 ns. The figures below divide that power
among the units, the clock tree, the macros and the register groups of the
routed layout, give each register group its enable duty on the same run, and
count what each measure planned for release 1.1 can save. Cell area is counted
at every stage of the flow. Nothing in the design was changed.

Inputs
------

The power is the per-instance table of the sign-off run of the release layout
(R15, whose figures are those of R14), with the activity of its gate-level
simulation of the routed netlist. The layout is that of R14: the synthesized
netlist and the DEF of each stage. ``make duty``, ``make budget`` and
``make budget-faults`` generate everything below from copies of these in the
build folder, where a whole sign-off run leaves its power and activity. The
tables of power by unit, register families, area by stage, gating candidates
and repair cells are the files ``units.rst``, ``families.rst``, ``area.rst``
and ``savings.rst`` that ``make budget`` writes there. The rows of every power
table add up to the sign-off figures::

    power_budget: 48.683 mW in 35 rows, 9 logic cells unattributed, 801 logic cells reach more than one unit

Enable duty
-----------

A register group is the RTL register of a flop, its name without the bit index
and the synthesis suffix (``u_core.u_peak.last_value``). Entries of an array
and generate copies stay apart (``v0[3]``, ``g_lane[1]``), which gives 483
groups. ``make duty`` writes a probe module from the routed netlist and binds it
into the block, then runs the locked testbench's workload on the routed netlist
in the simulator. On each falling edge of a group's root clock the probe
compares the group's flop outputs with those of the previous edge, and counts
the cycles in which any bit changed. The run passed with the release's figures
and the clock counts of the sign-off simulation::

    FIGURE snapshot_cycles 39902
    FIGURE eigen_cycles 8383
    BENCH PASS
    DUTY_CYCLES HCLK 74270
    DUTY_CYCLES clk_core 170736
    DUTY_CYCLES clk_sample 118832

The duty is the share of its clock's cycles in which a group changed. For a
group that loads the same value again it undercounts the old enable. The
macro data-out registers are the clearest case: they change in 0.6% of core
cycles in the accumulator, while the macro is enabled in 1.35%.

The flop kind comes from the netlist. A clock pin traced back to a port through
a clock gate is behind an existing gate, a flop that synthesis built from an
enable register carries a hold multiplexer, and the rest are plain:

.. list-table::
   :header-rows: 1

   * - Kind in 1.0
     - Flops
   * - plain flop, loads every cycle
     - 2,162
   * - flop with hold multiplexer
     - 1,199
   * - behind an existing clock gate (53 gates)
     - 4,676

Power by unit
-------------

Registers, macros and clock cells go to rows by name and by the clock network.
A clock cell is placed by the sinks it drives: below a gate, on the trunk to
gated registers only, on the trunk to ungated registers only, or on a trunk
shared by both. Each logic cell, the repair buffers included, is given to the
unit that owns most of the sinks its output reaches first through logic (flop
data pins, macro inputs, gate enables and output ports). Cells that reach only
reset pins form the reset trees, and cells that reach only scan and test pins
the test controls. 801 logic cells reach more than one unit and go to the one
with most sinks. The 9 unattributed cells drive nothing and draw no power.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Flops
     - Registers (mW)
     - Logic (mW)
     - Clock (mW)
     - Macro (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
     - Mean duty
   * - u_core.g_lane
     - 17753
     - 1762
     - 12.205
     - 7.951
     - 0.000
     - 0.000
     - 13.090
     - 7.063
     - 3.29
     - 20.156
     - 0.775
   * - u_core.u_feed.u_vectors
     - 3340
     - 2432
     - 2.996
     - 0.028
     - 0.000
     - 0.000
     - 2.803
     - 0.219
     - 1.82
     - 3.024
     - 0.139
   * - u_core.u_feed
     - 801
     - 165
     - 0.953
     - 0.014
     - 0.000
     - 0.000
     - 0.891
     - 0.075
     - 0.19
     - 0.967
     - 0.411
   * - u_core.u_eigen
     - 1710
     - 272
     - 1.334
     - 0.030
     - 0.000
     - 0.000
     - 1.338
     - 0.026
     - 0.35
     - 1.364
     - 0.021
   * - u_core.u_cov_store
     - 3257
     - 433
     - 2.013
     - 0.078
     - 0.000
     - 0.000
     - 2.006
     - 0.085
     - 0.64
     - 2.091
     - 0.039
   * - u_core.u_accumulator
     - 3821
     - 343
     - 1.476
     - 0.147
     - 0.000
     - 0.000
     - 1.504
     - 0.118
     - 0.67
     - 1.623
     - 0.063
   * - u_core.u_peak
     - 2322
     - 745
     - 0.838
     - 0.014
     - 0.000
     - 0.000
     - 0.840
     - 0.012
     - 0.66
     - 0.853
     - 0.003
   * - u_core.u_sequencer
     - 1243
     - 124
     - 0.594
     - 0.045
     - 0.000
     - 0.000
     - 0.596
     - 0.043
     - 0.22
     - 0.639
     - 0.258
   * - u_ahb
     - 3772
     - 1505
     - 0.147
     - 0.011
     - 0.000
     - 0.000
     - 0.148
     - 0.009
     - 1.29
     - 0.158
     - 0.001
   * - u_capture
     - 1624
     - 130
     - 0.439
     - 0.009
     - 0.000
     - 0.000
     - 0.438
     - 0.010
     - 0.27
     - 0.448
     - 0.057
   * - u_report
     - 1607
     - 39
     - 0.084
     - 0.000
     - 0.000
     - 0.000
     - 0.084
     - 0.000
     - 0.22
     - 0.085
     - 0.001
   * - u_sample_buffer
     - 489
     - 64
     - 0.658
     - 0.032
     - 0.000
     - 0.000
     - 0.431
     - 0.259
     - 0.10
     - 0.690
     - 0.849
   * - reset trees
     - 1474
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.15
     - 0.000
     - 
   * - synchronizers
     - 74
     - 22
     - 0.081
     - 0.000
     - 0.000
     - 0.000
     - 0.081
     - 0.000
     - 0.02
     - 0.081
     - 0.000
   * - test controls
     - 2579
     - 
     - 0.000
     - 0.093
     - 0.000
     - 0.000
     - 0.025
     - 0.067
     - 0.24
     - 0.093
     - 
   * - top level
     - 11
     - 1
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.00
     - 0.002
     - 0.000
   * - clock gates
     - 53
     - 
     - 0.000
     - 0.000
     - 0.051
     - 0.000
     - 0.049
     - 0.001
     - 0.02
     - 0.051
     - 
   * - clock tree HCLK, below gates
     - 283
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.27
     - 0.000
     - 
   * - clock tree HCLK, shared trunk
     - 8
     - 
     - 0.000
     - 0.000
     - 0.091
     - 0.000
     - 0.049
     - 0.042
     - 0.01
     - 0.091
     - 
   * - clock tree HCLK, trunk to gated registers
     - 17
     - 
     - 0.000
     - 0.000
     - 0.108
     - 0.000
     - 0.087
     - 0.021
     - 0.02
     - 0.108
     - 
   * - clock tree HCLK, ungated registers
     - 59
     - 
     - 0.000
     - 0.000
     - 0.292
     - 0.000
     - 0.200
     - 0.092
     - 0.04
     - 0.292
     - 
   * - clock tree clk_core, below gates
     - 504
     - 
     - 0.000
     - 0.000
     - 0.574
     - 0.000
     - 0.156
     - 0.418
     - 0.21
     - 0.574
     - 
   * - clock tree clk_core, shared trunk
     - 14
     - 
     - 0.000
     - 0.000
     - 0.463
     - 0.000
     - 0.200
     - 0.263
     - 0.02
     - 0.463
     - 
   * - clock tree clk_core, trunk to gated registers
     - 7
     - 
     - 0.000
     - 0.000
     - 0.076
     - 0.000
     - 0.062
     - 0.013
     - 0.01
     - 0.076
     - 
   * - clock tree clk_core, ungated registers
     - 497
     - 
     - 0.000
     - 0.000
     - 5.482
     - 0.000
     - 2.162
     - 3.320
     - 0.17
     - 5.482
     - 
   * - clock tree clk_sample, ungated registers
     - 30
     - 
     - 0.000
     - 0.000
     - 0.354
     - 0.000
     - 0.225
     - 0.129
     - 0.03
     - 0.354
     - 
   * - macro u_core.u_accumulator.u_accmean.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.122
     - 0.122
     - 0.000
     - 0.20
     - 0.122
     - 
   * - macro u_core.u_accumulator.u_accsq.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.185
     - 0.185
     - 0.000
     - 0.20
     - 0.185
     - 
   * - macro u_core.u_cov_store.u_cov_im0.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.336
     - 0.335
     - 0.001
     - 0.20
     - 0.336
     - 
   * - macro u_core.u_cov_store.u_cov_im1.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.336
     - 0.335
     - 0.002
     - 0.20
     - 0.336
     - 
   * - macro u_core.u_cov_store.u_cov_re0.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.335
     - 0.334
     - 0.001
     - 0.20
     - 0.335
     - 
   * - macro u_core.u_cov_store.u_cov_re1.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.335
     - 0.334
     - 0.001
     - 0.20
     - 0.335
     - 
   * - macro u_sample_buffer.u_capbuf0.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 3.905
     - 3.894
     - 0.011
     - 0.32
     - 3.905
     - 
   * - macro u_sample_buffer.u_capbuf1.u_macro
     - 1
     - 
     - 0.000
     - 0.000
     - 0.000
     - 3.364
     - 3.353
     - 0.012
     - 0.32
     - 3.364
     - 
   * - unattributed
     - 9
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.00
     - 0.000
     - 
   * - Total
     - 47366
     - 8037
     - 23.822
     - 8.453
     - 7.490
     - 8.919
     - 36.357
     - 12.314
     - 12.74
     - 48.683
     - 

The lanes draw 20.2 mW, 41% of the block, and their operand, product and
accumulator registers change in 90% to 96% of core cycles. The ungated core clock tree draws 5.5 mW of the 7.5 mW of
clock power, and the two capture buffers 7.3 mW of the 8.9 mW of the macros.
Their read ports are enabled in 91.5% and 78.3% of core cycles, close to
the share in which the lanes hold valid data (92.4% for lane 0).

Register groups
---------------

``make budget`` writes every group to ``groups.tsv`` in the build folder. The
families of at least 32 flops, summed over the lane, entry or word index, are:

.. list-table::
   :header-rows: 1

   * - Register family
     - Clock
     - Groups
     - Flops
     - Kind
     - Mean duty
     - Flops (mW)
     - Logic (mW)
   * - ``u_core.u_feed.u_vectors.v0[*]``
     - clk_core
     - 32
     - 1024
     - gated
     - 0.166
     - 1.481
     - 0.013
   * - ``u_core.u_feed.u_vectors.v1[*]``
     - clk_core
     - 32
     - 1024
     - gated
     - 0.165
     - 1.465
     - 0.015
   * - ``u_core.g_lane[*].u_lane.k1``
     - clk_core
     - 3
     - 99
     - DFF
     - 0.963
     - 0.872
     - 0.158
   * - ``u_core.g_lane[*].u_lane.k3``
     - clk_core
     - 3
     - 99
     - DFF
     - 0.960
     - 0.857
     - 0.161
   * - ``u_core.g_lane[*].u_lane.k2``
     - clk_core
     - 3
     - 99
     - DFF
     - 0.963
     - 0.840
     - 0.150
   * - ``u_core.g_lane[*].u_lane.product_im``
     - clk_core
     - 3
     - 99
     - DFF
     - 0.955
     - 0.805
     - 0.288
   * - ``u_core.g_lane[*].u_lane.product_re``
     - clk_core
     - 3
     - 99
     - DFF
     - 0.963
     - 0.776
     - 0.310
   * - ``u_core.g_lane[*].u_lane.k3_low``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.960
     - 0.615
     - 0.921
   * - ``u_core.g_lane[*].u_lane.k3_high``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.905
     - 0.606
     - 0.648
   * - ``u_core.g_lane[*].u_lane.k1_high``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.947
     - 0.592
     - 0.648
   * - ``u_core.g_lane[*].u_lane.k1_low``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.960
     - 0.590
     - 0.981
   * - ``u_core.g_lane[*].u_lane.k2_high``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.947
     - 0.574
     - 0.681
   * - ``u_core.g_lane[*].u_lane.k2_low``
     - clk_core
     - 3
     - 75
     - DFF
     - 0.963
     - 0.570
     - 0.909
   * - ``u_core.g_lane[*].u_lane.acc_re_low``
     - clk_core
     - 3
     - 63
     - DFF
     - 0.899
     - 0.490
     - 0.235
   * - ``u_core.g_lane[*].u_lane.acc_im_low``
     - clk_core
     - 3
     - 63
     - DFF
     - 0.892
     - 0.488
     - 0.223
   * - ``u_core.u_feed.lag_chain[*]``
     - clk_core
     - 2
     - 64
     - DFF
     - 0.783
     - 0.443
     - 0.000
   * - ``u_core.g_lane[*].u_lane.b_minus_q``
     - clk_core
     - 3
     - 51
     - DFF
     - 0.955
     - 0.435
     - 0.272
   * - ``u_core.g_lane[*].u_lane.b_plus_q``
     - clk_core
     - 3
     - 51
     - DFF
     - 0.955
     - 0.430
     - 0.534
   * - ``u_core.g_lane[*].u_lane.a_sum``
     - clk_core
     - 3
     - 51
     - DFF
     - 0.961
     - 0.425
     - 0.391
   * - ``u_core.g_lane[*].u_lane.a_im``
     - clk_core
     - 3
     - 48
     - DFF
     - 0.959
     - 0.406
     - 0.054
   * - ``u_core.g_lane[*].u_lane.b_re_q``
     - clk_core
     - 3
     - 48
     - DFF
     - 0.955
     - 0.391
     - 0.002
   * - ``u_core.g_lane[*].u_lane.a_re``
     - clk_core
     - 3
     - 48
     - DFF
     - 0.962
     - 0.388
     - 0.072
   * - ``u_sample_buffer.u_capbuf0.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.915
     - 0.363
     - 0.000
   * - ``u_core.g_lane[*].u_lane.acc_im_high``
     - clk_core
     - 3
     - 60
     - DFF
     - 0.464
     - 0.331
     - 0.131
   * - ``u_core.g_lane[*].u_lane.acc_re_high``
     - clk_core
     - 3
     - 60
     - DFF
     - 0.443
     - 0.319
     - 0.121
   * - ``u_core.u_peak.last_value``
     - clk_core
     - 1
     - 64
     - DFFE
     - 0.002
     - 0.313
     - 0.001
   * - ``u_core.u_peak.candidate_value``
     - clk_core
     - 1
     - 64
     - DFFE
     - 0.001
     - 0.310
     - 0.013
   * - ``u_sample_buffer.u_capbuf1.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.783
     - 0.296
     - 0.010
   * - ``u_core.u_accumulator.u_accsq.rdata_q``
     - clk_core
     - 1
     - 64
     - DFF
     - 0.006
     - 0.285
     - 0.000
   * - ``u_core.u_accumulator.u_accmean.rdata_q``
     - clk_core
     - 1
     - 64
     - DFF
     - 0.006
     - 0.244
     - 0.001
   * - ``u_core.u_eigen.stored_im``
     - clk_core
     - 1
     - 38
     - DFFE
     - 0.003
     - 0.184
     - 0.000
   * - ``u_core.u_eigen.stored_re``
     - clk_core
     - 1
     - 38
     - DFFE
     - 0.003
     - 0.182
     - 0.000
   * - ``u_core.u_cov_store.mantissa_odd``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.048
     - 0.170
     - 0.015
   * - ``u_core.u_accumulator.product_high``
     - clk_core
     - 1
     - 33
     - DFFE
     - 0.199
     - 0.168
     - 0.034
   * - ``u_core.u_cov_store.mantissa_even``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.048
     - 0.166
     - 0.013
   * - ``u_core.u_cov_store.u_cov_im0.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.055
     - 0.163
     - 0.003
   * - ``u_core.u_eigen.vector_prev``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.047
     - 0.162
     - 0.001
   * - ``u_core.u_eigen.vector_bcast``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.047
     - 0.160
     - 0.020
   * - ``u_core.u_accumulator.multiplier_im``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.101
     - 0.159
     - 0.005
   * - ``u_core.u_sequencer.res_data``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.000
     - 0.158
     - 0.041
   * - ``u_core.u_eigen.solve_cycles``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.049
     - 0.156
     - 0.000
   * - ``u_core.u_cov_store.u_cov_im1.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.057
     - 0.154
     - 0.000
   * - ``u_core.g_lane[*].u_lane.hold_q``
     - clk_core
     - 3
     - 228
     - gated
     - 0.034
     - 0.153
     - 0.060
   * - ``u_core.u_cov_store.write_im``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.024
     - 0.152
     - 0.018
   * - ``u_core.u_sequencer.cycle_count``
     - clk_core
     - 1
     - 32
     - DFF
     - 1.000
     - 0.151
     - 0.004
   * - ``u_core.u_cov_store.u_cov_re0.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.057
     - 0.150
     - 0.001
   * - ``u_core.u_accumulator.product_low``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.256
     - 0.144
     - 0.044
   * - ``u_core.u_cov_store.u_cov_re1.rdata_q``
     - clk_core
     - 1
     - 32
     - DFF
     - 0.055
     - 0.143
     - 0.001
   * - ``u_core.u_cov_store.rmw_issue_stamp``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.024
     - 0.142
     - 0.002
   * - ``u_core.u_cov_store.rmw_write_stamp``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.024
     - 0.139
     - 0.001
   * - ``u_core.u_cov_store.write_re``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.024
     - 0.136
     - 0.011
   * - ``u_core.u_accumulator.multiplicand_re``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.014
     - 0.124
     - 0.021
   * - ``u_core.u_accumulator.multiplicand_im``
     - clk_core
     - 1
     - 32
     - DFFE
     - 0.014
     - 0.123
     - 0.022
   * - ``u_capture.write_data``
     - clk_sample
     - 1
     - 32
     - DFF
     - 0.017
     - 0.105
     - 0.003
   * - ``u_report.rpt_data``
     - HCLK
     - 1
     - 32
     - DFFE
     - 0.001
     - 0.069
     - 0.000
   * - ``u_core.u_feed.u_vectors.v1_tag[*]``
     - clk_core
     - 32
     - 192
     - gated
     - 0.001
     - 0.025
     - 0.000
   * - ``u_core.u_feed.u_vectors.v0_tag[*]``
     - clk_core
     - 32
     - 192
     - gated
     - 0.001
     - 0.025
     - 0.000
   * - ``u_core.u_peak.slot_value[*]``
     - clk_core
     - 8
     - 512
     - gated
     - 0.004
     - 0.014
     - 0.000
   * - ``u_core.u_peak.slot_lag[*]``
     - clk_core
     - 8
     - 64
     - gated
     - 0.004
     - 0.002
     - 0.000
   * - ``u_ahb.g_result[*].word_q``
     - HCLK
     - 45
     - 1440
     - gated
     - 0.000
     - 0.002
     - 0.000

The logic column is the logic attributed to the family's registers by the rule
above. V0 and V1 are already gated, but their entries change in 16.6% of core
cycles because they rotate, and they draw 2.9 mW.

Cell area by stage
------------------

Counts and areas are standard cells from each stage's DEF, with areas from the
LEF cell sizes, and fill and macros apart. Synthesis is the synthesized
netlist. There are no tap cells and no antenna diodes in any stage.

.. list-table:: Cells and area (um2) by stage
   :header-rows: 1

   * - Class
     - synthesis
     - floorplan
     - scan
     - placement
     - tree
     - global_route
     - routing
     - fill
   * - flops
     - 8,037 / 393,790
     - 8,037 / 393,790
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - scan flops
     - 0 / 0
     - 0 / 0
     - 8,037 / 510,449
     - 8,037 / 510,576
     - 8,037 / 510,668
     - 8,037 / 510,828
     - 8,037 / 510,828
     - 8,037 / 510,828
   * - clock gates
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
     - 53 / 1,635
   * - clock buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,419 / 26,294
     - 1,419 / 26,294
     - 1,419 / 26,294
     - 1,419 / 26,294
   * - buffers and inverters
     - 4,773 / 32,015
     - 4,773 / 32,015
     - 4,773 / 32,015
     - 9,206 / 60,621
     - 9,765 / 64,809
     - 10,010 / 67,390
     - 10,017 / 67,467
     - 10,017 / 67,467
   * - hold buffers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 9 / 118
     - 187 / 1,911
     - 336 / 3,066
     - 695 / 5,695
     - 695 / 5,695
   * - antenna diodes
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - logic
     - 25,375 / 256,271
     - 25,375 / 256,271
     - 25,375 / 256,271
     - 26,742 / 266,466
     - 27,137 / 270,351
     - 27,137 / 270,643
     - 27,137 / 270,649
     - 27,137 / 270,649
   * - standard cells
     - 38,238 / 683,711
     - 38,238 / 683,711
     - 38,238 / 800,370
     - 44,047 / 839,416
     - 46,598 / 875,668
     - 46,992 / 879,857
     - 47,358 / 882,568
     - 47,358 / 882,568
   * - fill
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 88,754 / 944,219
   * - tap
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - macros
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541
     - 8 / 806,541

The last figures are the sign-off command's, 47,358 cells and 882,568 um2. The
sign-off command sizes cells from the LEF. Liberty areas give 884,153 um2,
because the scan flop of drive 2 and ``a22oi_1`` have other areas there, and
the synthesis count of 683,512 um2 is in Liberty areas too. The 36,570 logic
cells after synthesis are the 38,238 less 1,666 buffers and 2 tie cells.
Scan insertion adds 116,659 um2 by swapping every flop. Placement repair adds
4,433 buffers and inverters and 1,367 restructured logic cells, the clock tree
1,419 clock buffers. Hold repair runs in three stages, at the clock tree, after
global routing and on the routed wires, and adds 178, 149 and 359 buffers.
Placement repair has no hold step, yet leaves 9 delay cells named as hold
buffers. Setup repair runs at placement and in the same three stages.

Savings of each measure
-----------------------

The estimates take their per-flop figures from the same tables: an idle flop
that is clocked every cycle draws 4.74 uW (mean of 516 flops with hold
multiplexers and a duty below 1%), an idle gated flop 0.07 uW (mean of 960),
the leaf buffers of the ungated core tree 1.29 uW per sink, and a clock gate
0.96 uW.

**A, clock gating.** Every group of eight flops or more with a hold multiplexer
and a duty below one half is listed. Its saving is the clock-pin power of its
flops, less that of a gated flop, plus the leaf clock power per sink, both
times the idle share, plus the power of the cell that drives each flop's data
pin (the multiplexer, counted whole), less one gate. Crossing sources, which
reach a flop of another clock, and port registers, which drive an output port
through buffers alone, stay ungated and are not summed.

.. list-table::
   :header-rows: 1

   * - Register group
     - Clock
     - Flops
     - Duty
     - Clock saving (mW)
     - Multiplexer (mW)
     - Saving (mW)
     - Rule
   * - ``u_core.u_peak.candidate_value``
     - clk_core
     - 64
     - 0.0010
     - 0.381
     - 0.000
     - 0.380
     - gate
   * - ``u_core.u_peak.last_value``
     - clk_core
     - 64
     - 0.0015
     - 0.381
     - 0.000
     - 0.380
     - gate
   * - ``u_core.u_eigen.stored_im``
     - clk_core
     - 38
     - 0.0030
     - 0.226
     - 0.000
     - 0.225
     - gate
   * - ``u_core.u_eigen.stored_re``
     - clk_core
     - 38
     - 0.0031
     - 0.226
     - 0.000
     - 0.225
     - gate
   * - ``u_core.u_sequencer.res_data``
     - clk_core
     - 32
     - 0.0003
     - 0.191
     - 0.000
     - 0.190
     - crossing source to HCLK
   * - ``u_core.u_cov_store.write_im``
     - clk_core
     - 32
     - 0.0240
     - 0.186
     - 0.000
     - 0.186
     - gate
   * - ``u_core.u_eigen.vector_bcast``
     - clk_core
     - 32
     - 0.0467
     - 0.182
     - 0.001
     - 0.182
     - gate
   * - ``u_core.u_cov_store.mantissa_even``
     - clk_core
     - 32
     - 0.0480
     - 0.182
     - 0.000
     - 0.181
     - gate
   * - ``u_core.u_cov_store.mantissa_odd``
     - clk_core
     - 32
     - 0.0480
     - 0.182
     - 0.000
     - 0.181
     - gate
   * - ``u_core.u_eigen.solve_cycles``
     - clk_core
     - 32
     - 0.0491
     - 0.181
     - 0.000
     - 0.181
     - gate
   * - ``u_core.u_eigen.vector_prev``
     - clk_core
     - 32
     - 0.0467
     - 0.182
     - 0.000
     - 0.181
     - gate
   * - ``u_core.u_cov_store.rmw_issue_stamp``
     - clk_core
     - 32
     - 0.0240
     - 0.176
     - 0.000
     - 0.176
     - gate
   * - ``u_core.u_cov_store.rmw_write_stamp``
     - clk_core
     - 32
     - 0.0240
     - 0.174
     - 0.000
     - 0.173
     - gate
   * - ``u_core.u_accumulator.multiplier_im``
     - clk_core
     - 32
     - 0.1006
     - 0.172
     - 0.000
     - 0.171
     - gate
   * - ``u_core.u_cov_store.write_re``
     - clk_core
     - 32
     - 0.0237
     - 0.171
     - 0.000
     - 0.171
     - gate
   * - ``u_core.u_accumulator.multiplicand_im``
     - clk_core
     - 32
     - 0.0141
     - 0.160
     - 0.000
     - 0.160
     - gate
   * - ``u_core.u_accumulator.multiplicand_re``
     - clk_core
     - 32
     - 0.0143
     - 0.161
     - 0.000
     - 0.160
     - gate
   * - ``u_core.u_accumulator.product_high``
     - clk_core
     - 33
     - 0.1990
     - 0.158
     - 0.001
     - 0.157
     - gate
   * - ``u_core.u_accumulator.product_low``
     - clk_core
     - 32
     - 0.2562
     - 0.136
     - 0.002
     - 0.137
     - gate
   * - ``u_core.u_cov_store.stage_addr``
     - clk_core
     - 27
     - 0.0450
     - 0.137
     - 0.000
     - 0.136
     - gate
   * - ``u_report.rpt_data``
     - HCLK
     - 32
     - 0.0006
     - 0.098
     - 0.000
     - 0.097
     - port register
   * - ``u_core.u_cov_store.magnitude_bits``
     - clk_core
     - 16
     - 0.0000
     - 0.094
     - 0.000
     - 0.093
     - gate
   * - ``u_core.u_cov_store.command_addr``
     - clk_core
     - 18
     - 0.0870
     - 0.088
     - 0.000
     - 0.087
     - gate
   * - ``u_core.u_sequencer.run_gain``
     - clk_core
     - 12
     - 0.0000
     - 0.072
     - 0.000
     - 0.071
     - crossing source to clk_sample
   * - ``u_capture.gain``
     - clk_sample
     - 12
     - 0.0000
     - 0.058
     - 0.000
     - 0.057
     - gate
   * - ``u_core.u_feed.cov_lagged_addr``
     - clk_core
     - 9
     - 0.0085
     - 0.053
     - 0.000
     - 0.052
     - gate
   * - ``u_core.u_feed.window_start``
     - clk_core
     - 10
     - 0.1320
     - 0.052
     - 0.000
     - 0.051
     - gate
   * - ``u_core.u_eigen.chip_changes``
     - clk_core
     - 8
     - 0.0000
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_eigen.chip_length``
     - clk_core
     - 8
     - 0.0000
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_feed.group_base``
     - clk_core
     - 9
     - 0.0020
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_peak.candidate_lag``
     - clk_core
     - 8
     - 0.0009
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_peak.lag``
     - clk_core
     - 8
     - 0.0015
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_peak.period``
     - clk_core
     - 8
     - 0.0000
     - 0.048
     - 0.000
     - 0.047
     - gate
   * - ``u_core.u_accumulator.job_base``
     - clk_core
     - 9
     - 0.0020
     - 0.046
     - 0.000
     - 0.046
     - gate
   * - ``u_core.u_feed.cov_sample_addr``
     - clk_core
     - 9
     - 0.1402
     - 0.046
     - 0.000
     - 0.046
     - gate
   * - ``u_core.u_sequencer.snapshot``
     - clk_core
     - 8
     - 0.0000
     - 0.047
     - 0.000
     - 0.046
     - gate
   * - ``u_core.u_accumulator.group_base``
     - clk_core
     - 9
     - 0.0020
     - 0.046
     - 0.000
     - 0.045
     - gate
   * - ``u_capture.next_index``
     - clk_sample
     - 9
     - 0.0172
     - 0.043
     - 0.000
     - 0.042
     - gate
   * - ``u_core.u_accumulator.command_addr``
     - clk_core
     - 8
     - 0.0075
     - 0.040
     - 0.000
     - 0.039
     - gate
   * - ``u_core.u_accumulator.lag``
     - clk_core
     - 8
     - 0.0075
     - 0.040
     - 0.000
     - 0.039
     - gate
   * - ``u_ahb.gain``
     - HCLK
     - 12
     - 0.0000
     - 0.037
     - 0.000
     - 0.036
     - gate
   * - ``u_ahb.hold_gain``
     - HCLK
     - 12
     - 0.0000
     - 0.037
     - 0.000
     - 0.036
     - crossing source to clk_core

The 38 groups that may be gated save about 4.70 mW. The multiplexers draw
almost nothing, since their inputs are quiet while they hold. Among the plain
flops, the capture write side (74 flops, 1.7% of sample cycles) and the lane
accumulators' high halves (120 flops, 41% to 48%) also change in under half
of their cycles, but the first are port registers and the second load by need.

**B, data and macro activity.**

.. list-table::
   :header-rows: 1

   * - Measure
     - Measured share
     - Saving (mW)
   * - lane operand holds, lanes 0, 1, 2
     - valid 92.4%, 86.8%, 90.5%
     - 1.30 at most
   * - accumulator data-out registers gated by the read strobe
     - enabled 1.35%
     - 0.68
   * - covariance data-out registers gated by the read strobe
     - enabled 7.2%
     - 0.70
   * - capture data-out registers gated by the read strobe
     - enabled 91.5%, 78.3%
     - 0.06
   * - macro enables
     - equal to the access share
     - none
   * - macro address and data holds
     - as above
     - 0.01

A lane's hold saving is its data power (all its power but the clock pins) times
the share of cycles in which its valid flag is low. That assumes every toggle
in those cycles is avoidable, so it is an upper bound, and lane 0 must still
load in the chip-rate pass. The data-out registers are counted like a gated
group, with the share of cycles in which the macro is enabled as their duty.
The macros already raise their enable only in cycles that read or write, so
enables alone save nothing. The address and data pins are driven by nets that
draw 0.01 mW in all, so holds there are worth little.

**C, structural.** Addressed V0 and V1 entries, each behind its own gate, would
write one entry where all 32 now shift. The vectors draw 3.46 mW with their
share of the gated clock tree, and 31/32 of that is 3.35 mW. A read
multiplexer of 1,984 two-input cells, with half its nodes toggling at each move
of the read address at the 17.3 fJ a toggle of the layout's own multiplexers,
costs about 0.27 mW and 64 gates 0.06 mW, which leaves about 3.0 mW.
The multiplexer and gates add about 38,000 um2, before the rotation logic that
goes is counted, against 882,568 um2 at 1.0.

A capture read feeds every lane at once, so a read can stop only when all lanes
are masked, and those cycles are already skipped. Each point of enabled read
cycles is worth 0.043 mW per capture buffer. At three lanes one lane slot in 33
is masked in the covariance phase (column 32), so covariance reads for unmasked
lanes alone would save at most 1/33 of the 1.34 mW of the covariance macros,
about 0.04 mW.

**D, repair target.** The cells that repair added, named by the repair step
that made them, in the final layout:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Power (mW)
   * - cells sized up from synthesis
     - 628
     - 6,824
     - 0.495
   * - hold buffers
     - 695
     - 5,695
     - 0.048
   * - setup repair buffers and remapped logic
     - 7772
     - 56,889
     - 1.561
   * - slew, capacitance, fanout and port buffers
     - 502
     - 4,385
     - 0.304
   * - increment of the sized-up cells, by area ratio
     - 
     - 
     - 0.143

A lower setup target removes part of the setup repair buffers and of the
increment of the sized-up cells, at most 1.70 mW and 56,889 um2. The stages do
not show which of them the last 0.3 ns of the 1.6 ns target needed, so the
real figure needs a layout with the new target.

**Against 42 mW.** A and B together save about 7.4 mW and bring the block to
about 41.2 mW (61,300 nJ on the same run), within the 42.0 mW bar by 0.8 mW. Of
that, 1.3 mW are the lane holds' upper bound. Without them the block stays at
about 42.5 mW, so the bar rests on the lane holds, and 40 mW is out of reach
with A and B alone. Addressed V0 and V1 would bring about 38.2 mW, if their
area fits below 1.0's cell area. The repair target is the one measure that also
returns area.

Commands
--------

::

    make duty
    make budget
    make budget-faults

``make budget-faults`` sees the generators' own checks fail once: a simulation
log without one group's count, and power rows checked against a total of
48.6 mW instead of 48.68.

What was measured and what was estimated
----------------------------------------

Measured: the power by unit, clock position, macro and register group, which is
the sign-off command's per-instance power regrouped. The duties are from the
probe run, the enable shares of the macros and lanes from the sign-off
activity, and the cells and areas by stage from the DEFs.

Estimated: every saving. The estimates scale table figures by idle shares
and assume that nothing else changes: the clock tree is not rebuilt, logic is
not resynthesized, and neither the layout nor its repair moves. The lane holds
are an upper bound. The V0 and V1 read multiplexer and its area follow a rule,
not a synthesis. The repair saving is an upper bound until a layout is made
with the new target.

Unchecked: the probe run and the sign-off simulation were not compared net by
net, only by their clock counts and figures. The choice of unit for the 801
logic cells that reach several units follows the majority rule alone. The
crossing and port flags come from connectivity, so a register that the plan
counts as a port register but that reaches its port through logic (``u_ahb.gain``
through the read data) is not flagged.
