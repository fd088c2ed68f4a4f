module ifd_sram_1p512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic        rdata_load,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] rdata_q;
  logic        rdata_clk;
  logic        access;

  // read and write enables follow the chip enable, so an idle macro draws no clock power
  assign access = en & ~scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & we),
    .A_REN       (access & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // the macro holds its data-out between reads, so the register loads only in the
  // cycle after a read, on the owner's registered read strobe
  ifd_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
