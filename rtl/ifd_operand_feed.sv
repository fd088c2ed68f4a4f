module ifd_operand_feed
  import ifd_pkg::MODE_LAG, ifd_pkg::MODE_EIGEN, ifd_pkg::MODE_CHIP;
#(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,
  input  logic [1:0]         mode,
  input  logic               lag_start,
  output logic               lag_done,
  input  logic               cov_start,
  input  logic [5:0]         cov_offset,
  input  logic [5:0]         period,
  output logic               cov_done,
  output logic               buf_sample_en,
  output logic [8:0]         buf_sample_addr,
  input  logic [31:0]        buf_sample_data,
  output logic               buf_lagged_en,
  output logic [8:0]         buf_lagged_addr,
  input  logic [31:0]        buf_lagged_data,
  input  logic [31:0]        vector_bcast,
  input  logic [31:0]        vector_prev,
  input  logic [31:0]        mantissa_even,
  input  logic [31:0]        mantissa_odd,
  input  logic               eigen_valid,
  input  logic               eigen_first,
  input  logic               eigen_last,
  input  logic               vector_select,
  input  logic               vector_rotate,
  input  logic               vector_write,
  input  logic [31:0]        vector_write_data,
  input  logic [5:0]         vector_write_tag,
  output logic [31:0]        vector_head,
  output logic [5:0]         vector_tag,
  output logic [31:0]        lane_b [LANES],
  output logic [LANES-1:0]   lane_valid,
  output logic [LANES-1:0]   lane_load,
  output logic [LANES-1:0]   lane_first,
  output logic               lane_last,
  output logic [31:0]        lane_a
);

  localparam int FILL_CYCLES = (LANES > 4) ? 48 : 32;
  localparam logic [5:0] FILL_LAST = 6'(FILL_CYCLES - 1);

  // lag phase issue state
  logic       lag_active;
  logic [8:0] group_base;
  logic [8:0] lag_sample_addr;
  logic [8:0] lag_lagged_addr;
  logic [8:0] next_group_base;

  assign next_group_base = group_base + 9'(LANES);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lag_active      <= 1'b0;
      lag_done        <= 1'b0;
      lag_sample_addr <= '0;
      lag_lagged_addr <= '0;
    end else begin
      lag_done <= 1'b0;
      if (abort) begin
        lag_active <= 1'b0;
      end else if (lag_start) begin
        lag_active      <= 1'b1;
        lag_sample_addr <= '0;
        lag_lagged_addr <= '0;
      end else if (lag_active) begin
        if (lag_sample_addr == 9'd511) begin
          // all-masked cycles are skipped, so the next group starts at its own lag
          lag_sample_addr <= next_group_base;
          lag_lagged_addr <= '0;
          if (next_group_base > 9'd255) begin
            lag_active <= 1'b0;
            lag_done   <= 1'b1;
          end
        end else begin
          lag_sample_addr <= lag_sample_addr + 9'd1;
          lag_lagged_addr <= lag_lagged_addr + 9'd1;
        end
      end
    end
  end

  // group base, loaded at the start and at each group end
  logic group_end;
  logic group_clk;

  assign group_end = lag_active && (lag_sample_addr == 9'd511);

  ifd_clock_gate u_group_gate (
    .clk     (clk_core),
    .enable  (!abort && (lag_start || group_end)),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_base <= '0;
    end else if (lag_start) begin
      group_base <= '0;
    end else begin
      group_base <= next_group_base;
    end
  end

  // covariance phase issue state
  logic       cov_active;
  logic       cov_fill;
  logic [5:0] fill_count;
  logic [5:0] column_base;
  logic [4:0] row;
  logic [3:0] window;
  logic [9:0] window_start;
  logic [8:0] cov_sample_addr;
  logic [8:0] cov_lagged_addr;
  logic [5:0] next_column_base;
  logic [8:0] set_base;
  logic [8:0] next_set_base;
  logic [8:0] row_base;
  logic [2:0] fill_lane_low;
  logic [2:0] fill_lane_high;

  assign next_column_base = column_base + 6'(LANES);
  assign set_base = 9'(cov_offset) + 9'(column_base);
  assign next_set_base = 9'(cov_offset) + 9'(next_column_base);
  assign row_base = 9'(cov_offset) + 9'(row) + 9'd1;

  // the sample port fills lanes 0, 1 and 4 and the lagged port lanes 2 and 3, 16 entries each
  assign fill_lane_low = (fill_count[5:4] == 2'd0) ? 3'd1 : 3'd4;
  assign fill_lane_high = 3'd3;

  // phase flags
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cov_active <= 1'b0;
      cov_fill   <= 1'b0;
      cov_done   <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      if (abort) begin
        cov_active <= 1'b0;
        cov_fill   <= 1'b0;
      end else if (cov_start) begin
        cov_active <= 1'b1;
        cov_fill   <= 1'b1;
      end else if (cov_active && cov_fill) begin
        if (fill_count == FILL_LAST) begin
          cov_fill <= 1'b0;
        end
      end else if (cov_active) begin
        if (window == 4'd15 && row == 5'd31) begin
          if (next_column_base > 6'd31) begin
            cov_active <= 1'b0;
            cov_done   <= 1'b1;
          end else begin
            cov_fill <= 1'b1;
          end
        end
      end
    end
  end

  // counters and read addresses, clocked only in the covariance phase
  logic cov_clk;

  ifd_clock_gate u_cov_gate (
    .clk     (clk_core),
    .enable  (!abort && (cov_start || cov_active)),
    .scan_en (scan_en),
    .gclk    (cov_clk)
  );

  always_ff @(posedge cov_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count      <= '0;
      column_base     <= '0;
      row             <= '0;
      window          <= '0;
      window_start    <= '0;
      cov_sample_addr <= '0;
      cov_lagged_addr <= '0;
    end else if (cov_start) begin
      fill_count      <= '0;
      column_base     <= '0;
      cov_sample_addr <= 9'(cov_offset);
      cov_lagged_addr <= 9'(cov_offset) + 9'd2;
    end else if (cov_fill) begin
      fill_count <= fill_count + 6'd1;
      if (fill_count[3:0] == 4'd15) begin
        cov_sample_addr <= set_base + 9'(fill_lane_low);
        cov_lagged_addr <= set_base + 9'(fill_lane_high);
      end else begin
        cov_sample_addr <= cov_sample_addr + 9'(period);
        cov_lagged_addr <= cov_lagged_addr + 9'(period);
      end
      if (fill_count == FILL_LAST) begin
        row             <= '0;
        window          <= '0;
        window_start    <= 10'(cov_offset);
        cov_sample_addr <= 9'(cov_offset);
      end
    end else begin
      window <= window + 4'd1;
      if (window == 4'd15) begin
        row             <= row + 5'd1;
        window_start    <= 10'(cov_offset);
        cov_sample_addr <= row_base;
        if (row == 5'd31) begin
          column_base <= next_column_base;
          if (next_column_base <= 6'd31) begin
            fill_count      <= '0;
            cov_sample_addr <= next_set_base;
            cov_lagged_addr <= next_set_base + 9'd2;
          end
        end
      end else begin
        window_start    <= window_start + 10'(period);
        cov_sample_addr <= cov_sample_addr + 9'(period);
      end
    end
  end

  // buffer read ports
  logic row_active;
  logic lagged_fill;

  assign row_active = cov_active & ~cov_fill;
  assign lagged_fill = cov_active & cov_fill & (fill_count < 6'd32);

  always_comb begin
    buf_sample_en   = lag_active | cov_active;
    buf_lagged_en   = lag_active | lagged_fill;
    buf_sample_addr = lag_active ? lag_sample_addr : cov_sample_addr;
    buf_lagged_addr = lag_active ? lag_lagged_addr : cov_lagged_addr;
  end

  // lane flags at issue
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] issue_first;
  logic             issue_last;
  logic             window_valid;

  assign window_valid = window_start <= 10'd480;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (lag_active) begin
        issue_valid[k] = (lag_lagged_addr >= 9'(k)) && (group_base + 9'(k) <= 9'd255);
        issue_first[k] = lag_lagged_addr == 9'(k);
      end else begin
        issue_valid[k] = row_active && window_valid && (column_base + 6'(k) <= 6'd31);
        issue_first[k] = row_active && (window == 4'd0);
      end
    end
    issue_last = (lag_active && (lag_sample_addr == 9'd511)) || (row_active && (window == 4'd15));
  end

  // flags follow the read data, two cycles behind the address
  logic [1:0][LANES-1:0] valid_pipe;
  logic [1:0][LANES-1:0] first_pipe;
  logic [1:0]            last_pipe;
  logic [1:0]            rotate_pipe;
  logic [1:0]            fill_low_pipe;
  logic [1:0]            fill_high_pipe;
  logic [1:0]            fill_extra_pipe;

  logic lag_tail;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lag_tail        <= 1'b0;
      valid_pipe      <= '0;
      first_pipe      <= '0;
      last_pipe       <= '0;
      rotate_pipe     <= '0;
      fill_low_pipe   <= '0;
      fill_high_pipe  <= '0;
      fill_extra_pipe <= '0;
    end else begin
      lag_tail        <= lag_active;
      valid_pipe      <= {valid_pipe[0], issue_valid};
      first_pipe      <= {first_pipe[0], issue_first};
      last_pipe       <= {last_pipe[0], issue_last};
      rotate_pipe     <= {rotate_pipe[0], row_active};
      fill_low_pipe   <= {fill_low_pipe[0], lagged_fill};
      fill_high_pipe  <= {fill_high_pipe[0], lagged_fill};
      fill_extra_pipe <= {fill_extra_pipe[0], cov_active & cov_fill & (fill_count >= 6'd32)};
    end
  end

  // column caches and eigenvector registers
  logic [31:0] cache_head [LANES];

  ifd_vector_regs #(
    .LANES (LANES)
  ) u_vectors (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .fill_low      (fill_low_pipe[1]),
    .fill_high     (fill_high_pipe[1]),
    .fill_extra    (fill_extra_pipe[1]),
    .sample_data   (buf_sample_data),
    .lagged_data   (buf_lagged_data),
    .cache_rotate  (rotate_pipe[1]),
    .vector_select (vector_select),
    .vector_rotate (vector_rotate),
    .vector_write  (vector_write),
    .write_data    (vector_write_data),
    .write_tag     (vector_write_tag),
    .cache_head    (cache_head),
    .vector_head   (vector_head),
    .vector_tag    (vector_tag)
  );

  // lag delay chain: entry k holds the lagged sample of k cycles before
  logic [31:0] lag_chain [1:LANES-1];
  logic        chain_clk;

  // the last reads of a lag phase reach the chain one cycle after it ends
  ifd_clock_gate u_chain_gate (
    .clk     (clk_core),
    .enable  (lag_active | lag_tail),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    lag_chain[1] <= buf_lagged_data;
    for (int k = 2; k < LANES; k++) begin
      lag_chain[k] <= lag_chain[k-1];
    end
  end

  // lane operands
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      case (mode)
        MODE_LAG: lane_b[k] = (k == 0) ? buf_lagged_data : lag_chain[(k == 0) ? 1 : k];
        MODE_EIGEN: begin
          if (k == 0) begin
            lane_b[k] = mantissa_even;
          end else if (k == 2) begin
            lane_b[k] = mantissa_odd;
          end else begin
            lane_b[k] = cache_head[k];
          end
        end
        MODE_CHIP: lane_b[k] = (k == 0) ? vector_prev : cache_head[k];
        default: lane_b[k] = cache_head[k];
      endcase
    end
  end

  // eigen products run on lanes 0 and 2
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = valid_pipe[1][k] | (eigen_valid & ((k == 0) || (k == 2)));
      lane_first[k] = first_pipe[1][k] | (eigen_first & ((k == 0) || (k == 2)));
    end
    lane_last = last_pipe[1] | eigen_last;
  end

  // lane 0 also forms the chip-rate sign, which the eigen solver takes without a valid flag
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_load[k] = lane_valid[k] | ((k == 0) && (mode == MODE_CHIP));
    end
  end

  // broadcast operand
  assign lane_a = mode[1] ? vector_bcast : buf_sample_data;

  // chain entries against the lagged reads
  for (genvar k = 1; k < LANES; k++) begin : g_chain_check
    chain_current: assert property (@(posedge clk_core) disable iff (!rst_n)
      mode == MODE_LAG && lane_valid[k] && $past(lag_active && issue_valid[k], 2) && $past(lag_active, k + 2)
        |-> lag_chain[k] == $past(buf_lagged_data, k))
      else $error("lane %0d took a lag chain entry that was not the lagged sample of its delay (specification, Lag phase)", k);
  end

endmodule
