module ifd_sram_2p512x32 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        scan_en
);

  logic [31:0] port_a_unused;
  logic [31:0] port_b_dout;
  logic [31:0] rdata_q;
  logic        a_access;
  logic        b_access;

  // write and read enables follow the chip enables, so an idle port draws no clock power
  assign a_access = a_en & ~scan_en;
  assign b_access = b_en & ~scan_en;

  // port A writes only, port B reads only
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_access),
    .A_WEN       (a_access),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_access),
    .B_WEN       (1'b0),
    .B_REN       (b_access),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // data-out holds between reads, so the register loads every cycle and
  // nothing sits between the macro pins and its input
  always_ff @(posedge b_clk) begin
    rdata_q <= port_b_dout;
  end

  assign b_rdata = rdata_q;

endmodule
