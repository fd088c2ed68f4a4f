R2: first placement
===================

The first run of the flow on the full RTL (commit c0cd6f6) reached detailed
placement on the planned floorplan: a core of 1969.4 x 1515.8 um sized from 56%
utilization, the eight macros in their rows with orientations from the LEF pin
edge, and eight scan chains stitched by location.

Every register-to-register path met, with at least +0.598 ns in the lanes. The
only failing endpoints were the two stages of the core's synchronizer of
``HRESETn``::

    HRESETn -> u_rst_hclk_core.stage1/RESET_B   slack -0.539 (func)
    HRESETn -> u_rst_hclk_core.stage2/RESET_B   slack -0.539 (func)

The port carries the specification's 9 ns input budget on HCLK, and the path is
also a crossing into clk_core, bounded by set_max_delay to one core period
(8.70 ns). The timer counts the input delay inside that bound, so 9.0 ns plus
the recovery time can never fit.

Fix: the core now takes the HCLK reset from a register (``hclk_active``) that
samples ``HRESETn`` on HCLK and clears the core's synchronizer, and the
crossing is bounded from that register. The core sees the HCLK reset at most
one HCLK cycle later, which the reset's minimum length of two HCLK cycles
covers. See R3.
