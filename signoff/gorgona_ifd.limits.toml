# Gorgona-IFD, the specification's limits for the block gorgona_ifd (one level, closed flat).

kind = "block"
kit = "ihp-sg13g2"

# about 30,000 standard cells are planned; synthesis gives about 38,000 with three lanes, and the bar stays at 60,000
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs: at most one core period
max_delay_ns = 8.70

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["HCLK"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["HCLK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# sample bus, west edge, on clk_sample
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_start"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
output_ns = [0.0, 5.0]

# report stream, south edge, on HCLK
[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func"]
output_ns = [0.0, 4.0]

# AHB-Lite slave and interrupt, south edge, on HCLK
[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY", "HRESETn"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["HREADYOUT", "HRESP", "HRDATA*", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

# scan shift: a quarter of the 40 ns period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# snapshot period (first sample to first sample, gap-free stream) times the lane count, solve and loop latency,
# from the testbench's FIGURE lines snapshot_cycles, lanes, eigen_cycles and cov_rmw_cycles
# the specification allows 147,456 / LANES cycles a snapshot: 49,152 with three lanes, 36,864 with four
[[goal]]
figure = "snapshot_lane_cycles"
value = "bench_snapshot_cycles * bench_lanes"
max = 147456

[[goal]]
figure = "bench_eigen_cycles"
max = 9999

[[goal]]
figure = "bench_cov_rmw_cycles"
max = 5

# outline fixed at RTL freeze from 56% starting utilization, width to height 1.3: die 1952.16 x 1505.70 um
[[goal]]
figure = "die_area_um2"
max = 2939400
