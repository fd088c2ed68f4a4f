# clocks
create_clock -name clk_core -period 8.70 [get_ports clk_core]
create_clock -name clk_sample -period 12.5 [get_ports clk_sample]
create_clock -name HCLK -period 20.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.5 [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan off
# scan_mode and scan_en are static in functional mode, so the test paths and gate overrides are not timed
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low by the tester outside shift
set_case_analysis 0 [get_ports scan_en]

source constraints/gorgona_ifd_common.sdc

source /opt/signoff/sdc.tcl

# sample bus
set sample_side [at_mean_arrival clk_sample]
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start}]
set_input_delay {*}$sample_side -max 5.0 $sample_inputs
set_input_delay {*}$sample_side -min 0.0 $sample_inputs
set_output_delay {*}$sample_side -max 5.0 [get_ports smp_ready]
set_output_delay {*}$sample_side -min 0.0 [get_ports smp_ready]

# AHB-Lite slave
set bus_side [at_mean_arrival HCLK]
set bus_inputs [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRESETn}]
set bus_outputs [get_ports {HREADYOUT HRESP HRDATA[*] irq}]
set_input_delay {*}$bus_side -max 9.0 $bus_inputs
set_input_delay {*}$bus_side -min 0.0 $bus_inputs
set_output_delay {*}$bus_side -max 10.0 $bus_outputs
set_output_delay {*}$bus_side -min 0.0 $bus_outputs

# report stream
set_input_delay {*}$bus_side -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$bus_side -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$bus_side -max 4.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$bus_side -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# scan ports
# scan_in reaches no register while scan_en is 0, so it is held at 0 like scan_en, and scan_out is gated low by scan_mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# crossings
# every clock is asynchronous to the others, so each crossing below has its own bound

# asynchronous resets
# rst_core_n and rst_sample_n arrive at any time and only reach reset synchronizers, so their delay is bounded to one core period
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n}]
# the synchronizers take the release, so hold is not checked on these ports
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]

# software core reset, HCLK to core
# the CORE_RESET request clears u_rst_core asynchronously and that synchronizer takes the release on clk_core, so the path
# is only bounded to one core period, like the reset ports. Without a bound it is timed on the nearest HCLK and clk_core
# edges, 0.1 ns apart, and fails recovery.
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_ahb.core_reset_req*}] -to [get_pins {u_rst_core.stage*/RESET_B}]
# the release is taken on clk_core, so removal is not checked on this path
set_false_path -hold -from [get_cells {u_ahb.core_reset_req*}] -to [get_pins {u_rst_core.stage*/RESET_B}]

# synchronized levels
# every two-flop synchronizer resolves in its first stage, so the path into it is only bounded to one core period
set_max_delay 8.70 -ignore_clock_latency -to [get_pins {u_sync_*.stage1*/D}]
# hold into a first stage means nothing across asynchronous clocks
set_false_path -hold -to [get_pins {u_sync_*.stage1*/D}]

# run parameters, HCLK to core
# hold_gain, hold_nlog and hold_symp stand still from START until the core's acknowledge, so one core period bounds them
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_ahb.hold_*}] -to [get_clocks clk_core]
# the handshake keeps them steady while the core loads them, so hold is not checked
set_false_path -hold -from [get_cells {u_ahb.hold_*}] -to [get_clocks clk_core]

# gain and symbol period, core to sample side
# run_gain and run_symp are loaded on the rise of cap_enable, after its synchronizer, and held for the whole run
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_core.u_sequencer.run_gain* u_core.u_sequencer.run_symp*}] -to [get_clocks clk_sample]
# they stand still while the sample side loads them, so hold is not checked
set_false_path -hold -from [get_cells {u_core.u_sequencer.run_gain* u_core.u_sequencer.run_symp*}] -to [get_clocks clk_sample]

# snapshot phase, sample side to core
# snap_phase settles before full rises and is read only after full is synchronized
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_capture.snap_phase*}] -to [get_clocks clk_core]
# it stands still while the core reads it, so hold is not checked
set_false_path -hold -from [get_cells {u_capture.snap_phase*}] -to [get_clocks clk_core]

# result words, core to HCLK
# res_index and res_data are held from the request toggle until the acknowledge returns
# the word index also picks the clock gate of the result register that loads, and the first word goes straight to the report stream
set_max_delay 8.70 -ignore_clock_latency -from [get_cells {u_core.u_sequencer.res_index* u_core.u_sequencer.res_data*}] -to [get_clocks HCLK]
# the handshake keeps them steady while HCLK samples them, so hold is not checked
set_false_path -hold -from [get_cells {u_core.u_sequencer.res_index* u_core.u_sequencer.res_data*}] -to [get_clocks HCLK]
