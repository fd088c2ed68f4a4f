module ifd_vector_regs #(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        fill_low,
  input  logic        fill_high,
  input  logic        fill_extra,
  input  logic [31:0] sample_data,
  input  logic [31:0] lagged_data,
  input  logic        cache_rotate,
  input  logic        vector_select,
  input  logic        vector_rotate,
  input  logic        vector_write,
  input  logic [31:0] write_data,
  input  logic [5:0]  write_tag,
  output logic [31:0] cache_head [LANES],
  output logic [31:0] vector_head,
  output logic [5:0]  vector_tag
);

  // V0 and V1 are 32-entry shift registers with entry 0 at the head. As column
  // caches each splits into two 16-entry rings, heads at entries 0 and 16.
  logic [31:0] v0 [32];
  logic [31:0] v1 [32];
  logic [5:0]  v0_tag [32];
  logic [5:0]  v1_tag [32];

  // shift enables
  logic v0_rotate;
  logic v1_rotate;
  logic v0_write;
  logic v1_write;
  logic v0_enable;
  logic v1_enable;
  logic v0_tag_enable;
  logic v1_tag_enable;

  assign v0_rotate = vector_rotate & ~vector_select;
  assign v1_rotate = vector_rotate & vector_select;
  assign v0_write = vector_write & vector_select;
  assign v1_write = vector_write & ~vector_select;
  assign v0_enable = fill_low | cache_rotate | v0_rotate | v0_write;
  assign v1_enable = fill_high | cache_rotate | v1_rotate | v1_write;
  assign v0_tag_enable = v0_rotate | v0_write;
  assign v1_tag_enable = v1_rotate | v1_write;

  // tail inputs
  logic [31:0] v0_tail;
  logic [31:0] v1_tail;

  always_comb begin
    if (fill_low) begin
      v0_tail = sample_data;
    end else if (cache_rotate) begin
      v0_tail = v0[16];
    end else if (v0_rotate) begin
      v0_tail = v0[0];
    end else begin
      v0_tail = write_data;
    end
  end

  always_comb begin
    if (fill_high) begin
      v1_tail = lagged_data;
    end else if (cache_rotate) begin
      v1_tail = v1[16];
    end else if (v1_rotate) begin
      v1_tail = v1[0];
    end else begin
      v1_tail = write_data;
    end
  end

  // gated clocks
  logic v0_clk;
  logic v1_clk;
  logic v0_tag_clk;
  logic v1_tag_clk;

  ifd_clock_gate u_v0_gate (
    .clk     (clk_core),
    .enable  (v0_enable),
    .scan_en (scan_en),
    .gclk    (v0_clk)
  );

  ifd_clock_gate u_v1_gate (
    .clk     (clk_core),
    .enable  (v1_enable),
    .scan_en (scan_en),
    .gclk    (v1_clk)
  );

  ifd_clock_gate u_v0_tag_gate (
    .clk     (clk_core),
    .enable  (v0_tag_enable),
    .scan_en (scan_en),
    .gclk    (v0_tag_clk)
  );

  ifd_clock_gate u_v1_tag_gate (
    .clk     (clk_core),
    .enable  (v1_tag_enable),
    .scan_en (scan_en),
    .gclk    (v1_tag_clk)
  );

  // entries
  always_ff @(posedge v0_clk) begin
    for (int n = 0; n < 31; n++) begin
      if (n != 15) begin
        v0[n] <= v0[n+1];
      end
    end
    v0[15] <= cache_rotate ? v0[0] : v0[16];
    v0[31] <= v0_tail;
  end

  always_ff @(posedge v1_clk) begin
    for (int n = 0; n < 31; n++) begin
      if (n != 15) begin
        v1[n] <= v1[n+1];
      end
    end
    v1[15] <= cache_rotate ? v1[0] : v1[16];
    v1[31] <= v1_tail;
  end

  always_ff @(posedge v0_tag_clk) begin
    for (int n = 0; n < 31; n++) begin
      v0_tag[n] <= v0_tag[n+1];
    end
    v0_tag[31] <= v0_rotate ? v0_tag[0] : write_tag;
  end

  always_ff @(posedge v1_tag_clk) begin
    for (int n = 0; n < 31; n++) begin
      v1_tag[n] <= v1_tag[n+1];
    end
    v1_tag[31] <= v1_rotate ? v1_tag[0] : write_tag;
  end

  assign vector_head = vector_select ? v1[0] : v0[0];
  assign vector_tag = vector_select ? v1_tag[0] : v0_tag[0];

  // cache heads
  assign cache_head[0] = v0[0];
  assign cache_head[1] = v0[16];
  assign cache_head[2] = v1[0];

  generate
    if (LANES > 3) begin : g_lane3
      assign cache_head[3] = v1[16];
    end

    // a fifth lane keeps its own ring
    if (LANES > 4) begin : g_extra
      logic [31:0] extra [16];
      logic        extra_clk;

      ifd_clock_gate u_extra_gate (
        .clk     (clk_core),
        .enable  (fill_extra | cache_rotate),
        .scan_en (scan_en),
        .gclk    (extra_clk)
      );

      always_ff @(posedge extra_clk) begin
        for (int n = 0; n < 15; n++) begin
          extra[n] <= extra[n+1];
        end
        extra[15] <= fill_extra ? sample_data : extra[0];
      end

      assign cache_head[4] = extra[0];
    end else begin : g_no_extra
      logic unused_extra;

      assign unused_extra = fill_extra;
    end
  endgenerate

endmodule
