Runs
====

One row for each run that reached a stage. Up to R3, timing is at the slow
corner (1.08 V, 125 C) in func with derates and uncertainty, from the flow's own
reports. From R4 on it is the sign-off command's, with extracted parasitics,
worst over both modes and the three corners. Overflow counts global-route edges
over the tracks that are free. Before the clock tree the clocks are ideal, so hold is shown only as a
sign of what the tree and repair must fix. Area is standard-cell area over the
core, macros aside: the synthesized netlist's, and once placed the movable
area after scan and repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - R1
     - 80a9efd
     - synthesis at 3, 4, 5 lanes
     - 
     - 
     - 
     - 
     - 
     - 38,024 / 43,534 / 50,014
     - 682,347 / 761,132 / 868,569
     - `lanes <r01_lanes.rst>`_
   * - R2
     - c0cd6f6
     - detailed placement
     - -0.539
     - -1.078
     - -0.491
     - 
     - 
     - 43,831
     - 744,589 synthesized
     - `first placement <r02_first_placement.rst>`_
   * - R3
     - 0faf37c
     - detailed placement
     - +1.130
     - 0.000
     - -0.571
     - 
     - 
     - 43,534
     - 761,132 synthesized, 928,082 placed
     - `reset crossing and scan ports <r03_reset_and_scan.rst>`_
   * - R4
     - 2d202bc (before its floorplan change)
     - GDS, full sign-off
     - +1.115
     - 0.000
     - +0.089
     - 0
     - 426
     - 51,933 placed
     - 974,411
     - `first sign-off <r04_first_signoff.rst>`_
   * - R5
     - b5c2cfc
     - GDS, decks
     - 
     - 
     - 
     - 0
     - 0
     - 53,666 placed
     - 979,112
     - `macro spacing <r05_macro_spacing.rst>`_
   * - R6
     - 3fd9e1d
     - GDS, full sign-off
     - +1.394
     - 0.000
     - +0.078
     - 0
     - 0
     - 52,691 placed
     - 974,191
     - `full sign-off <r06_full_signoff.rst>`_
   * - R7
     - 2e244ab
     - GDS, full sign-off, PASS
     - +1.394
     - 0.000
     - +0.078
     - 0
     - 0
     - 52,691 placed
     - 974,191
     - `sign-off <r07_signoff_pass.rst>`_
   * - R8
     - e8239cd
     - GDS, extra DRC rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra rules <r08_extra_drc.rst>`_
   * - R9
     - see record
     - testbench at three lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `three-lane testbench <r09_bench_three_lanes.rst>`_
   * - R10
     - 96c441e
     - GDS, sign-off timing, three lanes
     - +0.972
     - 0.000
     - +0.084
     - 0
     - 
     - 38,238 synthesized
     - 
     - `three lanes <r10_three_lanes.rst>`_
   * - R11
     - 95a65c1
     - GDS, sign-off layout checks
     - +1.568
     - 0.000
     - +0.086
     - 0
     - 0
     - 47,358 placed
     - 882,568
     - `three lanes <r10_three_lanes.rst>`_
   * - R12
     - e63e9b3
     - GDS, full sign-off, PASS
     - +1.568
     - 0.000
     - +0.086
     - 0
     - 0
     - 47,358 placed
     - 882,568
     - `sign-off at three lanes <r12_signoff_three_lanes.rst>`_
   * - R13
     - e63e9b3
     - GDS, extra DRC rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra rules at three lanes <r13_extra_drc.rst>`_
   * - R14
     - 503945a
     - GDS, release run, PASS
     - +1.568
     - 0.000
     - +0.086
     - 0
     - 0
     - 47,358 placed
     - 882,568
     - `release <r14_release.rst>`_
   * - R15
     - 610525e
     - GDS, recorded sign-off, PASS
     - +1.568
     - 0.000
     - +0.086
     - 0
     - 0
     - 47,358 placed
     - 882,568
     - `restart test and bench time <r15_restart_and_bench.rst>`_
   * - R17
     - 1e4e094
     - GDS, release 1.0 netlist, new repair target and downsizing
     - +0.540
     - 0.000
     - +0.082
     - 0
     - 
     - 46,493 placed
     - 872,119
     - `setup repair target <r17_repair_target.rst>`_
   * - R19 L1
     - 6ca972c
     - routed, step A and store holds
     - +0.622
     - 0.000
     - +0.094
     - 
     - 
     - 36,669 synthesized
     - 670,811
     - `release 1.1 layouts <r19_layouts_1_1.rst>`_
   * - R19 L2
     - 7e83faa
     - routed, all of release 1.1, checks to the mutant draw PASS
     - +0.641
     - 0.000
     - +0.068
     - 0
     - 0
     - 45,671 placed
     - 867,909
     - `release 1.1 layouts <r19_layouts_1_1.rst>`_
   * - R19 L3
     - 5b886c9
     - routed, repair target 0.86 ns
     - +0.794
     - 0.000
     - +0.070
     - 
     - 
     - 45,933 placed
     - 870,086
     - `release 1.1 layouts <r19_layouts_1_1.rst>`_
   * - R20
     - 5b886c9
     - GDS, recorded sign-off, PASS
     - +0.794
     - 0.000
     - +0.070
     - 0
     - 0
     - 45,933 placed
     - 870,086
     - `recorded sign-off of release 1.1 <r20_signoff_1_1.rst>`_
   * - R21
     - 543f8dc
     - GDS, release run 1.1, PASS
     - +0.794
     - 0.000
     - +0.070
     - 0
     - 0
     - 45,933 placed
     - 870,086
     - `release 1.1 <r21_release_1_1.rst>`_
   * - R22
     - dedc065
     - release 1.2 ECO on release 1.1's layout, 21 checks without the testbench, PASS
     - +0.796
     - 0.000
     - +0.069
     - 0
     - 0
     - 45,955 placed (22 added)
     - 870,469
     - `ECO of release 1.2 <r22_eco_layout.rst>`_
   * - R23
     - b45d19e
     - GDS of both releases, recorded sign-off, PASS and PASS
     - +0.794 / +0.796
     - 0.000
     - +0.070 / +0.069
     - 0
     - 0
     - 45,933 / 45,955 placed
     - 870,086 / 870,469
     - `recorded sign-off of releases 1.1 and 1.2 <r23_signoff_1_2.rst>`_
   * - R25
     - 436acd8
     - release 1.2 testbench, bench and mutant runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `testbench of release 1.2 <r25_eco_bench.rst>`_
   * - R24
     - 0f6e5c7
     - GDS, release run 1.2, PASS
     - +0.796
     - 0.000
     - +0.069
     - 0
     - 0
     - 45,955 placed (22 added)
     - 870,469
     - `release 1.2 <r24_release_1_2.rst>`_
   * - R26
     - a6f97e1
     - GDS of release 1.2's RTL without spares, release 1.3's reference, 30 checks pass, record fails
     - +0.396
     - 0.000
     - +0.061
     - 0
     - 0
     - 44,695 placed
     - 864,331
     - `reference of release 1.3 <r26_reference_1_2.rst>`_
   * - R27
     - cd96f50
     - detailed placement with 49 spare clusters, early run and equivalence, rtl and structure checks
     - 
     - 
     - 
     - 
     - 
     - 1,029 spares
     - 11,202 spares
     - `first placement with spares <r27_spares_placed.rst>`_
   * - R28
     - 8087131 to cd96f50
     - GDS, release 1.3 layout runs: pins, spare grid, macro clock slew, spare reach, scan enable walk
     - +0.718 / +0.647
     - 0.000
     - +0.071 / +0.077
     - 0
     - 0
     - 46,621 placed (1,029 spares)
     - 878,825 / 883,157
     - `layout runs of release 1.3 <r28_layout_1_3.rst>`_
   * - R29
     - 0f6e5c7, 1a971be
     - the kit's extra DRC rules on the GDS of releases 1.2 and 1.3
     - 
     - 
     - 
     - 
     - 0 / 0
     - 
     - 
     - `extra DRC rules <r29_extra_drc.rst>`_
   * - R30
     - 44794ff
     - release 1.3 testbench, bench, coverage and mutant runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `testbench of release 1.3 <r30_bench_1_3.rst>`_
   * - R31
     - 1a971be
     - GDS, recorded sign-off of release 1.3, OPEN (pending items only)
     - +0.647
     - 0.000
     - +0.077
     - 0
     - 0
     - 46,621 placed (1,029 spares)
     - 883,157
     - `recorded sign-off of release 1.3 <r31_signoff_1_3.rst>`_
   * - R32
     - 78fc647
     - GDS, release run 1.3, FAIL on the pending items alone, record 20 of 20
     - +0.647
     - 0.000
     - +0.077
     - 0
     - 0
     - 46,621 placed (1,029 spares)
     - 883,157
     - `release 1.3 <r32_release_1_3.rst>`_
   * - R33
     - 5ee97c8
     - GDS of release 1.3's RTL with the spare stage skipped, release 1.4's reference, 28 checks pass
     - +0.690
     - 0.000
     - +0.088
     - 0
     - 0
     - 45,223 placed
     - 868,753
     - `reference of release 1.4 <r33_reference_1_4.rst>`_
   * - R34
     - 4f6d223, fb1c42d
     - release 1.4's layout runs: spare clocking, gates, trees; two final layouts against R33
     - +0.698
     - 0.000
     - +0.093
     - 0
     - 0
     - 46,313 placed (1,035 spares)
     - 883,079
     - `layouts of release 1.4 <r34_layouts_1_4.rst>`_
   * - R35
     - d00577d
     - GDS, recorded sign-off of release 1.4, OPEN (cell-area goal only)
     - +0.698
     - 0.000
     - +0.093
     - 0
     - 0
     - 46,313 placed (1,035 spares)
     - 883,079
     - `recorded sign-off of release 1.4 <r35_signoff_1_4.rst>`_
   * - R36
     - d00577d to 36a8940
     - CI timing on clean clones (1,137 s as committed); release run of release 1.4 stopped at 51 minutes, 27 checks passed, no verdict
     - +0.698
     - 0.000
     - +0.093
     - 0
     - 0
     - 46,313 placed (1,035 spares)
     - 883,079
     - `CI and release 1.4 <r36_release_1_4.rst>`_
   * - R37
     - fb1c42d
     - the kit's extra DRC rules on the GDS of release 1.4
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra DRC rules of release 1.4 <r37_extra_drc_1_4.rst>`_
   * - R38
     - 7d209a2
     - trials from R35's spare stage: every spare taken out again (gives R33 exactly), only the spare gates kept (2,997 um2 over R33 besides them)
     - +0.676
     - 0.000
     - +0.097
     - 
     - 
     - 
     - 871,865 (gates kept)
     - `layout movement on a small change <r38_perturbation_1_4.rst>`_
   * - R39
     - 0fb02a0
     - release run of release 1.4 from a clean checkout: SIGNOFF FAIL, 30 checks passed, the pending cell-area goal the one failed item
     - +0.698
     - 0.000
     - +0.093
     - 0
     - 0
     - 46,313 placed (1,035 spares)
     - 883,079
     - `release run of release 1.4 <r39_release_1_4.rst>`_
   * - R40
     - a4ac9ca, 2767794
     - CI on clean clones: 1,171 s with the serial stages at lower priority, 968 s with the mutant proofs' second engine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI after the mutant proofs' second engine <r40_ci_1_4.rst>`_
   * - R41
     - ac39427
     - spare trees from small buffers, full flow with and without the spare stage, and the tree probe
     - +0.641
     - 0.000
     - +0.107
     - 
     - 
     - 
     - 881,695 (reference 868,753)
     - `spare trees sized to their load <r41_spare_trees_1_4.rst>`_
   * - R42
     - ac39427
     - recorded sign-off of release 1.4 with the spare trees of R41, clean checkout: SIGNOFF OPEN, 29 checks passed, the pending cell-area goal the one open item
     - +0.641
     - 0.000
     - +0.107
     - 0
     - 0
     - 46,316 placed (1,035 spares)
     - 881,695
     - `recorded sign-off of release 1.4 <r42_signoff_1_4.rst>`_
   * - R43
     - ac39427
     - the kit's extra DRC rules on the GDS of R42's layout: passed, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra DRC rules on release 1.4 <r43_extra_drc_1_4.rst>`_
   * - R44
     - 85f0cf7
     - release run of release 1.4 from a clean checkout: SIGNOFF FAIL, 30 checks passed, the pending cell-area goal the one failed item
     - +0.641
     - 0.000
     - +0.107
     - 0
     - 0
     - 46,316 placed (1,035 spares)
     - 881,695
     - `release run of release 1.4 <r44_release_1_4.rst>`_
   * - R45
     - ce93274
     - CI on a clean clone with an empty HOME: 930 s, 4 of 4 stages passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI on release 1.4's final commits <r45_ci_1_4.rst>`_
   * - R46
     - 60a9d80
     - hold buffers with hold slack to spare taken out after routing: hold probe on 4d928d3's routed layouts, both layouts rebuilt (flow's own figures)
     - 
     - 
     - 
     - 
     - 
     - 45,776 placed (1,035 spares)
     - 877,725 (reference 865,423)
     - `hold buffers taken out after routing <r46_hold_buffers_1_4.rst>`_
   * - R47
     - 60a9d80
     - reference layout with hold buffers taken out after routing, spare stage skipped, clean checkout: 29 checks passed; goals and record failed on release 1.4's rows
     - +0.632
     - 0.000
     - +0.045
     - 0
     - 0
     - 44,762 placed
     - 865,423
     - `reference of release 1.4 after R46 <r47_reference_1_4.rst>`_
   * - R48
     - 60a9d80
     - recorded sign-off of release 1.4 with hold buffers taken out after routing, clean checkout: SIGNOFF OPEN, 29 checks passed, the pending cell-area goal the one open item
     - +0.642
     - 0.000
     - +0.065
     - 0
     - 0
     - 45,776 placed (1,035 spares)
     - 877,725
     - `recorded sign-off of release 1.4 after R46 <r48_signoff_1_4.rst>`_
   * - R49
     - 60a9d80
     - the kit's extra DRC rules on the GDS of R48's layout: passed, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra DRC rules on release 1.4 after R46 <r49_extra_drc_1_4.rst>`_
   * - R50
     - 79571e2
     - release run of release 1.4 from a clean checkout: SIGNOFF FAIL, 30 checks passed, the pending cell-area goal the one failed item
     - +0.642
     - 0.000
     - +0.065
     - 0
     - 0
     - 45,776 placed (1,035 spares)
     - 877,725
     - `release run of release 1.4 after R46 <r50_release_1_4.rst>`_
   * - R51
     - 79571e2
     - CI on a clean clone with an empty HOME: 523 s, 4 of 4 stages passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI on release 1.4 after R46 <r51_ci_1_4.rst>`_
   * - R52
     - c3b267d, 018a48c
     - spare trees at a slew aim of 0.6 ns (not taken: area and wire length over their bars), the downsizing stage's limit repair by sizing, and both layouts again
     - +0.359 (flow)
     - 
     - +0.074 (flow)
     - 
     - 
     - 45,753 placed (1,035 spares)
     - 877,224 (reference 865,131)
     - `smaller spare trees, and the limit repair by sizing <r52_limit_repair_1_4.rst>`_
   * - R53
     - 52102a5
     - reference of release 1.4 after R52 (spare stage skipped), clean checkout: 29 checks passed; goals and record failed as expected
     - +0.685
     - 0.000
     - +0.045
     - 0
     - 0
     - 44,747 placed
     - 865,131
     - `reference of release 1.4 after R52 <r53_reference_1_4.rst>`_
   * - R54
     - 52102a5
     - recorded sign-off of release 1.4 with the limit repair by sizing, clean checkout: SIGNOFF OPEN, 29 checks passed, the pending cell-area goal the one open item
     - +0.642
     - 0.000
     - +0.064
     - 0
     - 0
     - 45,753 placed (1,035 spares)
     - 877,224
     - `recorded sign-off of release 1.4 after R52 <r54_signoff_1_4.rst>`_
   * - R55
     - 018a48c
     - the kit's extra DRC rules on the GDS of R54's layout: passed, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra DRC rules on release 1.4 after R52 <r55_extra_drc_1_4.rst>`_
   * - R56
     - 15eab2b
     - release run of release 1.4 from a clean checkout: SIGNOFF FAIL, 30 checks passed, the pending cell-area goal the one failed item
     - +0.642
     - 0.000
     - +0.064
     - 0
     - 0
     - 45,753 placed (1,035 spares)
     - 877,224
     - `release run of release 1.4 after R52 <r56_release_1_4.rst>`_
   * - R57
     - 15eab2b
     - CI on a clean clone with an empty HOME: 992 s, 4 of 4 stages passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI on release 1.4 after R52 <r57_ci_1_4.rst>`_
   * - R58
     - 3caef31 with the fixed RTL
     - the ``smp_ready`` fix through the whole flow, with and without spares: 24,095 um2 above its own reference, not taken
     - 
     - 
     - 
     - 
     - 
     - 47,253 placed (reference 45,311)
     - 892,541 (reference 868,446)
     - `the smp_ready fix through the whole flow <r58_new_layout_1_4.rst>`_
   * - R59
     - 752d9a1
     - recorded sign-off of the ``smp_ready`` fix in metal: SIGNOFF FAIL on one pin over the fanout limit (the taken flop's reset), goals open on the pending cell area; the extra DRC rules clean on its GDS
     - +0.642
     - 0.000
     - +0.064
     - 0
     - 0
     - 45,753 placed (1,035 spares, 3 taken)
     - 877,224
     - `recorded sign-off of the smp_ready fix in metal, failed on one fanout <r59_signoff_1_4.rst>`_
   * - R60
     - 3caef31 with the fixed RTL
     - stray products after an ``HRESETn`` abort at 3, 4 and 5 lanes: the last job starts up to 8 core cycles after the abort edge
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `stray products after an abort, by lane count <r60_abort_depth_1_4.rst>`_
   * - R61
     - 9f9b0ca
     - recorded sign-off of release 1.4 with the ``smp_ready`` fix in metal: SIGNOFF OPEN, 30 checks passed, the pending cell-area goal the one open item
     - +0.642
     - 0.000
     - +0.064
     - 0
     - 0
     - 45,753 placed (1,035 spares, 3 taken)
     - 877,224
     - `recorded sign-off of release 1.4 with the smp_ready fix in metal <r61_signoff_1_4.rst>`_
   * - R62
     - 9f9b0ca
     - the kit's extra DRC rules on R61's layout: passed, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `extra DRC rules on release 1.4 with the smp_ready fix <r62_extra_drc_1_4.rst>`_
   * - R63
     - 6699c38
     - release run of release 1.4 from a clean checkout: SIGNOFF FAIL, 31 checks passed, record 20 of 20, the pending cell-area goal the one failed item
     - +0.642
     - 0.000
     - +0.064
     - 0
     - 0
     - 45,753 placed (1,035 spares, 3 taken)
     - 877,224
     - `release run of release 1.4 with the smp_ready fix <r63_release_1_4.rst>`_
   * - R64
     - 6699c38
     - CI on a clean clone with an empty HOME: 413 s, 4 of 4 stages passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `CI on release 1.4 with the smp_ready fix <r64_ci_1_4.rst>`_
