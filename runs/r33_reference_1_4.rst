R33: the reference layout of release 1.4
=========================================

Release 1.4's area and wire-length bars are taken from a layout of the same RTL
through the same flow without spares (DR25). On a clean checkout of commit
5ee97c8 (release 1.3's RTL, release 1.4's flow with the spare stage after
detailed placement), ``make final gds handoff SPARES=skip`` at 8 threads passed
the placement on unchanged through the spare stage and built the layout to GDS
in 180 s. Its ``5_detail.def`` equals that of the release flow on main byte for
byte (``cmp``), so everything the two layouts differ in comes after the spare
stage. The whole sign-off configuration of that commit then ran on it with
``-j 6`` (38 minutes, beside other runs).

The lines are in ``runs/excerpts/r33_reference.txt``. Every check that judges the
layout passed. Three failed on items that have nothing to do with this layout:
the structure check on release 1.3's allowance for unclocked spare flops, which
matches nothing without spares; the goals check on the pending row for release
1.3's area miss, which this layout does not miss; and the record check, which
compares with release 1.3's recorded wire length::

    PASS  slack        42 of 42 items passed
    PASS  power        5 of 5 items passed
    PASS  constrained  19 of 19 items passed
    fail wire_length_um: 3.5782e+06, recorded as 3.6755e+06 (within 7.35e+04)
    SIGNOFF FAIL gorgona_ifd (not signed off): 28 passed; failed: structure, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R26 (release 1.2's RTL)
     - Release 1.3 (R31)
     - Reference R33 (release 1.3's RTL)
   * - cells after synthesis
     - 36,598
     - 36,496
     - 36,496
   * - cells placed
     - 44,695
     - 46,621
     - 45,223
   * - cell area (um2)
     - 864,331
     - 883,157
     - 868,753
   * - routed wire length (m)
     - 3.27
     - 3.676
     - 3.578
   * - workload power (mW)
     - 38.31
     - 38.81
     - 38.63
   * - clock power (mW)
     - 6.27
     - 6.49
     - 6.53
   * - setup, func slow (ns)
     - +0.396
     - +0.647
     - +0.690
   * - hold, worst (ns)
     - +0.061
     - +0.077
     - +0.088

The clock trees of the final layout (``make clock-records``, slow corner,
extracted): ``clk_core`` 56 gates, 6,363 registers at levels 7 to 12, arriving
2.018 to 2.372 ns (skew 0.354 ns); ``clk_sample`` 136 registers, 1.065 to
1.080 ns; ``HCLK`` 1,555 registers at levels 9 to 14, 1.964 to 2.163 ns. The
layout holds 1,670 clock buffers (``clkbuf`` and the far-sink buffers).

Release 1.4's bars follow from it: cell area at most 868,753 um2 plus the area
of the spare cells that the release layout places, and routed wire length at
most 3,578,192 um plus 3%, 3,685,538 um.
