module gorgona_ifd #(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  output logic        smp_ready,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic [31:0] HRDATA,
  output logic        irq,
  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int RESULT_WORDS = 45;

  // reset synchronizers
  // a CORE_RESET request joins the port ahead of both core synchronizers, and scan mode leaves the tester alone on the port
  logic core_reset_req;
  logic rst_core_any_n;
  logic rst_core_sync_n;
  logic rst_sample_sync_n;
  logic core_seen_n;
  logic hclk_seen_n;

  assign rst_core_any_n = rst_core_n & ~(core_reset_req & ~scan_mode);

  ifd_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_any_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  ifd_reset_sync u_rst_sample (
    .clk       (clk_sample),
    .rst_n_in  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sample_sync_n)
  );

  ifd_reset_sync u_rst_core_hclk (
    .clk       (HCLK),
    .rst_n_in  (rst_core_any_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_seen_n)
  );

  // HRESETn sampled on HCLK, then synchronized into the core
  // the port carries a 9 ns input budget, more than the one-period bound of a crossing, so the core takes the reset state from this register
  logic hclk_active;

  always_ff @(posedge HCLK) begin
    hclk_active <= HRESETn;
  end

  ifd_sync u_sync_hclk_active (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (hclk_active),
    .q     (hclk_seen_n)
  );

  // core to sample side
  logic cap_enable;
  logic cap_enable_sample;
  logic busy;
  logic busy_sample;

  ifd_sync u_sync_cap_enable (
    .clk   (clk_sample),
    .rst_n (rst_sample_sync_n),
    .d     (cap_enable),
    .q     (cap_enable_sample)
  );

  // the busy copy resets to 1 so that a lone sample reset captures nothing until the core is seen idle
  ifd_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_busy (
    .clk   (clk_sample),
    .rst_n (rst_sample_sync_n),
    .d     (busy),
    .q     (busy_sample)
  );

  // sample side to core
  logic full;
  logic full_core;

  ifd_sync u_sync_full (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (full),
    .q     (full_core)
  );

  // run start between HCLK and core
  logic start_req;
  logic start_req_core;
  logic start_ack;
  logic start_ack_hclk;

  ifd_sync u_sync_start_req (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (start_req),
    .q     (start_req_core)
  );

  ifd_sync u_sync_start_ack (
    .clk   (HCLK),
    .rst_n (HRESETn),
    .d     (start_ack),
    .q     (start_ack_hclk)
  );

  // result words between core and HCLK
  logic res_req;
  logic res_req_hclk;
  logic res_ack;
  logic res_ack_core;

  ifd_sync u_sync_res_req (
    .clk   (HCLK),
    .rst_n (HRESETn),
    .d     (res_req),
    .q     (res_req_hclk)
  );

  ifd_sync u_sync_res_ack (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (res_ack),
    .q     (res_ack_core)
  );

  // capture and buffers
  logic [11:0] run_gain;
  logic [4:0]  run_symp;
  logic [5:0]  snap_phase;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        buf_sample_en;
  logic [8:0]  buf_sample_addr;
  logic [31:0] buf_sample_data;
  logic        buf_lagged_en;
  logic [8:0]  buf_lagged_addr;
  logic [31:0] buf_lagged_data;

  ifd_capture u_capture (
    .clk        (clk_sample),
    .rst_n      (rst_sample_sync_n),
    .scan_en    (scan_en),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_ready  (smp_ready),
    .cap_enable (cap_enable_sample),
    .busy       (busy_sample),
    .run_gain   (run_gain),
    .run_symp   (run_symp),
    .full       (full),
    .snap_phase (snap_phase),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  ifd_sample_buffer u_sample_buffer (
    .clk_sample  (clk_sample),
    .clk_core    (clk_core),
    .scan_en     (scan_en),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .sample_en   (buf_sample_en),
    .sample_addr (buf_sample_addr),
    .sample_data (buf_sample_data),
    .lagged_en   (buf_lagged_en),
    .lagged_addr (buf_lagged_addr),
    .lagged_data (buf_lagged_data)
  );

  // core
  logic [11:0] hold_gain;
  logic [2:0]  hold_nlog;
  logic [4:0]  hold_symp;
  logic [5:0]  res_index;
  logic [31:0] res_data;

  ifd_core #(
    .LANES (LANES)
  ) u_core (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .hclk_in_reset   (~hclk_seen_n),
    .start_req       (start_req_core),
    .start_ack       (start_ack),
    .hold_gain       (hold_gain),
    .hold_nlog       (hold_nlog),
    .hold_symp       (hold_symp),
    .cap_enable      (cap_enable),
    .busy            (busy),
    .full            (full_core),
    .snap_phase      (snap_phase),
    .run_gain        (run_gain),
    .run_symp        (run_symp),
    .buf_sample_en   (buf_sample_en),
    .buf_sample_addr (buf_sample_addr),
    .buf_sample_data (buf_sample_data),
    .buf_lagged_en   (buf_lagged_en),
    .buf_lagged_addr (buf_lagged_addr),
    .buf_lagged_data (buf_lagged_data),
    .res_req         (res_req),
    .res_index       (res_index),
    .res_data        (res_data),
    .res_ack         (res_ack_core)
  );

  // bus slave and report stream
  logic                          report_start;
  logic                          report_last;
  logic [RESULT_WORDS-1:0][31:0] results;

  ifd_ahb_slave #(
    .WORDS (RESULT_WORDS)
  ) u_ahb (
    .HCLK          (HCLK),
    .HRESETn       (HRESETn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .HSEL          (HSEL),
    .HADDR         (HADDR),
    .HTRANS        (HTRANS),
    .HWRITE        (HWRITE),
    .HSIZE         (HSIZE),
    .HWDATA        (HWDATA),
    .HREADY        (HREADY),
    .HREADYOUT     (HREADYOUT),
    .HRESP         (HRESP),
    .HRDATA        (HRDATA),
    .irq           (irq),
    .bus_active    (hclk_active),
    .core_reset_view (~core_seen_n),
    .core_reset_req (core_reset_req),
    .start_req     (start_req),
    .start_ack     (start_ack_hclk),
    .hold_gain     (hold_gain),
    .hold_nlog     (hold_nlog),
    .hold_symp     (hold_symp),
    .res_req       (res_req_hclk),
    .res_index     (res_index),
    .res_data      (res_data),
    .res_ack       (res_ack),
    .report_start  (report_start),
    .reporting     (rpt_valid),
    .report_last   (report_last),
    .results       (results)
  );

  ifd_report #(
    .WORDS (RESULT_WORDS)
  ) u_report (
    .clk           (HCLK),
    .rst_n         (HRESETn),
    .start         (report_start),
    .results       (results),
    .last_accepted (report_last),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready)
  );

  // the scan chains are stitched after placement, which rewires scan_out
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 8'd0;

endmodule
