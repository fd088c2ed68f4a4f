module ifd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  output logic        smp_ready,
  input  logic        cap_enable,
  input  logic        busy,
  input  logic [11:0] run_gain,
  input  logic [4:0]  run_symp,
  output logic        full,
  output logic [5:0]  snap_phase,
  output logic        write_en,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data
);

  localparam logic [8:0] LAST_BUT_ONE = 9'd510;

  // run parameters, taken from the core's run copy as cap_enable is seen rising
  logic        cap_enable_q;
  logic        run_begin;
  logic [11:0] gain;
  logic [5:0]  period_last;

  assign run_begin = cap_enable & ~cap_enable_q;

  // gain and period_last are destinations of the run parameters' crossing, so they stay on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_enable_q <= 1'b0;
      gain <= 12'd0;
      period_last <= 6'd31;
    end else begin
      cap_enable_q <= cap_enable;
      if (run_begin) begin
        gain <= run_gain;
        period_last <= {1'b0, run_symp} + 6'd31;
      end
    end
  end

  // snapshot framing at the port
  logic       accept;
  logic       start_accept;
  logic       sample_accept;
  logic       complete;
  logic       snapshot_open;
  logic [8:0] next_index;
  logic       last_sample;
  logic       done;
  logic       index_clk;

  assign accept = smp_valid & smp_ready & cap_enable;
  assign start_accept = accept & smp_start;
  assign sample_accept = accept & ~smp_start & snapshot_open;
  assign complete = sample_accept & last_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_open <= 1'b0;
    end else begin
      snapshot_open <= cap_enable & (start_accept | (snapshot_open & ~complete));
    end
  end

  ifd_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (start_accept | sample_accept),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 9'd0;
      last_sample <= 1'b0;
    end else if (start_accept) begin
      next_index <= 9'd1;
      last_sample <= 1'b0;
    end else begin
      next_index <= next_index + 9'd1;
      last_sample <= (next_index == LAST_BUT_ONE);
    end
  end

  // smp_ready stays low from the 512th sample until the core has released the buffers
  // the copies of cap_enable and busy come through separate synchronizers, whose first stages can take one change of
  // both at edges one apart, as a core reset during processing does; smp_ready therefore rises only once busy has been
  // seen low at two edges. busy_before resets to 0, as the spare flop that holds it in the layout does, which changes
  // nothing, since the busy copy itself restarts at 1
  logic busy_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      done <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
      smp_ready <= cap_enable & ~busy & ~busy_before & ~done & ~complete;
      if (complete) begin
        done <= 1'b1;
      end else if (full & busy) begin
        done <= 1'b0;
      end
    end
  end

  // code phase, counted in sample clock cycles modulo P
  logic [5:0] phase_count;
  logic [5:0] start_phase;
  logic       first_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= 6'd0;
      start_phase <= 6'd0;
      first_done <= 1'b0;
    end else begin
      if (start_accept & ~first_done) begin
        phase_count <= 6'd1;
      end else if (phase_count == period_last) begin
        phase_count <= 6'd0;
      end else begin
        phase_count <= phase_count + 6'd1;
      end

      // every restart before the first complete snapshot moves the phase origin
      if (start_accept) begin
        start_phase <= first_done ? phase_count : 6'd0;
      end

      if (run_begin) begin
        first_done <= 1'b0;
      end else if (complete) begin
        first_done <= 1'b1;
      end
    end
  end

  // port registers
  logic              port_valid;
  logic              port_last;
  logic [8:0]        port_addr;
  logic signed [11:0] port_i;
  logic signed [11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= start_accept | sample_accept;
      port_last <= complete;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= start_accept ? 9'd0 : next_index;
    port_i <= smp_data[23:12];
    port_q <= smp_data[11:0];
  end

  // gain scaling, floor(part * G / 64) clamped to +-32767
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;

  function automatic logic [15:0] saturate(input logic signed [18:0] shifted);
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -19'sd32767) begin
      return 16'h8001;
    end else begin
      return shifted[15:0];
    end
  endfunction

  assign product_i = port_i * $signed({1'b0, gain});
  assign product_q = port_q * $signed({1'b0, gain});
  assign scaled_i = saturate(19'(product_i >>> 6));
  assign scaled_q = saturate(19'(product_q >>> 6));

  // write port of both capture buffers
  logic write_last;
  logic write_load;
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_en <= port_valid;
      write_last <= port_last;
    end
  end

  // address and data hold between writes
  assign write_load = port_valid;

  ifd_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= port_addr;
    write_data <= {scaled_i, scaled_q};
  end

  write_port_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    port_valid |=> write_addr === $past(port_addr) && write_data === $past({scaled_i, scaled_q}))
    else $error("a capture buffer write took an address or sample other than the accepted one (specification, Capture)");

  // full rises at the edge that writes the 512th sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      if (write_en & write_last) begin
        full <= 1'b1;
      end else if (busy) begin
        full <= 1'b0;
      end
    end
  end

  // the snapshot phase is data for the core and has no reset, so that a lone sample reset cannot change it while
  // the core may still take the buffer (specification, Reset-domain crossings)
  always_ff @(posedge clk) begin
    if (write_en & write_last) begin
      snap_phase <= start_phase;
    end
  end

endmodule
