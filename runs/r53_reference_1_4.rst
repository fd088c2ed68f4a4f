R53: the reference layout of release 1.4 with the limit repair by sizing
========================================================================

R52 changed the downsizing stage's last limit repair, so the reference layout
that sets release 1.4's area and wire-length bars was built again (DR25). A
clean checkout of commit 52102a5 ran ``make final gds handoff SPARES=skip`` at 6
threads: release 1.3's RTL through release 1.4's flow, with the spare stage
passing the placement on unchanged. ``signoff run signoff/gorgona_ifd.toml -j
6`` then ran the whole sign-off configuration on it. The run took 82 minutes in
all, beside the recorded run R54 and the extra DRC run R55. Its routed database
(``8_route.def``) equals R47's byte for byte, since only the downsizing stage
after it changed, and its final DEF equals that of R52's reference build. The
lines are in ``runs/excerpts/r53_reference.txt``.

Every check that judges the layout passed, 29 in all. Two failed, on items that
this layout cannot meet:

- the goals check, on the pending row for release 1.4's area miss, which this
  layout does not miss
- the record check, which compares with release 1.4's wire length recorded at
  that commit (R48's)

::

    fail pending/cell_area_um2: nothing fails under the pending row gorgona_ifd:goals:cell_area_um2: remove the row
    fail wire_length_um: 3.5746e+06, recorded as 3.6726e+06 (within 7.35e+04)
    SIGNOFF FAIL gorgona_ifd (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, frozen, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference R47 (flow before R52)
     - Reference R53
   * - cells after synthesis, placed
     - 36,496, 44,762
     - 36,496, 44,747
   * - cell area (um2)
     - 865,423
     - 865,131
   * - routed wire length (um)
     - 3,575,753
     - 3,574,630
   * - workload power (mW) and energy (nJ)
     - 38.60, 57,343
     - 38.60, 57,342
   * - clock power (mW)
     - 6.53
     - 6.53
   * - setup, func slow (ns)
     - +0.632
     - +0.685
   * - hold, worst (ns)
     - +0.045 (shift, fast corner)
     - +0.045 (shift, fast corner)
   * - IR drop
     - 0.078%
     - 0.078%

The worst hold path is R47's, from ``u_capture.snap_phase[4]`` to
``u_core.u_sequencer.cov_offset[4]`` in shift at the fast corner.

Release 1.4's bars follow from this layout:

- cell area at most 865,131 um2 plus the spares' 11,316 um2, that is
  876,447 um2
- routed wire length at most 3,574,630 um plus 3%, that is 3,681,868 um

Both are in ``signoff/gorgona_ifd.toml`` from commit 52102a5.
