module ifd_lane
  import ifd_pkg::MODE_LAG, ifd_pkg::MODE_COV, ifd_pkg::HOLD_WIDTH;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [31:0]                 b_in,
  input  logic                        valid_in,
  input  logic                        load_in,
  input  logic                        first_in,
  input  logic                        last_in,
  input  logic [31:0]                 a_in,
  input  logic [1:0]                  hold_mode,
  input  logic                        hold_shift,
  input  logic [2*HOLD_WIDTH-1:0]     hold_in,
  output logic [2*HOLD_WIDTH-1:0]     hold_out,
  output logic                        hold_ready,
  output logic                        product_negative
);

  // every source of b_in is a register, so the pre-add takes it directly
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [3:0] last_pipe;
  logic [2:0] load_pipe;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      load_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid_in};
      first_pipe <= {first_pipe[2:0], first_in};
      last_pipe  <= {last_pipe[2:0], last_in};
      load_pipe  <= {load_pipe[1:0], load_in};
    end
  end

  // each stage is clocked only in the cycle that carries a used product
  logic operand_clk;
  logic partial_clk;
  logic whole_clk;
  logic part_clk;

  ifd_clock_gate u_operand_gate (
    .clk     (clk_core),
    .enable  (load_in),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  ifd_clock_gate u_partial_gate (
    .clk     (clk_core),
    .enable  (load_pipe[0]),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  ifd_clock_gate u_whole_gate (
    .clk     (clk_core),
    .enable  (load_pipe[1]),
    .scan_en (scan_en),
    .gclk    (whole_clk)
  );

  ifd_clock_gate u_part_gate (
    .clk     (clk_core),
    .enable  (load_pipe[2]),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  // pre-adds of the three-multiplier product; each lane keeps its own copy of
  // the broadcast operand to bound the fanout into its multipliers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [16:0] a_sum;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] b_re_q;
  logic signed [16:0] b_plus_q;
  logic signed [16:0] b_minus_q;

  assign b_re = b_in[31:16];
  assign b_im = b_in[15:0];

  always_ff @(posedge operand_clk) begin
    a_re      <= a_in[31:16];
    a_im      <= a_in[15:0];
    a_sum     <= 17'($signed(a_in[31:16])) + 17'($signed(a_in[15:0]));
    b_re_q    <= b_re;
    b_plus_q  <= 17'(b_re) + 17'(b_im);
    b_minus_q <= 17'(b_re) - 17'(b_im);
  end

  // partial products, each multiplier split at bit 8 of its 17-bit operand
  logic signed [24:0] k1_high;
  logic signed [24:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  always_ff @(posedge partial_clk) begin
    k1_high <= b_re_q * $signed(a_sum[16:8]);
    k1_low  <= b_re_q * $signed({1'b0, a_sum[7:0]});
    k2_high <= a_re * $signed(b_plus_q[16:8]);
    k2_low  <= a_re * $signed({1'b0, b_plus_q[7:0]});
    k3_high <= a_im * $signed(b_minus_q[16:8]);
    k3_low  <= a_im * $signed({1'b0, b_minus_q[7:0]});
  end

  // whole products, then the parts re = k1 - k3 and im = k1 - k2
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge whole_clk) begin
    k1 <= (33'(k1_high) <<< 8) + 33'(k1_low);
    k2 <= (33'(k2_high) <<< 8) + 33'(k2_low);
    k3 <= (33'(k3_high) <<< 8) + 33'(k3_low);
  end

  // both parts fit 33 bits, so the differences wrap safely
  always_ff @(posedge part_clk) begin
    product_re <= k1 - k3;
    product_im <= k1 - k2;
  end

  assign product_negative = product_re[32];

  // accumulators, carry between the halves registered to keep each chain short
  logic signed [40:0] addend_re;
  logic signed [40:0] addend_im;
  logic [20:0]        acc_re_low;
  logic [19:0]        acc_re_high;
  logic               acc_re_carry;
  logic [20:0]        acc_im_low;
  logic [19:0]        acc_im_high;
  logic               acc_im_carry;
  logic [21:0]        sum_re_low;
  logic [21:0]        sum_im_low;
  logic               accumulate_valid;
  logic               accumulate_first;

  assign accumulate_valid = valid_pipe[3];
  assign accumulate_first = first_pipe[3];
  assign addend_re = accumulate_valid ? 41'(product_re) : '0;
  assign addend_im = accumulate_valid ? 41'(product_im) : '0;
  assign sum_re_low = {1'b0, (accumulate_first ? 21'd0 : acc_re_low)} + {1'b0, addend_re[20:0]};
  assign sum_im_low = {1'b0, (accumulate_first ? 21'd0 : acc_im_low)} + {1'b0, addend_im[20:0]};

  always_ff @(posedge clk_core) begin
    acc_re_low   <= sum_re_low[20:0];
    acc_re_carry <= sum_re_low[21];
    acc_im_low   <= sum_im_low[20:0];
    acc_im_carry <= sum_im_low[21];
    if (accumulate_first) begin
      acc_re_high <= addend_re[40:21];
      acc_im_high <= addend_im[40:21];
    end else begin
      acc_re_high <= acc_re_high + addend_re[40:21] + 20'(acc_re_carry);
      acc_im_high <= acc_im_high + addend_im[40:21] + 20'(acc_im_carry);
    end
  end

  // holding register, loaded the cycle after the last product is added
  logic               hold_load;
  logic signed [40:0] total_re;
  logic signed [40:0] total_im;
  logic [HOLD_WIDTH-1:0] scaled_re;
  logic [HOLD_WIDTH-1:0] scaled_im;
  logic               hold_clk;
  logic [2*HOLD_WIDTH-1:0] hold_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_load  <= 1'b0;
      hold_ready <= 1'b0;
    end else begin
      hold_load  <= last_pipe[3];
      hold_ready <= hold_load;
    end
  end

  assign total_re = {acc_re_high + 20'(acc_re_carry), acc_re_low};
  assign total_im = {acc_im_high + 20'(acc_im_carry), acc_im_low};

  // lag sums keep bits 40:9, covariance sums bits 35:4, eigen sums all 38 bits
  always_comb begin
    case (hold_mode)
      MODE_LAG: begin
        scaled_re = HOLD_WIDTH'($signed(total_re[40:9]));
        scaled_im = HOLD_WIDTH'($signed(total_im[40:9]));
      end
      MODE_COV: begin
        scaled_re = HOLD_WIDTH'($signed(total_re[35:4]));
        scaled_im = HOLD_WIDTH'($signed(total_im[35:4]));
      end
      default: begin
        scaled_re = total_re[HOLD_WIDTH-1:0];
        scaled_im = total_im[HOLD_WIDTH-1:0];
      end
    endcase
  end

  ifd_clock_gate u_hold_gate (
    .clk     (clk_core),
    .enable  (hold_load | hold_shift),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_q <= {scaled_re, scaled_im};
    end else begin
      hold_q <= hold_in;
    end
  end

  assign hold_out = hold_q;

  // products against the operands of four cycles before; the issue term keeps the
  // check off the cycles before the first reset, whose history is unknown
  function automatic logic [65:0] expected_product(input logic [31:0] a, input logic [31:0] b);
    logic signed [32:0] real_part;
    logic signed [32:0] imaginary_part;
    real_part = 33'($signed(a[31:16])) * 33'($signed(b[31:16])) + 33'($signed(a[15:0])) * 33'($signed(b[15:0]));
    imaginary_part = 33'($signed(a[15:0])) * 33'($signed(b[31:16])) - 33'($signed(a[31:16])) * 33'($signed(b[15:0]));
    return {real_part, imaginary_part};
  endfunction

  product_current: assert property (@(posedge clk_core) disable iff (!rst_n)
    accumulate_valid && $past(valid_in, 4) |-> {product_re, product_im} == $past(expected_product(a_in, b_in), 4))
    else $error("a lane added a product that its operands of four cycles before did not give (specification, Lag products)");

endmodule
