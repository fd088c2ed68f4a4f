module ifd_accumulator
  import ifd_pkg::chain_lane;
#(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    abort,
  input  logic                    lag_start,
  input  logic                    first_snapshot,
  input  logic                    hold_ready,
  input  logic [63:0]             hold_word,
  output logic                    hold_shift,
  output logic                    busy,
  input  logic                    flux_start,
  input  logic [2:0]              nlog,
  output logic                    flux_valid,
  output logic [63:0]             flux_value,
  output logic                    flux_done
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    MAGNITUDE,
    SQUARE,
    SHIFT,
    ADD_LOW,
    ADD_HIGH
  } state_t;

  state_t     state;
  logic [5:0] step;
  logic       flux_mode;
  logic [7:0] lag;

  // lag jobs of the holding chain
  logic       pending;
  logic [2:0] position;
  logic [8:0] group_base;
  logic [8:0] job_base;
  logic [2:0] position_lane;
  logic [8:0] position_lag;

  always_comb begin
    position_lane = '0;
    for (int p = 0; p < LANES; p++) begin
      if (position == 3'(p)) begin
        position_lane = 3'(chain_lane(p, LANES));
      end
    end
  end

  assign position_lag = job_base + 9'(position_lane);

  // operands
  logic [63:0]        mean_rdata;
  logic [63:0]        square_rdata;
  logic signed [31:0] lag_re;
  logic signed [31:0] lag_im;
  logic signed [31:0] square_source_re;
  logic signed [31:0] square_source_im;
  logic [31:0]        abs_re;
  logic [31:0]        abs_im;

  assign lag_re = hold_word[63:32];
  assign lag_im = hold_word[31:0];
  assign square_source_re = flux_mode ? mean_rdata[63:32] : lag_re;
  assign square_source_im = flux_mode ? mean_rdata[31:0] : lag_im;
  assign abs_re = square_source_re[31] ? 32'(-square_source_re) : square_source_re;
  assign abs_im = square_source_im[31] ? 32'(-square_source_im) : square_source_im;

  // radix-2 sum of two squares, multiplier bits taken from the low product word
  logic [31:0] multiplicand_re;
  logic [31:0] multiplicand_im;
  logic [31:0] multiplier_im;
  logic [32:0] product_high;
  logic [31:0] product_low;
  logic        carry;
  logic [33:0] partial;

  assign partial = 34'(product_high)
                 + (product_low[0] ? 34'(multiplicand_re) : 34'd0)
                 + (multiplier_im[0] ? 34'(multiplicand_im) : 34'd0);

  // saturating mean sums and the two halves of the square sum
  logic signed [32:0] mean_re_sum;
  logic signed [32:0] mean_im_sum;
  logic [31:0]        mean_re_new;
  logic [31:0]        mean_im_new;
  logic [32:0]        low_sum;
  logic [32:0]        high_sum;
  logic [32:0]        low_difference;
  logic [32:0]        high_difference;

  assign mean_re_sum = 33'($signed(mean_rdata[63:32])) + 33'(lag_re);
  assign mean_im_sum = 33'($signed(mean_rdata[31:0])) + 33'(lag_im);

  always_comb begin
    mean_re_new = mean_re_sum[31:0];
    mean_im_new = mean_im_sum[31:0];
    if (mean_re_sum[32] != mean_re_sum[31]) begin
      mean_re_new = mean_re_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (mean_im_sum[32] != mean_im_sum[31]) begin
      mean_im_new = mean_im_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  assign low_sum = 33'(square_rdata[31:0]) + 33'(product_low);
  assign high_sum = 33'(square_rdata[63:32]) + 33'(product_high[31:0]) + 33'(carry);
  assign low_difference = 33'(square_rdata[31:0]) - 33'(product_low);
  assign high_difference = 33'(square_rdata[63:32]) - 33'(product_high[31:0]) - 33'(carry);

  // macro commands
  logic       command_en;
  logic       command_we;
  logic [7:0] command_addr;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= '0;
      flux_mode    <= 1'b0;
      pending      <= 1'b0;
      position     <= '0;
      command_en   <= 1'b0;
      command_we   <= 1'b0;
      hold_shift   <= 1'b0;
      flux_valid   <= 1'b0;
      flux_done    <= 1'b0;
    end else begin
      command_en <= 1'b0;
      command_we <= 1'b0;
      hold_shift <= 1'b0;
      flux_valid <= 1'b0;
      flux_done  <= 1'b0;

      if (hold_ready) begin
        pending  <= 1'b1;
        position <= '0;
      end

      if (abort) begin
        state     <= IDLE;
        pending   <= 1'b0;
        flux_mode <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (flux_start) begin
              flux_mode <= 1'b1;
              state     <= ISSUE;
            end else if (pending && !hold_ready && !hold_shift) begin
              if (position_lag > 9'd255) begin
                // lanes past lag 255 write nothing
                hold_shift <= 1'b1;
                position   <= position + 3'd1;
                if (position == 3'(LANES - 1)) begin
                  pending <= 1'b0;
                end
              end else begin
                state <= ISSUE;
              end
            end
          end
          ISSUE: begin
            command_en <= 1'b1;
            step       <= '0;
            state      <= flux_mode ? WAIT : MAGNITUDE;
          end
          WAIT: begin
            // read data reaches the data-out registers three cycles after the issue
            step <= step + 6'd1;
            if (step == 6'd1) begin
              state <= MAGNITUDE;
            end
          end
          MAGNITUDE: begin
            step  <= '0;
            state <= SQUARE;
          end
          SQUARE: begin
            step <= step + 6'd1;
            if (step == 6'd31) begin
              step  <= '0;
              state <= (flux_mode && nlog != 3'd0) ? SHIFT : ADD_LOW;
            end
          end
          SHIFT: begin
            step <= step + 6'd1;
            if (step == 6'(nlog - 3'd1)) begin
              state <= ADD_LOW;
            end
          end
          ADD_LOW: begin
            state <= ADD_HIGH;
          end
          ADD_HIGH: begin
            if (flux_mode) begin
              flux_valid <= 1'b1;
              if (lag == 8'd255) begin
                flux_done <= 1'b1;
                flux_mode <= 1'b0;
                state     <= IDLE;
              end else begin
                state <= ISSUE;
              end
            end else begin
              command_en <= 1'b1;
              command_we <= 1'b1;
              hold_shift <= 1'b1;
              position   <= position + 3'd1;
              if (position == 3'(LANES - 1)) begin
                pending <= 1'b0;
              end
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  assign busy = pending | (state != IDLE) | hold_ready | hold_shift;

  // job bases
  logic job_clk;
  logic group_clk;

  ifd_clock_gate u_job_gate (
    .clk     (clk_core),
    .enable  (hold_ready),
    .scan_en (scan_en),
    .gclk    (job_clk)
  );

  ifd_clock_gate u_group_gate (
    .clk     (clk_core),
    .enable  (lag_start | hold_ready),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_base <= '0;
    end else begin
      job_base <= group_base;
    end
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_base <= '0;
    end else if (hold_ready) begin
      group_base <= group_base + 9'(LANES);
    end else begin
      group_base <= '0;
    end
  end

  // lag of the job and the macro address
  logic lag_first;
  logic lag_job;
  logic lag_next;
  logic lag_clk;
  logic address_load;
  logic address_clk;

  assign lag_first = (state == IDLE) && flux_start;
  assign lag_job = (state == IDLE) && !flux_start && pending && !hold_ready && !hold_shift && (position_lag <= 9'd255);
  assign lag_next = (state == ADD_HIGH) && flux_mode && (lag != 8'd255);
  assign address_load = !abort && ((state == ISSUE) || ((state == ADD_HIGH) && !flux_mode));

  ifd_clock_gate u_lag_gate (
    .clk     (clk_core),
    .enable  (!abort && (lag_first || lag_job || lag_next)),
    .scan_en (scan_en),
    .gclk    (lag_clk)
  );

  ifd_clock_gate u_address_gate (
    .clk     (clk_core),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (lag_first) begin
      lag <= 8'd1;
    end else if (lag_job) begin
      lag <= position_lag[7:0];
    end else begin
      lag <= lag + 8'd1;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_addr <= '0;
    end else begin
      command_addr <= lag;
    end
  end

  // datapath
  logic multiplicand_load;
  logic multiplier_load;
  logic high_load;
  logic low_load;
  logic carry_load;
  logic multiplicand_clk;
  logic multiplier_clk;
  logic high_clk;
  logic low_clk;

  assign multiplicand_load = (state == MAGNITUDE) || (state == ADD_LOW);
  assign multiplier_load = (state == MAGNITUDE) || (state == SQUARE) || (state == SHIFT);
  assign high_load = multiplier_load || ((state == ADD_HIGH) && (flux_mode || !first_snapshot));
  assign low_load = multiplier_load
                 || ((state == ADD_LOW) && (flux_mode || !first_snapshot))
                 || ((state == ADD_HIGH) && (flux_mode ? high_difference[32] : (!first_snapshot && high_sum[32])));
  assign carry_load = state == ADD_LOW;

  ifd_clock_gate u_multiplicand_gate (
    .clk     (clk_core),
    .enable  (multiplicand_load),
    .scan_en (scan_en),
    .gclk    (multiplicand_clk)
  );

  ifd_clock_gate u_multiplier_gate (
    .clk     (clk_core),
    .enable  (multiplier_load),
    .scan_en (scan_en),
    .gclk    (multiplier_clk)
  );

  ifd_clock_gate u_high_gate (
    .clk     (clk_core),
    .enable  (high_load),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  ifd_clock_gate u_low_gate (
    .clk     (clk_core),
    .enable  (low_load),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    if (state == MAGNITUDE) begin
      multiplicand_re <= abs_re;
      multiplicand_im <= abs_im;
    end else if (first_snapshot) begin
      // the multiplicands are free now and hold the new mean for the write
      multiplicand_re <= lag_re;
      multiplicand_im <= lag_im;
    end else begin
      multiplicand_re <= mean_re_new;
      multiplicand_im <= mean_im_new;
    end
  end

  always_ff @(posedge multiplier_clk) begin
    if (state == MAGNITUDE) begin
      multiplier_im <= abs_im;
    end else begin
      multiplier_im <= {1'b0, multiplier_im[31:1]};
    end
  end

  always_ff @(posedge high_clk) begin
    case (state)
      MAGNITUDE: product_high <= '0;
      SQUARE: product_high <= partial[33:1];
      SHIFT: product_high <= {1'b0, product_high[32:1]};
      default: begin
        if (flux_mode) begin
          product_high <= high_difference[32] ? 33'd0 : {1'b0, high_difference[31:0]};
        end else begin
          product_high <= high_sum[32] ? {1'b0, 32'hFFFF_FFFF} : {1'b0, high_sum[31:0]};
        end
      end
    endcase
  end

  always_ff @(posedge low_clk) begin
    case (state)
      MAGNITUDE: product_low <= abs_re;
      SQUARE: product_low <= {partial[0], product_low[31:1]};
      SHIFT: product_low <= {product_high[0], product_low[31:1]};
      ADD_LOW: product_low <= flux_mode ? low_difference[31:0] : low_sum[31:0];
      default: product_low <= flux_mode ? 32'd0 : 32'hFFFF_FFFF;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (carry_load) begin
      if (flux_mode) begin
        carry <= low_difference[32];
      end else if (first_snapshot) begin
        carry <= 1'b0;
      end else begin
        carry <= low_sum[32];
      end
    end
  end

  assign flux_value = {product_high[31:0], product_low};

  // both data-out registers load in the cycle after a read
  logic rdata_load;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rdata_load <= 1'b0;
    end else begin
      rdata_load <= command_en & ~command_we;
    end
  end

  ifd_sram_1p256x64 u_accmean (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en),
    .we         (command_we),
    .addr       (command_addr),
    .wdata      ({multiplicand_re, multiplicand_im}),
    .rdata_load (rdata_load),
    .rdata      (mean_rdata)
  );

  ifd_sram_1p256x64 u_accsq (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en),
    .we         (command_we),
    .addr       (command_addr),
    .wdata      ({product_high[31:0], product_low}),
    .rdata_load (rdata_load),
    .rdata      (square_rdata)
  );

  // held registers are never consumed
  lag_data_read: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    state == ADD_LOW && !flux_mode && $past(state == ISSUE, 34) |-> $past(rdata_load, 32))
    else $error("a lag job added accumulator data-out registers that its read had not loaded (specification, Accumulator words)");

  flux_data_read: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    state == MAGNITUDE && flux_mode && $past(state == ISSUE, 3) |-> $past(rdata_load))
    else $error("the flux pass took accumulator data-out registers that its read had not loaded (specification, Fluctuation and peaks)");

endmodule
