R4: first routed layout and full sign-off run
=============================================

The flow from the clock tree to the GDS ran for the first time on the flow of
commit 2d202bc, before that commit's floorplan change (rows 1 um apart from the
macros, middle and accumulator rows touching), and ``make signoff`` ran every
check on it. The verdict was SIGNOFF FAIL. Seventeen checks passed, among them
slack in both modes at the three corners, equivalence, the RTL check, antennas,
power and IR drop::

    setup_slack_ns 1.115   hold_slack_ns 0.089   clock_skew_ns 0.511
    power_mw 59.3          ir_drop_pct 0.094     utilisation_pct 58.9
    router_violations 0    drc_violations 426

The failures and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
   * - routing, lvs
     - one VDD to VSS short on Metal4 at (20.3, 498.43) um
     - ``u_capbuf0`` abutted ``u_accmean`` and ``u_accsq``, and their
       full-height Metal4 supply stripes met at the common edge
   * - drc
     - NBL.c 13, NBL.d 96, NW.b1 317 markers
     - standard cells within 1 to 3 um of the macros' nBuLay and NWell, with a
       row halo of 1 um
   * - crossings, structure
     - 2,065 crossings unlisted, 20 unread inputs
     - no entries yet
   * - clocks
     - one clock pin at 203.5 ps against 150 ps (typical)
     - ten registers over 200 um from their leaf buffer, across a macro row
   * - electrical
     - two scan_en pins at 2.518 ns against 2.507 ns, 78 ports without a buffer
     - scan controls not repaired for slew, ports not buffered
   * - bench and the checks built on it
     - four runs failing
     - testbench and RTL still being brought together (R6)

Crossing entries, an allowance for the unread bus bits, port buffers, slew
repair of the scan controls and a buffer for each far clock sink fixed
crossings, structure, electrical and clocks (reruns with ``--only``). The
floorplan faults are fixed in R5.
