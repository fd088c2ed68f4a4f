module ifd_peak (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        start,
  input  logic        flux_valid,
  input  logic [63:0] flux_value,
  input  logic        flux_done,
  output logic        done,
  output logic [7:0]  period,
  output logic [5:0]  shift,
  input  logic        next,
  output logic [31:0] peak_word
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SCAN,
    INSERT,
    PREPARE,
    THRESHOLD,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [7:0]  lag;
  logic        last_rising;
  logic        insert_pending;
  logic        final_pending;
  logic        scan_over;

  // slot ring with slot 0 at the head, sorted by value, equal values by lag
  logic [7:0]  slot_lag [8];
  logic [63:0] slot_value [8];
  logic [7:0]  candidate_lag;
  logic [63:0] candidate_value;
  logic [63:0] last_value;
  logic        rising;
  logic        maximum;
  logic        value_greater;
  logic        candidate_wins;
  logic        arrival;
  logic        final_insert;

  assign arrival = (state == SCAN) && flux_valid;
  assign rising = flux_value > last_value;
  assign maximum = (lag != 8'd1) && last_rising && !rising;
  assign value_greater = candidate_value > slot_value[0];

  // equal values keep the smaller lag ahead, also for a slot that an insertion pushes down
  assign candidate_wins = value_greater || ((candidate_value == slot_value[0]) && (candidate_lag < slot_lag[0]));

  // lag 255 is a maximum when it rose, since the value past it counts as 0
  assign final_insert = (state == SCAN) && !insert_pending && final_pending && last_rising;

  // bit length of the top value
  logic [6:0] top_length;

  always_comb begin
    top_length = '0;
    for (int n = 0; n < 64; n++) begin
      if (slot_value[0][n]) begin
        top_length = 7'(n + 1);
      end
    end
  end

  // control
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= '0;
      last_rising    <= 1'b0;
      insert_pending <= 1'b0;
      final_pending  <= 1'b0;
      scan_over      <= 1'b0;
      done           <= 1'b0;
      shift          <= '0;
    end else if (abort) begin
      state          <= IDLE;
      insert_pending <= 1'b0;
      final_pending  <= 1'b0;
      done           <= 1'b0;
    end else begin
      if (arrival) begin
        last_rising <= rising;
        if (maximum) begin
          insert_pending <= 1'b1;
        end
        if (flux_done) begin
          final_pending <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            done  <= 1'b0;
            step  <= '0;
            state <= CLEAR;
          end
        end
        CLEAR: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            last_rising <= 1'b0;
            scan_over   <= 1'b0;
            state       <= SCAN;
          end
        end
        SCAN: begin
          step <= '0;
          if (insert_pending) begin
            insert_pending <= 1'b0;
            state          <= INSERT;
          end else if (final_pending) begin
            final_pending <= 1'b0;
            scan_over     <= 1'b1;
            state         <= last_rising ? INSERT : PREPARE;
          end
        end
        INSERT: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= scan_over ? PREPARE : SCAN;
          end
        end
        PREPARE: begin
          shift  <= (top_length > 7'd24) ? 6'(top_length - 7'd24) : 6'd0;
          step   <= '0;
          state  <= THRESHOLD;
        end
        THRESHOLD: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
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

  // lag count and period
  logic lag_restart;
  logic lag_clk;
  logic period_lower;
  logic period_clk;

  assign lag_restart = (state == CLEAR) && (step == 3'd7);
  assign period_lower = (state == THRESHOLD) && !value_greater && (slot_lag[0] != 8'd0) && ((period == 8'd0) || (slot_lag[0] < period));

  ifd_clock_gate u_lag_gate (
    .clk     (clk_core),
    .enable  (!abort && (arrival || lag_restart)),
    .scan_en (scan_en),
    .gclk    (lag_clk)
  );

  ifd_clock_gate u_period_gate (
    .clk     (clk_core),
    .enable  (!abort && ((state == PREPARE) || period_lower)),
    .scan_en (scan_en),
    .gclk    (period_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (lag_restart) begin
      lag <= 8'd1;
    end else begin
      lag <= lag + 8'd1;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
    end else if (state == PREPARE) begin
      period <= '0;
    end else begin
      period <= slot_lag[0];
    end
  end

  // candidate: a new maximum, then the slot it displaces, then half the top value
  logic last_clk;
  logic candidate_take;
  logic candidate_lag_clk;
  logic candidate_value_clk;

  assign candidate_take = (arrival && maximum) || final_insert || ((state == INSERT) && candidate_wins);

  ifd_clock_gate u_last_gate (
    .clk     (clk_core),
    .enable  ((state == CLEAR) || arrival),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  ifd_clock_gate u_candidate_lag_gate (
    .clk     (clk_core),
    .enable  (candidate_take),
    .scan_en (scan_en),
    .gclk    (candidate_lag_clk)
  );

  ifd_clock_gate u_candidate_value_gate (
    .clk     (clk_core),
    .enable  (candidate_take || (state == PREPARE)),
    .scan_en (scan_en),
    .gclk    (candidate_value_clk)
  );

  always_ff @(posedge last_clk) begin
    if (state == CLEAR) begin
      last_value <= '0;
    end else begin
      last_value <= flux_value;
    end
  end

  always_ff @(posedge candidate_lag_clk) begin
    if (arrival && maximum) begin
      candidate_lag <= lag - 8'd1;
    end else if (final_insert) begin
      candidate_lag <= 8'd255;
    end else begin
      candidate_lag <= slot_lag[0];
    end
  end

  always_ff @(posedge candidate_value_clk) begin
    if ((arrival && maximum) || final_insert) begin
      candidate_value <= last_value;
    end else if ((state == INSERT) && candidate_wins) begin
      candidate_value <= slot_value[0];
    end else begin
      candidate_value <= {1'b0, slot_value[0][63:1]};
    end
  end

  // ring
  logic        ring_shift;
  logic        ring_clk;
  logic [7:0]  tail_lag;
  logic [63:0] tail_value;

  assign ring_shift = (state == CLEAR) || (state == INSERT) || (state == THRESHOLD) || ((state == IDLE) && next);

  always_comb begin
    tail_lag   = slot_lag[0];
    tail_value = slot_value[0];
    if (state == CLEAR) begin
      tail_lag   = '0;
      tail_value = '0;
    end else if (state == INSERT && candidate_wins) begin
      tail_lag   = candidate_lag;
      tail_value = candidate_value;
    end
  end

  ifd_clock_gate u_ring_gate (
    .clk     (clk_core),
    .enable  (ring_shift),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int n = 0; n < 7; n++) begin
      slot_lag[n]   <= slot_lag[n+1];
      slot_value[n] <= slot_value[n+1];
    end
    slot_lag[7]   <= tail_lag;
    slot_value[7] <= tail_value;
  end

  // result word of the head slot
  assign peak_word = {slot_lag[0], 24'(slot_value[0] >> shift)};

endmodule
