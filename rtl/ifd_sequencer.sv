module ifd_sequencer
  import ifd_pkg::MODE_LAG, ifd_pkg::MODE_COV, ifd_pkg::MODE_EIGEN;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hclk_in_reset,
  input  logic        start_req,
  output logic        start_ack,
  input  logic [11:0] hold_gain,
  input  logic [2:0]  hold_nlog,
  input  logic [4:0]  hold_symp,
  output logic        cap_enable,
  output logic        busy,
  input  logic        full,
  input  logic [5:0]  snap_phase,
  output logic [11:0] run_gain,
  output logic [4:0]  run_symp,
  output logic [2:0]  run_nlog,
  output logic        abort,
  output logic [1:0]  mode,
  output logic        first_snapshot,
  output logic [5:0]  period,
  output logic [5:0]  cov_offset,
  output logic        lag_start,
  input  logic        lag_done,
  input  logic        accumulator_busy,
  output logic        cov_start,
  input  logic        cov_done,
  input  logic        rmw_busy,
  output logic        solve_start,
  input  logic        eigen_done,
  input  logic        peak_done,
  output logic [31:0] cycle_count,
  input  logic [7:0]  symbol_period,
  input  logic [5:0]  peak_shift,
  input  logic [7:0]  chip_changes,
  input  logic [7:0]  chip_length,
  input  logic [31:0] peak_word,
  output logic        peak_next,
  input  logic [4:0]  store_exponent,
  input  logic [7:0]  vector_shift,
  input  logic [31:0] vector_word,
  output logic        vector_next,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] rmw_issue_stamp,
  input  logic [31:0] rmw_write_stamp,
  output logic        res_req,
  output logic [5:0]  res_index,
  output logic [31:0] res_data,
  input  logic        res_ack
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_FULL,
    LAG,
    LAG_DRAIN,
    COVARIANCE,
    RELEASE,
    SOLVE_DRAIN,
    SOLVE,
    SEND,
    WAIT_ACK
  } state_t;

  state_t     state;
  logic [7:0] snapshot;
  logic [4:0] drain_count;
  logic       last_snapshot;

  assign abort = hclk_in_reset;
  assign period = 6'd32 + 6'(run_symp);
  assign last_snapshot = snapshot == ((8'd1 << run_nlog) - 8'd1);
  assign first_snapshot = snapshot == 8'd0;

  // free-running cycle stamp
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // result word of the current index
  logic [31:0] word;

  always_comb begin
    if (res_index == 6'd0) begin
      word = {2'b00, peak_shift, chip_changes, chip_length, symbol_period};
    end else if (res_index <= 6'd8) begin
      word = peak_word;
    end else if (res_index == 6'd9) begin
      word = {16'd0, vector_shift, 3'd0, store_exponent};
    end else if (res_index <= 6'd41) begin
      word = vector_word;
    end else if (res_index == 6'd42) begin
      word = solve_cycles;
    end else if (res_index == 6'd43) begin
      word = rmw_issue_stamp;
    end else begin
      word = rmw_write_stamp;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      start_ack   <= 1'b0;
      cap_enable  <= 1'b0;
      busy        <= 1'b0;
      run_gain    <= '0;
      run_symp    <= '0;
      run_nlog    <= '0;
      mode        <= MODE_LAG;
      cov_offset  <= '0;
      drain_count <= '0;
      lag_start   <= 1'b0;
      cov_start   <= 1'b0;
      solve_start <= 1'b0;
      peak_next   <= 1'b0;
      vector_next <= 1'b0;
      res_req     <= 1'b0;
    end else begin
      lag_start   <= 1'b0;
      cov_start   <= 1'b0;
      solve_start <= 1'b0;
      peak_next   <= 1'b0;
      vector_next <= 1'b0;

      if (!start_req) begin
        start_ack <= 1'b0;
      end

      // outside processing every full buffer is taken and released unread
      if (state != LAG && state != LAG_DRAIN && state != COVARIANCE && state != RELEASE) begin
        busy <= full;
      end

      if (abort) begin
        state      <= IDLE;
        cap_enable <= 1'b0;
        res_req    <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start_req && !start_ack) begin
              start_ack  <= 1'b1;
              cap_enable <= 1'b1;
              run_gain   <= hold_gain;
              run_symp   <= hold_symp;
              run_nlog   <= hold_nlog;
              state      <= WAIT_FULL;
            end
          end
          WAIT_FULL: begin
            if (full && !busy) begin
              busy       <= 1'b1;
              cov_offset <= (snap_phase == 6'd0) ? 6'd0 : period - snap_phase;
              if (last_snapshot) begin
                cap_enable <= 1'b0;
              end
              mode      <= MODE_LAG;
              lag_start <= 1'b1;
              state     <= LAG;
            end
          end
          LAG: begin
            if (lag_done) begin
              drain_count <= '0;
              state       <= LAG_DRAIN;
            end
          end
          LAG_DRAIN: begin
            // the last group's sums reach the holding chain a few cycles after its last read
            if (drain_count != 5'd16) begin
              drain_count <= drain_count + 5'd1;
            end else if (!accumulator_busy) begin
              mode      <= MODE_COV;
              cov_start <= 1'b1;
              state     <= COVARIANCE;
            end
          end
          COVARIANCE: begin
            if (cov_done) begin
              state <= RELEASE;
            end
          end
          RELEASE: begin
            if (!full) begin
              busy <= 1'b0;
              if (last_snapshot) begin
                drain_count <= '0;
                state       <= SOLVE_DRAIN;
              end else begin
                state <= WAIT_FULL;
              end
            end
          end
          SOLVE_DRAIN: begin
            // the last row's read-modify-writes finish before the store exponent is taken
            if (drain_count != 5'd16) begin
              drain_count <= drain_count + 5'd1;
            end else if (!rmw_busy) begin
              mode        <= MODE_EIGEN;
              solve_start <= 1'b1;
              state       <= SOLVE;
            end
          end
          SOLVE: begin
            if (eigen_done && peak_done && !solve_start) begin
              state <= SEND;
            end
          end
          SEND: begin
            if (!res_ack && !peak_next && !vector_next) begin
              res_req <= 1'b1;
              state   <= WAIT_ACK;
            end
          end
          WAIT_ACK: begin
            if (res_ack) begin
              res_req     <= 1'b0;
              peak_next   <= (res_index >= 6'd1) && (res_index <= 6'd8);
              vector_next <= (res_index >= 6'd10) && (res_index <= 6'd41);
              if (res_index == 6'd44) begin
                state <= IDLE;
              end else begin
                state <= SEND;
              end
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // the result word and its index are data for the bus side: loaded when a word is requested and held through its
  // handshake, with no reset, so that a core reset cannot change them while the slave may still store them
  // (Gorgona-IFD specification, Reset-domain crossings); only res_req keeps the core reset
  logic res_first;
  logic res_load;
  logic res_advance;

  assign res_first = !abort && state == SOLVE && eigen_done && peak_done && !solve_start;
  assign res_load = !abort && state == SEND && !res_ack && !peak_next && !vector_next;
  assign res_advance = !abort && state == WAIT_ACK && res_ack && res_index != 6'd44;

  always_ff @(posedge clk_core) begin
    if (res_first) begin
      res_index <= '0;
    end else if (res_advance) begin
      res_index <= res_index + 6'd1;
    end
    if (res_load) begin
      res_data <= word;
    end
  end

  // snapshot count of the run
  logic snapshot_begin;
  logic snapshot_next;
  logic snapshot_clk;

  assign snapshot_begin = state == IDLE && start_req && !start_ack;
  assign snapshot_next = state == RELEASE && !full && !last_snapshot;

  ifd_clock_gate u_snapshot_gate (
    .clk     (clk_core),
    .enable  (!abort && (snapshot_begin || snapshot_next)),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (snapshot_begin) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot + 8'd1;
    end
  end

  // macro jobs around the first snapshot
  logic waiting_first;

  assign waiting_first = state == WAIT_FULL && first_snapshot;

  no_job_starts: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    waiting_first |-> !$rose(accumulator_busy) && !$rose(rmw_busy))
    else $error("a macro job started while the sequencer waited for the first snapshot of a run (specification, Run control, Sequencer)");

  no_job_at_first: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    waiting_first && full && !busy |-> !accumulator_busy && !rmw_busy)
    else $error("a macro job was under way when a run took its first snapshot (specification, Run control, Sequencer)");

endmodule
