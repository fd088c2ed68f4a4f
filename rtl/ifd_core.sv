module ifd_core
  import ifd_pkg::MODE_LAG, ifd_pkg::MODE_COV, ifd_pkg::MODE_EIGEN, ifd_pkg::MODE_CHIP, ifd_pkg::HOLD_WIDTH, ifd_pkg::chain_lane, ifd_pkg::chain_position;
#(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hclk_in_reset,
  input  logic        start_req,
  output logic        start_ack,
  input  logic [11:0] hold_gain,
  input  logic [2:0]  hold_nlog,
  input  logic [4:0]  hold_symp,
  output logic        cap_enable,
  output logic        busy,
  input  logic        full,
  input  logic [5:0]  snap_phase,
  output logic [11:0] run_gain,
  output logic [4:0]  run_symp,
  output logic        buf_sample_en,
  output logic [8:0]  buf_sample_addr,
  input  logic [31:0] buf_sample_data,
  output logic        buf_lagged_en,
  output logic [8:0]  buf_lagged_addr,
  input  logic [31:0] buf_lagged_data,
  output logic        res_req,
  output logic [5:0]  res_index,
  output logic [31:0] res_data,
  input  logic        res_ack
);

  // run control
  logic        abort;
  logic [1:0]  mode;
  logic [1:0]  lane_mode;
  logic [2:0]  run_nlog;
  logic        first_snapshot;
  logic [5:0]  period;
  logic [5:0]  cov_offset;
  logic        lag_start;
  logic        lag_done;
  logic        cov_start;
  logic        cov_done;
  logic        solve_start;
  logic        accumulator_busy;
  logic        rmw_busy;
  logic        eigen_done;
  logic        peak_done;
  logic [31:0] cycle_count;
  logic [7:0]  symbol_period;
  logic [5:0]  peak_shift;
  logic [7:0]  chip_changes;
  logic [7:0]  chip_length;
  logic [31:0] peak_word;
  logic        peak_next;
  logic [4:0]  store_exponent;
  logic [7:0]  vector_shift;
  logic [31:0] vector_word;
  logic        vector_next;
  logic [31:0] solve_cycles;
  logic [31:0] rmw_issue_stamp;
  logic [31:0] rmw_write_stamp;

  ifd_sequencer u_sequencer (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hclk_in_reset    (hclk_in_reset),
    .start_req        (start_req),
    .start_ack        (start_ack),
    .hold_gain        (hold_gain),
    .hold_nlog        (hold_nlog),
    .hold_symp        (hold_symp),
    .cap_enable       (cap_enable),
    .busy             (busy),
    .full             (full),
    .snap_phase       (snap_phase),
    .run_gain         (run_gain),
    .run_symp         (run_symp),
    .run_nlog         (run_nlog),
    .abort            (abort),
    .mode             (mode),
    .first_snapshot   (first_snapshot),
    .period           (period),
    .cov_offset       (cov_offset),
    .lag_start        (lag_start),
    .lag_done         (lag_done),
    .accumulator_busy (accumulator_busy),
    .cov_start        (cov_start),
    .cov_done         (cov_done),
    .rmw_busy         (rmw_busy),
    .solve_start      (solve_start),
    .eigen_done       (eigen_done),
    .peak_done        (peak_done),
    .cycle_count      (cycle_count),
    .symbol_period    (symbol_period),
    .peak_shift       (peak_shift),
    .chip_changes     (chip_changes),
    .chip_length      (chip_length),
    .peak_word        (peak_word),
    .peak_next        (peak_next),
    .store_exponent   (store_exponent),
    .vector_shift     (vector_shift),
    .vector_word      (vector_word),
    .vector_next      (vector_next),
    .solve_cycles     (solve_cycles),
    .rmw_issue_stamp  (rmw_issue_stamp),
    .rmw_write_stamp  (rmw_write_stamp),
    .res_req          (res_req),
    .res_index        (res_index),
    .res_data         (res_data),
    .res_ack          (res_ack)
  );

  // operand feed
  logic [31:0]        vector_bcast;
  logic [31:0]        vector_prev;
  logic [31:0]        mantissa_even;
  logic [31:0]        mantissa_odd;
  logic               eigen_valid;
  logic               eigen_first;
  logic               eigen_last;
  logic               chip_mode;
  logic               vector_select;
  logic               vector_rotate;
  logic               vector_write;
  logic [31:0]        vector_write_data;
  logic [5:0]         vector_write_tag;
  logic [31:0]        vector_head;
  logic [5:0]         vector_tag;
  logic [31:0]        lane_b [LANES];
  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_load;
  logic [LANES-1:0]   lane_first;
  logic               lane_last;
  logic [31:0]        lane_a;

  assign lane_mode = (mode == MODE_EIGEN && chip_mode) ? MODE_CHIP : mode;

  ifd_operand_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .abort             (abort),
    .mode              (lane_mode),
    .lag_start         (lag_start),
    .lag_done          (lag_done),
    .cov_start         (cov_start),
    .cov_offset        (cov_offset),
    .period            (period),
    .cov_done          (cov_done),
    .buf_sample_en     (buf_sample_en),
    .buf_sample_addr   (buf_sample_addr),
    .buf_sample_data   (buf_sample_data),
    .buf_lagged_en     (buf_lagged_en),
    .buf_lagged_addr   (buf_lagged_addr),
    .buf_lagged_data   (buf_lagged_data),
    .vector_bcast      (vector_bcast),
    .vector_prev       (vector_prev),
    .mantissa_even     (mantissa_even),
    .mantissa_odd      (mantissa_odd),
    .eigen_valid       (eigen_valid),
    .eigen_first       (eigen_first),
    .eigen_last        (eigen_last),
    .vector_select     (vector_select),
    .vector_rotate     (vector_rotate),
    .vector_write      (vector_write),
    .vector_write_data (vector_write_data),
    .vector_write_tag  (vector_write_tag),
    .vector_head       (vector_head),
    .vector_tag        (vector_tag),
    .lane_b            (lane_b),
    .lane_valid        (lane_valid),
    .lane_load         (lane_load),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_a            (lane_a)
  );

  // lanes and their holding chain
  logic [2*HOLD_WIDTH-1:0] hold_out [LANES];
  logic [LANES-1:0]        hold_ready;
  logic [LANES-1:0]        product_negative;
  logic                    hold_shift;
  logic [2*HOLD_WIDTH-1:0] hold_head;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int POSITION = chain_position(k, LANES);
    logic [2*HOLD_WIDTH-1:0] hold_in;

    if (POSITION == LANES - 1) begin : g_tail
      assign hold_in = '0;
    end else begin : g_link
      assign hold_in = hold_out[chain_lane(POSITION + 1, LANES)];
    end

    ifd_lane u_lane (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .b_in             (lane_b[k]),
      .valid_in         (lane_valid[k]),
      .load_in          (lane_load[k]),
      .first_in         (lane_first[k]),
      .last_in          (lane_last),
      .a_in             (lane_a),
      .hold_mode        (lane_mode),
      .hold_shift       (hold_shift),
      .hold_in          (hold_in),
      .hold_out         (hold_out[k]),
      .hold_ready       (hold_ready[k]),
      .product_negative (product_negative[k])
    );
  end

  // lag and covariance sums use the low 32 bits of each part
  logic [63:0] hold_word;

  assign hold_head = hold_out[0];
  assign hold_word = {hold_head[HOLD_WIDTH+31:HOLD_WIDTH], hold_head[31:0]};

  // only lane 0 reports the chain and the chip-rate sign
  logic unused_lane_outputs;

  assign unused_lane_outputs = ^{hold_ready[LANES-1:1], product_negative[LANES-1:1]};

  // consumers of the chain, one per phase
  logic accumulator_ready;
  logic store_ready;
  logic eigen_ready;
  logic accumulator_shift;
  logic store_shift;
  logic eigen_shift;

  assign accumulator_ready = hold_ready[0] && (mode == MODE_LAG);
  assign store_ready = hold_ready[0] && (mode == MODE_COV);
  assign eigen_ready = hold_ready[0] && (mode == MODE_EIGEN);
  assign hold_shift = accumulator_shift | store_shift | eigen_shift;

  // accumulator update and fluctuation
  logic        flux_valid;
  logic [63:0] flux_value;
  logic        flux_done;

  ifd_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .abort          (abort),
    .lag_start      (lag_start),
    .first_snapshot (first_snapshot),
    .hold_ready     (accumulator_ready),
    .hold_word      (hold_word),
    .hold_shift     (accumulator_shift),
    .busy           (accumulator_busy),
    .flux_start     (solve_start),
    .nlog           (run_nlog),
    .flux_valid     (flux_valid),
    .flux_value     (flux_value),
    .flux_done      (flux_done)
  );

  // covariance store
  logic       store_read;
  logic [8:0] store_addr;
  logic       store_odd;

  ifd_cov_store #(
    .LANES (LANES)
  ) u_cov_store (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .abort           (abort),
    .cov_start       (cov_start),
    .first_snapshot  (first_snapshot),
    .hold_ready      (store_ready),
    .hold_word       (hold_word),
    .hold_shift      (store_shift),
    .rmw_busy        (rmw_busy),
    .cycle_count     (cycle_count),
    .rmw_issue_stamp (rmw_issue_stamp),
    .rmw_write_stamp (rmw_write_stamp),
    .exponent        (store_exponent),
    .eigen_read      (store_read),
    .eigen_addr      (store_addr),
    .eigen_odd       (store_odd),
    .mantissa_even   (mantissa_even),
    .mantissa_odd    (mantissa_odd)
  );

  // eigen solve and chip rate
  ifd_eigen u_eigen (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .abort             (abort),
    .start             (solve_start),
    .done              (eigen_done),
    .chip_mode         (chip_mode),
    .store_read        (store_read),
    .store_addr        (store_addr),
    .store_odd         (store_odd),
    .lane_valid        (eigen_valid),
    .lane_first        (eigen_first),
    .lane_last         (eigen_last),
    .hold_ready        (eigen_ready),
    .hold_head         (hold_head),
    .hold_shift        (eigen_shift),
    .product_negative  (product_negative[0]),
    .vector_select     (vector_select),
    .vector_rotate     (vector_rotate),
    .vector_write      (vector_write),
    .vector_write_data (vector_write_data),
    .vector_write_tag  (vector_write_tag),
    .vector_head       (vector_head),
    .vector_tag        (vector_tag),
    .vector_bcast      (vector_bcast),
    .vector_prev       (vector_prev),
    .solve_cycles      (solve_cycles),
    .chip_changes      (chip_changes),
    .chip_length       (chip_length),
    .vector_shift      (vector_shift),
    .next              (vector_next),
    .vector_word       (vector_word)
  );

  // peak search
  ifd_peak u_peak (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .abort      (abort),
    .start      (solve_start),
    .flux_valid (flux_valid),
    .flux_value (flux_value),
    .flux_done  (flux_done),
    .done       (peak_done),
    .period     (symbol_period),
    .shift      (peak_shift),
    .next       (peak_next),
    .peak_word  (peak_word)
  );

endmodule
