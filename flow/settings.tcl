# floorplan
# the outline is frozen at the figures of 56% utilization after scan insertion
set core_width 1932.00
set core_height 1485.54
set core_margin 10.08
set die_width 1952.16
set die_height 1505.70
set core_utilization 0.56
set core_utilization_limit 0.60
set core_aspect 1.3
set macro_pin_halo 40.0
set macro_gap 10.08
set macro_row_gap 3.78
set macro_row_halo 4.0
set band_a_share 0.62
# rows from north to south, west to east: key, master, side that the pins face
set macro_rows {
  upper {
    capbuf1 RM_IHPSG13_2P_512x32_c2_bm_bist S
    cov_re0 RM_IHPSG13_1P_512x32_c2_bm_bist S
    cov_im0 RM_IHPSG13_1P_512x32_c2_bm_bist S
  }
  middle {
    capbuf0 RM_IHPSG13_2P_512x32_c2_bm_bist N
    cov_re1 RM_IHPSG13_1P_512x32_c2_bm_bist N
    cov_im1 RM_IHPSG13_1P_512x32_c2_bm_bist N
  }
  accumulator {
    accmean RM_IHPSG13_1P_256x64_c2_bm_bist S
    accsq RM_IHPSG13_1P_256x64_c2_bm_bist S
  }
}
set west_ports {clk_sample rst_sample_n smp_data[*] smp_valid smp_start smp_ready}
set south_interfaces {
  {HCLK HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HREADYOUT HRESP HRDATA[*] irq}
  {rpt_data[*] rpt_valid rpt_ready}
  {clk_core rst_core_n}
  {scan_en scan_mode scan_in[*] scan_out[*]}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# scan flops that replace the synthesized ones
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# scan chains by clock port
set scan_chains {
  clk_core {0 1 2 3 4 5}
  clk_sample {6}
  HCLK {7}
}
set sync_first_stage {*.stage1*}
set scan_out_gate sg13g2_and2_1

# power grid
set rail_width 0.44
set macro_strap_width 2.2
set macro_strap_pitch 20.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# placement and routing
set signal_layers Metal2-Metal5
set supply_top_layer TopMetal1
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set extraction_rules IHP_rcx_patterns.rules

# spare cells, placed in free sites of the legal placement, ahead of the clock tree
# one cluster: master and count, with tie cells of each level added for the inputs
set spare_cluster {
  sg13g2_inv_1 4
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_tie_fanout 8
# one spare clock gate a domain, enable tied low and test enable on the scan enable: closed in the workload, open in shift
set spare_gate sg13g2_slgcp_1
set spare_scan_enable scan_en
# the clock ports whose domains take spare flops; the grid's clusters serve the lanes and the accumulator on clk_core
set spare_clock_ports {clk_core HCLK clk_sample}
set spare_grid_clock clk_core
# registers that get a cluster within reach, the result and sample words aside
set spare_control_registers {u_core.u_sequencer.* u_ahb.* u_capture.* u_report.*}
set spare_data_registers {u_ahb.g_result* u_core.u_sequencer.res_data* u_capture.port_i* u_capture.port_q* u_capture.write_data* u_report.rpt_data*}
# reach: from a control register to the farthest cell of its nearest cluster
set spare_reach 100
# a cluster's cells lie in free sites within this distance of its planned centre
set spare_spread 20
# the farthest a control register moved after the spare stage in release 1.3's runs (R28): legalization and repair
set spare_register_movement 2.2
# clusters in all, release 1.3's count; the grid spans the cells of each pattern, and takes the clusters that the
# control registers leave, at the pitch nearest to the set one that gives their number
set spare_cluster_count 49
set spare_grid_modules {u_core.g_lane* u_core.u_accumulator*}
set spare_grid_pitch 150
set spare_grid_pitch_range 60

# clock tree
set cts_cluster_size 8
set cts_buffer_distance 800
set cts_max_skew 0.15
set macro_clock_advance 0.6
set clock_sink_reach 200
set clock_sink_buffer sg13g2_buf_8
# the spare trees carry no data path, so they only need to meet the slew and capacitance limits: small buffers, and a
# small far-sink buffer beside a spare flop; with the domains' cells (up to sg13g2_buf_16) they took 1,591 um2 for 49 flops
set spare_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set spare_sink_buffer sg13g2_buf_2

# repair after the tree
# setup repair aims at the guard of 0.30 ns plus the largest loss of slack from the estimate after the tree to extraction
# on the worst 100 endpoints, both on result words behind the macro walls: 0.275 ns on release 1.0's layout (run R17)
# and 0.559 ns on release 1.1's first full layout (run R19)
set setup_margin 0.86
set slew_margin 10
set hold_uncertainty 0.05
set hold_margin 0.05
set macro_hold_margin 0.1
set buffer_chain_length 4

# global route
set global_route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# detailed route
set route_seed 1
set antenna_rounds 4

# downsizing after routing
# the stage stops 0.05 ns above the guard, the gap seen between the flow's extracted timing and the sign-off timing
set resize_guard 0.30
set resize_allowance 0.05
set resize_passes 3
# a resized cell keeps its load under the limit with the capacitance of the kit's slow rules, 1.12 times the nominal
set resize_cap_scale 1.12
# rounds of the downsizing stage's limit repair by sizing, a drive larger each
set limit_sizing_rounds 4
# a hold buffer comes out where hold at its loads keeps the hold margin and this allowance for the new routes of the
# merged nets, which moved hold by 0.006 ns at most in the first trial (run R46)
set hold_recovery_allowance 0.03
# test controls as each mode's constraints hold them
set constant_cases {
  func {scan_en 0 scan_mode 0}
  shift {scan_en 1 scan_mode 1}
}

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal-only fix
# the libraries' fanout limit, which no net that the fix touches may pass, and how far from the taken spare flop its
# reset may be taken from a branch of the reset tree
set eco_max_fanout 8
set eco_reset_reach 60
