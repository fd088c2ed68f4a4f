R3: reset crossing and scan ports
=================================

With the HCLK reset taken from ``hclk_active`` (R2), placed timing met in both
modes (commit 0faf37c)::

    timing func slow setup wns 1.130 ns tns 0.000 ns hold wns -0.571 ns
    timing shift slow setup wns 17.870 ns tns 0.000 ns hold wns 0.200 ns

The worst func path is a lane's first multiplier stage
(``u_core.g_lane[1].u_lane.a_im[0]`` to ``k3_low[23]``). Hold is judged only
after the clock tree.

The early sign-off run then failed twice before it judged anything:

1. It could not read the placed DEF (``ODB-0421``, ``cannot find VIA GENERATE
   rule viaTop1Array``). The flow had read the kit's technology LEF, whose
   Metal5 to TopMetal1 rule has another name than in the technology LEF that
   the sign-off tools read. The flow now reads the same technology and cell
   LEFs as sign-off.
2. ``sdc`` failed on ``scan_in`` and ``scan_out`` in func, where the
   specification gives these ports no budget. Each chain's ``scan_out`` now
   leaves through an AND with ``scan_mode``, so it is constant in func, and
   ``scan_in`` is held at 0 there by case analysis, like ``scan_en``.

After both fixes the early run gives::

    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed

The floorplan and scan check passes (eight chains of 1,162 or 1,163 flops on
clk_core, 136 on clk_sample and 1,551 on HCLK, no chain ending on a first
synchronizer stage), and the placed netlist is proved equal to the RTL with
scan held off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - func WNS (ns)
     - -0.539
     - +1.130
   * - func TNS (ns)
     - -1.078
     - 0.000
   * - shift WNS (ns)
     - +17.36
     - +17.87
   * - early sign-off
     - not run
     - sdc, constrained, exceptions pass

Not checked here: hold (ideal clocks), routing, and the fast corner.
