module ifd_eigen
  import ifd_pkg::HOLD_WIDTH;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    abort,
  input  logic                    start,
  output logic                    done,
  output logic                    chip_mode,
  output logic                    store_read,
  output logic [8:0]              store_addr,
  output logic                    store_odd,
  output logic                    lane_valid,
  output logic                    lane_first,
  output logic                    lane_last,
  input  logic                    hold_ready,
  input  logic [2*HOLD_WIDTH-1:0] hold_head,
  output logic                    hold_shift,
  input  logic                    product_negative,
  output logic                    vector_select,
  output logic                    vector_rotate,
  output logic                    vector_write,
  output logic [31:0]             vector_write_data,
  output logic [5:0]              vector_write_tag,
  input  logic [31:0]             vector_head,
  input  logic [5:0]              vector_tag,
  output logic [31:0]             vector_bcast,
  output logic [31:0]             vector_prev,
  output logic [31:0]             solve_cycles,
  output logic [7:0]              chip_changes,
  output logic [7:0]              chip_length,
  output logic [7:0]              vector_shift,
  input  logic                    next,
  output logic [31:0]             vector_word
);

  localparam logic [31:0] START_SIGNS = 32'h6A09_E667;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    ITERATE,
    DRAIN,
    CHIP,
    CHIP_DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [4:0] column;
  logic [3:0] pair;
  logic [3:0] iteration;
  logic [2:0] drain_count;
  logic       swap;
  logic       solving;
  logic       solve_begin;
  logic       chip_begin;

  // bit length of each new entry and the running top
  logic                         entry_valid;
  logic signed [HOLD_WIDTH-1:0] entry_re;
  logic signed [HOLD_WIDTH-1:0] entry_im;
  logic [5:0]                   length_re;
  logic [5:0]                   length_im;
  logic [5:0]                   entry_length;
  logic [5:0]                   running_top;
  logic [5:0]                   next_top;
  logic                         from_chain;
  logic                         second_half;

  assign from_chain = (state == ITERATE || state == DRAIN) && (hold_ready || second_half);
  assign hold_shift = (state == ITERATE || state == DRAIN) && hold_ready;

  always_comb begin
    if (state == INIT) begin
      entry_valid = 1'b1;
      entry_re    = START_SIGNS[column] ? -HOLD_WIDTH'(16384) : HOLD_WIDTH'(16384);
      entry_im    = '0;
    end else begin
      entry_valid = from_chain;
      entry_re    = hold_head[2*HOLD_WIDTH-1:HOLD_WIDTH];
      entry_im    = hold_head[HOLD_WIDTH-1:0];
    end
  end

  function automatic logic [5:0] bit_length(input logic [HOLD_WIDTH-1:0] value);
    logic [HOLD_WIDTH-1:0] magnitude;
    magnitude = value ^ {HOLD_WIDTH{value[HOLD_WIDTH-1]}};
    bit_length = '0;
    for (int n = 0; n < HOLD_WIDTH - 1; n++) begin
      if (magnitude[n]) begin
        bit_length = 6'(n + 1);
      end
    end
  endfunction

  assign length_re = bit_length(entry_re);
  assign length_im = bit_length(entry_im);
  assign entry_length = (length_re > length_im) ? length_re : length_im;
  assign next_top = (entry_length > running_top) ? entry_length : running_top;

  // second stage: shift to 16 bits under the running top, which becomes the entry's tag
  logic                         stored_valid;
  logic signed [HOLD_WIDTH-1:0] stored_re;
  logic signed [HOLD_WIDTH-1:0] stored_im;
  logic [5:0]                   stored_top;
  logic [4:0]                   write_count;
  logic [5:0]                   vector_top;
  logic [15:0]                  window_re;
  logic [15:0]                  window_im;

  logic stored_clk;

  ifd_clock_gate u_stored_gate (
    .clk     (clk_core),
    .enable  (entry_valid),
    .scan_en (scan_en),
    .gclk    (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_re  <= entry_re;
    stored_im  <= entry_im;
    stored_top <= next_top;
  end

  assign window_re = 16'($signed({stored_re, 15'd0}) >>> stored_top);
  assign window_im = 16'($signed({stored_im, 15'd0}) >>> stored_top);
  assign vector_write = stored_valid;
  assign vector_write_data = {window_re, window_im};
  assign vector_write_tag = stored_top;
  assign swap = stored_valid && (write_count == 5'd31);

  // every entry is later shifted by the iteration's final top less its tag
  logic [5:0]  head_shift;
  logic [15:0] head_re;
  logic [15:0] head_im;

  assign head_shift = vector_top - vector_tag;
  assign head_re = $signed(vector_head[31:16]) >>> head_shift;
  assign head_im = $signed(vector_head[15:0]) >>> head_shift;
  assign vector_word = {head_re, head_im};
  assign vector_shift = 8'(vector_top) - 8'd15;

  // broadcast and lane flags, in step with the store data
  logic [2:0] read_pipe;
  logic       valid_pipe;
  logic       first_pipe;
  logic       last_pipe;
  logic       chip_rotate;
  logic [4:0] chip_pipe;
  logic [4:0] chip_column;
  logic [4:0] last_change;
  logic       have_change;
  logic [4:0] change_position;
  logic [4:0] change_gap;

  assign chip_rotate = (state == CHIP);
  assign change_position = chip_column + 5'd1;
  assign change_gap = change_position - last_change;
  assign vector_rotate = read_pipe[2] | chip_rotate | (next && state == IDLE);
  assign lane_valid = valid_pipe;
  assign lane_first = first_pipe;
  assign lane_last = last_pipe;
  assign chip_mode = (state == CHIP) || (state == CHIP_DRAIN);

  logic broadcast_clk;

  ifd_clock_gate u_broadcast_gate (
    .clk     (clk_core),
    .enable  (read_pipe[2] | chip_rotate),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    vector_bcast <= vector_word;
    vector_prev  <= vector_bcast;
  end

  // column of each read, for the lane flags
  logic [2:0][4:0] column_pipe;
  logic            column_clk;

  ifd_clock_gate u_column_gate (
    .clk     (clk_core),
    .enable  (store_read | read_pipe[0] | read_pipe[1]),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_pipe <= {column_pipe[1:0], column};
  end

  // control
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      column       <= '0;
      pair         <= '0;
      iteration    <= '0;
      drain_count  <= '0;
      second_half  <= 1'b0;
      running_top  <= '0;
      stored_valid <= 1'b0;
      write_count  <= '0;
      vector_top   <= '0;
      vector_select <= 1'b0;
      read_pipe    <= '0;
      valid_pipe   <= 1'b0;
      first_pipe   <= 1'b0;
      last_pipe    <= 1'b0;
      chip_pipe    <= '0;
      solving      <= 1'b0;
      done         <= 1'b0;
    end else if (abort) begin
      state        <= IDLE;
      second_half  <= 1'b0;
      stored_valid <= 1'b0;
      read_pipe    <= '0;
      valid_pipe   <= 1'b0;
      first_pipe   <= 1'b0;
      last_pipe    <= 1'b0;
      chip_pipe    <= '0;
      solving      <= 1'b0;
      done         <= 1'b0;
    end else begin
      second_half  <= hold_shift;
      stored_valid <= entry_valid;
      if (entry_valid) begin
        running_top <= next_top;
      end
      if (stored_valid) begin
        write_count <= write_count + 5'd1;
      end
      if (swap) begin
        vector_select <= ~vector_select;
        vector_top    <= stored_top;
        running_top   <= '0;
      end

      read_pipe  <= {read_pipe[1:0], store_read};
      valid_pipe <= read_pipe[2];
      first_pipe <= read_pipe[2] && (column_pipe[2] == 5'd0);
      last_pipe  <= read_pipe[2] && (column_pipe[2] == 5'd31);
      chip_pipe  <= {chip_pipe[3:0], chip_rotate && (column != 5'd0)};

      case (state)
        IDLE: begin
          if (start) begin
            done        <= 1'b0;
            column      <= '0;
            write_count <= '0;
            running_top <= '0;
            state       <= INIT;
          end
        end
        INIT: begin
          column <= column + 5'd1;
          if (column == 5'd31) begin
            iteration <= '0;
            state     <= DRAIN;
          end
        end
        ITERATE: begin
          if (solve_begin) begin
            solving <= 1'b1;
          end
          column <= column + 5'd1;
          if (column == 5'd31) begin
            pair <= pair + 4'd1;
            if (pair == 4'd15) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (swap) begin
            column <= '0;
            pair   <= '0;
            if (solving && iteration == 4'd15) begin
              solving <= 1'b0;
              state   <= CHIP;
            end else begin
              if (solving) begin
                iteration <= iteration + 4'd1;
              end
              state <= ITERATE;
            end
          end
        end
        CHIP: begin
          column <= column + 5'd1;
          if (column == 5'd31) begin
            drain_count <= '0;
            state       <= CHIP_DRAIN;
          end
        end
        CHIP_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd7) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // solve cycle counter
  logic solve_clk;

  assign solve_begin = state == ITERATE && iteration == 4'd0 && pair == 4'd0 && column == 5'd0;

  ifd_clock_gate u_solve_gate (
    .clk     (clk_core),
    .enable  (!abort && (solving || solve_begin)),
    .scan_en (scan_en),
    .gclk    (solve_clk)
  );

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_cycles <= '0;
    end else if (solve_begin) begin
      solve_cycles <= '0;
    end else begin
      solve_cycles <= solve_cycles + 32'd1;
    end
  end

  // sign changes of the final vector, from lane 0's real product
  logic chip_clk;

  assign chip_begin = state == DRAIN && swap && solving && iteration == 4'd15;

  ifd_clock_gate u_chip_gate (
    .clk     (clk_core),
    .enable  (!abort && (chip_begin || chip_pipe[4])),
    .scan_en (scan_en),
    .gclk    (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_column  <= '0;
      chip_changes <= '0;
      chip_length  <= '0;
      last_change  <= '0;
      have_change  <= 1'b0;
    end else begin
      if (chip_begin) begin
        have_change  <= 1'b0;
        chip_changes <= '0;
        chip_length  <= '0;
        chip_column  <= '0;
      end
      if (chip_pipe[4]) begin
        chip_column <= chip_column + 5'd1;
        if (product_negative) begin
          chip_changes <= chip_changes + 8'd1;
          have_change  <= 1'b1;
          last_change  <= change_position;
          if (have_change && (chip_length == 8'd0 || 8'(change_gap) < chip_length)) begin
            chip_length <= 8'(change_gap);
          end
        end
      end
    end
  end

  // store reads: both banks at 16 j + i/2
  assign store_read = (state == ITERATE);
  assign store_addr = {column, pair};
  assign store_odd = column[0];

  // column pipeline against the store reads
  column_current: assert property (@(posedge clk_core) disable iff (!rst_n)
    read_pipe[2] && $past(store_read, 3) |-> column_pipe[2] == $past(column, 3))
    else $error("the lane flags of a store read were formed from a held column (specification, Eigen schedule)");

  // chip-rate sign against the rotated entries
  function automatic logic real_negative(input logic [31:0] a, input logic [31:0] b);
    logic signed [32:0] real_part;
    real_part = 33'($signed(a[31:16])) * 33'($signed(b[31:16])) + 33'($signed(a[15:0])) * 33'($signed(b[15:0]));
    return real_part[32];
  endfunction

  chip_sign_current: assert property (@(posedge clk_core) disable iff (!rst_n)
    chip_pipe[4] && $past(chip_rotate, 5) |-> product_negative == $past(real_negative(vector_bcast, vector_prev), 4))
    else $error("a chip-rate sign was taken from lane operands that did not hold the rotated entries (specification, Chip rate)");

endmodule
