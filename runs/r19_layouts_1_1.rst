R19: release 1.1 layouts
========================

Three layouts of the release 1.1 RTL were built with the flow of R17 and timed
and powered by the sign-off command (``signoff run ... --only
slack,electrical,power``, each into its own folder). The second was also put
through every check of the sign-off command up to the mutant draw. Each layout
decided the next step.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - RTL
     - Setup repair target
   * - L1
     - 6ca972c
     - clock gates (step A) and the holds of the covariance store, the
       accumulator, the capture write port and the bus data phase
     - 0.575 ns
   * - L2
     - 7e83faa
     - L1 and the lane, lag chain and column holds, and macro read and write
       enables that follow the chip enable
     - 0.575 ns
   * - L3
     - 5b886c9
     - as L2
     - 0.86 ns

Power and timing
----------------

Power is at the typical corner on the workload run, from the sign-off
command's activity of the routed netlist. Slack is extracted, worst over the
modes and corners for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R14)
     - 1.0 netlist, new flow (R17)
     - L1
     - L2
     - L3
   * - power (mW)
     - 48.68
     - 48.4
     - 42.15
     - 38.60
     - 38.65
   * - registers (mW)
     - 23.82
     -
     - 18.77
     - 18.12
     - 18.11
   * - clock tree (mW)
     - 7.49
     -
     - 6.43
     - 6.63
     - 6.64
   * - logic (mW)
     - 8.45
     -
     - 8.03
     - 7.60
     - 7.66
   * - macros (mW)
     - 8.92
     -
     - 8.92
     - 6.25
     - 6.25
   * - internal / switching (mW)
     - 36.36 / 12.31
     -
     - 31.23 / 10.91
     - 27.44 / 11.15
     - 27.47 / 11.17
   * - leakage (uW)
     - 12.7
     -
     - 12.4
     - 12.6
     - 12.6
   * - workload energy (nJ)
     - 72,315
     -
     - 62,603
     - 57,334
     - 57,415
   * - setup, func, slow (ns)
     - +1.568
     - +0.540
     - +0.622
     - +0.641
     - +0.794
   * - hold, worst (ns)
     - +0.086
     - +0.082
     - +0.094
     - +0.068
     - +0.070

L1 came to 42.15 mW, just above the 42.0 mW bar, with the lanes' registers and
logic unchanged and the macros as in 1.0. The budget (R16) put the lane holds
at up to 1.3 mW and the macros could not be cut by gating, so the next step
was the lane holds. The macros' Liberty charges 0.32 to 0.54 pJ on every clock
edge in which the chip enable is low but a read or write enable is high, which
the 1.0 wrappers did in every idle cycle. L2 added the lane holds and wrappers
whose read and write enables follow the chip enable. The macros fell by
2.67 mW, far more than the 0.3 mW that the idle-edge figure alone gave, and
the lanes by 1.5 mW.

The worst setup paths::

    L1  +0.622  u_core.u_eigen.vector_select            -> u_core.u_sequencer.res_data[17]
        +0.683  u_core.g_lane[0].u_lane.k1[0]           -> u_core.g_lane[0].u_lane.product_im[32]
        +0.712  u_core.u_accumulator.multiplier_im[0]   -> u_core.u_accumulator.product_high[31]
    L2  +0.641  u_core.u_eigen.state[1]                 -> u_core.g_lane[0].u_lane.b_plus_q[15]
        +0.643  u_core.u_eigen.state[1]                 -> u_core.g_lane[0].u_lane.b_plus_q[16]
        +0.807  u_rst_core.stage2                       -> u_core.u_feed.lag_sample_addr[8]
    L3  +0.794  u_rst_core.stage2                       -> u_core.u_feed.lag_sample_addr[8]
        +0.795  u_rst_core.stage2                       -> u_core.u_feed.lag_active
        +0.797  u_rst_core.stage2                       -> u_core.u_feed.valid_pipe[0]

L1's worst path is release 1.0's kind, a result word fed from the eigen solver
across the macro wall. In L2 the lane operands' new gate enable (lane 0 loads
in ``MODE_CHIP``, decoded from the eigen solver's state) leads, and in L3 the
repair at the higher target has cleared both, leaving the core reset's
synchronous fan-out.

Power by unit
-------------

