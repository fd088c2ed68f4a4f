R47: the reference layout of release 1.4 with hold buffers taken out after routing
==================================================================================

R46 changed the downsizing stage, so the reference layout that sets release
1.4's area and wire-length bars was built again (DR25). A clean checkout of
commit 60a9d80 ran ``make final gds handoff SPARES=skip`` at 6 threads: release
1.3's RTL through release 1.4's flow, with the spare stage passing the
placement on unchanged. ``signoff run signoff/gorgona_ifd.toml -j 6`` then ran
the whole sign-off configuration on it. The run took 83 minutes in all, beside
the recorded run R48 and the extra DRC run R49. The final DEF equals that of
R46's reference build byte for byte, and its routed database (``8_route.def``)
equals that of the reference build of commit 4d928d3. The lines are in ``runs/excerpts/r47_reference.txt``.

Every check that judges the layout passed, 29 in all, the structure check now
among them. Two failed, on items that this layout cannot meet:

- the goals check, on the pending row for release 1.4's area miss, which this
  layout does not miss
- the record check, which compares with release 1.4's wire length recorded at
  that commit (R42's)

::

    fail pending/cell_area_um2: nothing fails under the pending row gorgona_ifd:goals:cell_area_um2: remove the row
    fail wire_length_um: 3.5758e+06, recorded as 3.6777e+06 (within 7.36e+04)
    SIGNOFF FAIL gorgona_ifd (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R33 (flow before R46)
     - Reference R47
   * - cells after synthesis, placed
     - 36,496, 45,223
     - 36,496, 44,762
   * - cell area (um2)
     - 868,753
     - 865,423
   * - routed wire length (um)
     - 3,578,192
     - 3,575,753
   * - workload power (mW) and energy (nJ)
     - 38.63
     - 38.60, 57,343
   * - clock power (mW)
     - 6.53
     - 6.53
   * - setup, func slow (ns)
     - +0.690
     - +0.632
   * - hold, worst (ns)
     - +0.088
     - +0.045 (shift, fast corner)
   * - IR drop
     -
     - 0.078%

The worst hold path runs from ``u_capture.snap_phase[4]`` to
``u_core.u_sequencer.cov_offset[4]`` in shift at the fast corner. The flow's
extraction read +0.081 ns as the worst shift hold at that corner.

Release 1.4's bars follow from this layout:

- cell area at most 865,423 um2 plus the spares' 11,316 um2, that is
  876,739 um2
- routed wire length at most 3,575,753 um plus 3%, that is 3,683,025 um

Both are in ``signoff/gorgona_ifd.toml`` at commit 60a9d80.
