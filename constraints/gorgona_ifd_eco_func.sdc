source constraints/gorgona_ifd_func.sdc

# software core reset, HCLK to core
# the CORE_RESET request clears u_rst_core asynchronously and that synchronizer takes the release on clk_core, so the path
# is only bounded to one core period, like the reset ports. Without a bound it is timed on the nearest HCLK and clk_core
# edges, 0.1 ns apart, and fails recovery.
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_ahb.core_reset_req*}] -to [get_pins {u_rst_core.stage*/RESET_B}]
# the release is taken on clk_core, so removal is not checked on this path
set_false_path -hold -from [get_cells {u_ahb.core_reset_req*}] -to [get_pins {u_rst_core.stage*/RESET_B}]
