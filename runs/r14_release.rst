R14: release run
================

``make signoff SIGNOFF_ARGS=--release`` rebuilt the block from synthesis to GDS
and the hand-off views in a clean checkout of commit 503945a, with an empty
build folder, ran the sign-off command with its release bars, then the own
checks on the final netlist and layout. Nothing was open: there is no pending
list. The run took 18.3 minutes on 8 threads, beside a CI run of the same
commit (excerpt in ``excerpts/r14_release.txt``)::

    PASS  mutants      2 of 2 items passed, 922 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gorgona_ifd: 31 passed; not applicable: frozen, rebuilt, levels
    check_views: pass
    SCAN PASS
    RESET PASS
    layout_figures: pass, figures in build/checks/figures.txt
    check_withdrawn: pass, 3 inputs name no withdrawn shape

The record check compared the run's main figures with ``runs/signoff.csv``,
written by R12, and every one lay within its tolerance. The layout, the timing,
power and IR figures are those of R12 to the last digit, since the flow repeats
exactly at a fixed thread count. The mutant figure rose from 27 to 28 of 30,
because the faint case of R9 now kills survivor 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R14
   * - setup slack, worst mode and corner (ns)
     - +1.568
     - +1.568
   * - hold slack, worst mode and corner (ns)
     - +0.086
     - +0.086
   * - static IR drop (%)
     - 0.083
     - 0.083
   * - power, workload at typical (mW)
     - 48.7
     - 48.7
   * - snapshot period (cycles)
     - 39,902
     - 39,902
   * - coverage, lines / branches (%)
     - 99.2 / 98.6
     - 99.2 / 98.6
   * - mutants caught, all modules / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Hand-off views
--------------

The run built every view and ``check_views`` passed all 72 of its checks:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Checks
   * - layout
     - ``gorgona_ifd.gds``
     - one top cell inside the die
   * - abstract
     - ``gorgona_ifd.lef``
     - read by OpenROAD, pins equal to the ports in name, direction, edge,
       layer and order, supply straps, obstructions
   * - netlist
     - ``gorgona_ifd.v``
     - ports equal to the port table
   * - parasitics
     - ``gorgona_ifd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - every net closed, the same nets at each corner, capacitance falling from
       slow to fast (558.4, 498.6 and 438.7 pF)
   * - constraints
     - ``gorgona_ifd_func_slow.sdc`` and four more
     - plain SDC with no file sourced, no port drive, read by OpenSTA, each port
       delay equal to its budget moved by the measured clock arrival
   * - timing
     - ``gorgona_ifd_func_slow.lib`` and four more
     - read by OpenSTA, corner conditions, pins and directions, arcs on every
       port timed in the mode, the same arcs at each corner, clock-to-output
       falling from slow to fast

``make handoff-faults`` then ran on the views of this run and saw each view
check fail on its bad copy: 14 bad copies (LEF pin order, pin layer and
obstruction, Liberty direction, setup arc, truncation, corner and mode, SDC
port drive, a sourced file, an unresolved arrival call and unmoved budgets, and
SPEF open net and corner order), each caught, in 2.4 minutes.

Left open and not run
---------------------

Survivors 6 and 109 are proved equal to the RTL by ``make mutant-equiv``, and
survivor 23 stays open (record of R9). The kit's extra DRC rules are left out
of a release above 10,000 cells, and ran clean on the same GDS in R13. The
density rules were not run, because the block carries no fill and the chip
fills on the merged layout.
