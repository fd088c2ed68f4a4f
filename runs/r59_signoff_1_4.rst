R59: recorded sign-off of the smp_ready fix in metal, failed on one fanout
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
752d9a1 (the ``smp_ready`` fix in the RTL and as a metal-only ECO stage, and the
synchronizer entry for ``hclk_active``), with an empty build folder and 8
threads. It took 2,188 s. Beside it, ``make drc-extra`` on another clean clone
of the same commit ran the kit's extra DRC rules on the same GDS, which passed
with no marker (1,838 s).
The base layers' synthesis equalled release 1.4's, and the filled layout
equalled R54's final layout byte for byte. The lines are in
``runs/excerpts/r59_signoff.txt``::

    PASS  frozen       5 of 5 items passed, 165 s
    FAIL  electrical   13 of 19 items passed, 932 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3974/X 9 (at most 8)
    PASS  crossings    11 of 11 items passed, 1034 s
    PASS  faults       3 of 3 items passed, 28 s
    SIGNOFF FAIL gorgona_ifd (not signed off): 29 passed; failed: electrical; open: goals; not applicable: rebuilt, levels, record

The ECO stage had hung the taken spare flop's reset pin on the net that resets
``smp_ready``, whose buffer already drove 8 pins, the libraries' limit. The
stage checked the clock leaf's fanout but not the reset net's. Every other
check of the command passed apart from the goals check, whose one failing item
is the pending cell-area row. The frozen check found no cell added, removed,
resized or moved and 12 nets routed again. The crossings check passed with
``hclk_active`` under the synchronizer scheme, and the faults check saw the
new fault fail it. equiv and rtl passed on the fixed layout. The own checks
passed: scan shift through all chains, the four-state reset simulation, the
layout figures, the withdrawn-shape check, the endpoints in both modes, the
spare report with the three taken cells (and its fault with one left off the
list), and the pin table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R54)
     - With the fix in metal (R59)
   * - setup, func slow (ns)
     - +0.642
     - +0.642
   * - hold, worst (ns)
     - +0.064
     - +0.064
   * - power (mW) and energy (nJ)
     - 38.81, 57,656
     - 38.82, 57,662
   * - clock power (mW)
     - 6.72
     - 6.72
   * - cell area (um2)
     - 877,224
     - 877,224
   * - routed wire length (um)
     - 3,671,993
     - 3,672,018
   * - cells after synthesis
     - 36,496
     - 36,550 (the fixed RTL, which sign-off compares)
   * - IR drop
     - 0.078%
     - 0.078%
   * - testbench time, the sign-off command's sum (s)
     - 112
     - 57

The fix: the ECO stage takes the flop's reset from the branch of
``smp_ready``'s reset tree nearest to the flop that has a load to spare (same
root, same polarity, within 60 um), and fails if any net that it touches drives
more than 8 pins. The run was repeated as R61.
