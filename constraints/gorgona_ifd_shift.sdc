# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name HCLK -period 40.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.5 [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan on
# shift mode holds scan_mode and scan_en high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
# scan_en stays high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode also keeps the CORE_RESET request away from the core's reset synchronizers, so the request's path into
# u_rst_core, which functional mode bounds to one core period, does not exist in shift

source constraints/gorgona_ifd_common.sdc

source /opt/signoff/sdc.tcl

# clk_core ports and chains 0 to 5
set core_side [at_mean_arrival clk_core]
# the tester drives the resets straight to the flops in shift, so they are timed like other inputs
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode rst_core_n}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_side -max 10.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 10.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# clk_sample ports and chain 6
set sample_side [at_mean_arrival clk_sample]
set sample_inputs [get_ports {smp_data[*] smp_valid smp_start rst_sample_n scan_in[6]}]
set sample_outputs [get_ports {smp_ready scan_out[6]}]
set_input_delay {*}$sample_side -max 10.0 $sample_inputs
set_input_delay {*}$sample_side -min 0.0 $sample_inputs
set_output_delay {*}$sample_side -max 10.0 $sample_outputs
set_output_delay {*}$sample_side -min 0.0 $sample_outputs

# HCLK ports and chain 7
set bus_side [at_mean_arrival HCLK]
set bus_inputs [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRESETn rpt_ready scan_in[7]}]
set bus_outputs [get_ports {HREADYOUT HRESP HRDATA[*] irq rpt_data[*] rpt_valid scan_out[7]}]
set_input_delay {*}$bus_side -max 10.0 $bus_inputs
set_input_delay {*}$bus_side -min 0.0 $bus_inputs
set_output_delay {*}$bus_side -max 10.0 $bus_outputs
set_output_delay {*}$bus_side -min 0.0 $bus_outputs
