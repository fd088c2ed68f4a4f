module ifd_report #(
  parameter int WORDS = 45
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [WORDS-1:0][31:0] results,
  output logic                  last_accepted,
  output logic [31:0]           rpt_data,
  output logic                  rpt_valid,
  input  logic                  rpt_ready
);

  localparam logic [5:0] LAST_WORD = 6'(WORDS - 1);

  logic [5:0]  word_index;
  logic [5:0]  next_index;
  logic [31:0] next_word;
  logic        word_accepted;

  assign word_accepted = rpt_valid & rpt_ready;
  assign last_accepted = word_accepted & (word_index == LAST_WORD);
  assign next_index = word_index + 6'd1;

  always_comb begin
    next_word = 32'd0;
    for (int k = 1; k < WORDS; k++) begin
      if (next_index == 6'(k)) begin
        next_word = results[k];
      end
    end
  end

  // rpt_valid stays high from the first word to the acceptance of the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      word_index <= 6'd0;
      rpt_data <= 32'd0;
    end else begin
      if (start) begin
        rpt_valid <= 1'b1;
        word_index <= 6'd0;
        rpt_data <= results[0];
      end else if (last_accepted) begin
        rpt_valid <= 1'b0;
      end else if (word_accepted) begin
        word_index <= next_index;
        rpt_data <= next_word;
      end
    end
  end

endmodule