``make budget`` on L2's sign-off power, against the budget of release 1.0
(R16). Rows in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0
     - L2
   * - lanes
     - 20.16
     - 18.67
   * - V0 and V1
     - 3.02
     - 3.00
   * - operand feed
     - 0.97
     - 0.70
   * - eigen solver
     - 1.36
     - 0.34
   * - covariance store
     - 2.09
     - 0.51
   * - accumulator
     - 1.62
     - 0.41
   * - peak search
     - 0.85
     - 0.14
   * - sequencer
     - 0.64
     - 0.61
   * - bus slave
     - 0.16
     - 0.09
   * - capture
     - 0.45
     - 0.28
   * - report, synchronizers, test controls, top
     - 0.26
     - 0.28
   * - clock gates
     - 0.05
     - 0.19
   * - clock tree, ``clk_core``, to ungated registers
     - 5.48
     - 1.62
   * - clock tree, ``clk_core``, trunk, to gated registers and below gates
     - 1.11
     - 4.02
   * - clock tree, HCLK and ``clk_sample``
     - 0.85
     - 0.80
   * - capture buffers
     - 7.27
     - 6.05
   * - covariance banks
     - 1.34
     - 0.12
   * - accumulator macros
     - 0.31
     - 0.09
   * - total
     - 48.68
     - 38.60

The registers that moved behind gates took their leaf buffers with them, so
the tree's power moved from the ungated branches to the gated ones and fell by
0.9 mW in all. The lanes still draw half the block's power: their registers
change in 90 to 96% of the core cycles of the workload, and the holds save
only the cycles in which a lane is invalid.

Setup repair target
-------------------

``make slack-drift`` on L2 (the routed database before downsizing, which spends
slack on purpose)::

    stage      endpoints     mean      p95      max      min
    placed           100   -0.248   +0.068   +0.395   -0.661
    tree             100   +0.100   +0.218   +0.559   -0.042
    routes           100   +0.011   +0.086   +0.268   -0.186

The largest loss after the tree is again on result words behind the macro walls
(``res_data[11]`` +0.559 ns, ``res_data[1]`` +0.471 ns), twice the 0.275 ns of
release 1.0. ``setup_margin`` is now that figure plus the 0.30 ns guard,
0.86 ns. L3 was built with it: its power is within 0.05 mW of L2's and its
setup slack 0.15 ns higher.

Clock tree
----------

``make clock-records`` on L2 after routing (release 1.0's figures are in R17).
Every gate heads its own subtree, and no gate's output reaches another gate's
enable.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates (1.0)
     - Registers, of them gated
     - Levels
     - Insertion (ns)
     - Skew (ns)
   * - ``clk_core``
     - 56 (8)
     - 6,363, 5,687
     - 7 to 12
     - 2.422 to 2.673
     - 0.252
   * - ``clk_sample``
     - 2 (0)
     - 136, 51
     - 1 to 5
     - 0.907 to 0.933
     - 0.026
   * - HCLK
     - 48 (45)
     - 1,551, 1,470
     - 7 to 10
     - 1.387 to 1.574
     - 0.188

Cells and area
--------------

Synthesis gives 36,682 cells (670,811 um2 at L1's commit, 671,177 at L2's)
against release 1.0's 38,238 cells and 683,512 um2: the hold multiplexers went,
and 53 gates and 13 flops came in. After layout L2 has 45,671 standard cells and
867,909 um2, against 47,358 and 882,568, with 1,082 hold buffers against
1.0's 686.

Structural measure tried
------------------------

The budget counted about 3.0 mW for V0 and V1 as addressed registers with a
gate per entry in place of rotation. The attempt was synthesized and compared
with release 1.0's module cycle by cycle in a randomized module testbench. It
took 40,680 cells and 710,497 um2 after synthesis, 2,442 cells and 26,985 um2
more than release 1.0, most of it in the read multiplexers and 124 more gates,
so it breaks the cell and cell-area bars on its own. After an abort that cut a
fill short its heads also showed entries in another order than release 1.0
until the next fill, while the lanes were masked. It was not taken into the
design, and with L2 at 38.6 mW it is not needed.

Not checked
-----------

L1 and L3 were timed and powered only. L2 passed every check of the sign-off
command up to and including the mutant draw, and that run was stopped before
its RTL, goals, faults and record checks, which the recorded run R20 makes on
L3. The power figures leave out glitch power, as the sign-off command notes.
