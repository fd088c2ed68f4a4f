R27: first placement with spare cells
=====================================

``make detail`` on commit cd96f50 (release 1.3's RTL and flow) placed the
spare clusters after the timed global placement and legalized the design round
them. The spare stage reports::

    spares: 49 clusters, 16 at 242 control registers and 33 on the grid, 1029 cells, 11202 um2
    spares: every control register within 84.2 um of a cluster

.. image:: ../doc/images/spares_placed.png

The picture (``make spare-picture``) marks the 49 clusters in yellow: the
control clusters in band A beside the sequencer, the slave and the report
logic and at the capture control on the west, and the grid over the lanes in
band A's east half and over the accumulator in band B.

Before the tree and routing, the placed netlist went through the flow's
constraint checks and three checks of the sign-off command:

- The flow's endpoint check at the spare stage sets the spare pins apart by
  name (``endpoints: 49 pins of spare cells set apart``) and passed.
- ``make placed-signoff`` (``--only equiv,rtl,structure`` on the placed DEF,
  its own ``--out``) passed all three. The structure check needs the spare
  flops' clock pins listed as undriven by name, which the configuration does
  with its reason, and it flagged no constant output::

      PASS  structure    7 of 7 items passed, 13 s
              note: undriven nets and pins that are listed: 49
      PASS  equiv        6 of 6 items passed, 18 s
      PASS  rtl          7 of 7 items passed, 346 s

- ``make early`` failed the constrained check on the spare flops alone::

      fail clock/func: 49 register clock pins have no clock: spare_00_sdfrbpq_0/CLK, ...
      fail registers: 49 registers are clocked in no mode: spare_00_sdfrbpq_0/CLK, ...

  The check wants ``check_setup`` clean, no configuration entry lists an
  unclocked register, and an SDC read before the spares exist cannot name them.
  The spare flops have no clock by design, so the three items are pending with
  a reason that starts with 'tool:', for this early run and for the whole run,
  and the early run now ends as SIGNOFF PARTIAL with ``open: constrained``.
  The flow's endpoint check at the spare stage and ``make endpoints`` on the
  final layout stand in for them.

``make spare-faults`` (in CI) renames one spare flop to ``stray_sdfrbpq_0`` and
sees the endpoint check, the floorplan and scan check (off chain, and scan
enable), the scan shift check and the chain listing fail on it, and the spare
report fail on a moved spare.
