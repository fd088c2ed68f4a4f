module ifd_sample_buffer (
  input  logic        clk_sample,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        sample_en,
  input  logic [8:0]  sample_addr,
  output logic [31:0] sample_data,
  input  logic        lagged_en,
  input  logic [8:0]  lagged_addr,
  output logic [31:0] lagged_data
);

  ifd_sram_2p512x32 u_capbuf0 (
    .a_clk   (clk_sample),
    .a_en    (write_en),
    .a_addr  (write_addr),
    .a_wdata (write_data),
    .b_clk   (clk_core),
    .b_en    (sample_en),
    .b_addr  (sample_addr),
    .b_rdata (sample_data),
    .scan_en (scan_en)
  );

  ifd_sram_2p512x32 u_capbuf1 (
    .a_clk   (clk_sample),
    .a_en    (write_en),
    .a_addr  (write_addr),
    .a_wdata (write_data),
    .b_clk   (clk_core),
    .b_en    (lagged_en),
    .b_addr  (lagged_addr),
    .b_rdata (lagged_data),
    .scan_en (scan_en)
  );

endmodule
