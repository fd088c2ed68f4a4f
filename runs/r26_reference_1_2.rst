R26: release 1.2's RTL through the full flow, the reference of release 1.3
==========================================================================

Release 1.2's cell area, 870,469 um2, is release 1.1's layout with the ECO's
22 cells. Synthesis of the same RTL gives a netlist of its own, so that figure
is no bar for a release that runs the whole flow again. This run takes release
1.2's RTL (rtl/ of commit c079a49, the CORE_RESET patch folded in and nothing
else) and testbench (release 1.2's patch on release 1.1's bench) through the
flow of commit a6f97e1: release 1.2's floorplan, macro places, pins and power
grid, release 1.1's closure settings, and no spare cells. ``make final gds
handoff`` at 8 threads, then the whole sign-off configuration of release 1.3
with the cell-area goal left open.

Every check passed except the record check, which compares against release
1.2's figures and differs where a new layout must (setup slack, wire length
and the two exceptions of the CORE_RESET bound). The lines are in
``runs/excerpts/r26_reference.txt``::

    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    fail setup_slack_ns: 0.39586, recorded as 0.79439 (within 0.174)
    SIGNOFF FAIL gorgona_ifd (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R23, ECO)
     - Reference (R26)
   * - cells after synthesis
     - 37,337
     - 36,598
   * - cells placed
     - 45,955
     - 44,695
   * - cell area (um2)
     - 870,469
     - 864,331
   * - workload power (mW)
     - 38.66
     - 38.31
   * - energy (nJ)
     - 57,427
     - 56,911
   * - setup, func, slow (ns)
     - +0.796
     - +0.396
   * - hold, worst (ns)
     - +0.069
     - +0.061
   * - testbench CPU time (s)
     - 47.9
     - 48.2

The same run at 4 threads gave every figure above to the last digit. Release
1.3's cell-area goal is this run's 864,331 um2 plus the area of the spare cells
that its own layout places.

Setup at +0.396 ns is 0.4 ns under release 1.2's, which kept release 1.1's
placement and its repair. It still meets the +0.30 ns guard.
