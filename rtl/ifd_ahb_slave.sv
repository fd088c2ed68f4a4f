module ifd_ahb_slave #(
  parameter int WORDS = 45
) (
  input  logic                   HCLK,
  input  logic                   HRESETn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   HSEL,
  input  logic [11:0]            HADDR,
  input  logic [1:0]             HTRANS,
  input  logic                   HWRITE,
  input  logic [2:0]             HSIZE,
  input  logic [31:0]            HWDATA,
  input  logic                   HREADY,
  output logic                   HREADYOUT,
  output logic                   HRESP,
  output logic [31:0]            HRDATA,
  output logic                   irq,
  input  logic                   bus_active,
  input  logic                   core_reset_view,
  output logic                   core_reset_req,
  output logic                   start_req,
  input  logic                   start_ack,
  output logic [11:0]            hold_gain,
  output logic [2:0]             hold_nlog,
  output logic [4:0]             hold_symp,
  input  logic                   res_req,
  input  logic [5:0]             res_index,
  input  logic [31:0]            res_data,
  output logic                   res_ack,
  output logic                   report_start,
  input  logic                   reporting,
  input  logic                   report_last,
  output logic [WORDS-1:0][31:0] results
);

  localparam logic [31:0] ID_VALUE = 32'h4946_4401;
  localparam logic [9:0]  ADDR_ID = 10'h000;
  localparam logic [9:0]  ADDR_CTRL = 10'h001;
  localparam logic [9:0]  ADDR_STATUS = 10'h002;
  localparam logic [9:0]  ADDR_GAIN = 10'h003;
  localparam logic [9:0]  ADDR_RUNCFG = 10'h004;
  localparam logic [9:0]  ADDR_START = 10'h005;
  localparam logic [9:0]  ADDR_CORE_RESET = 10'h007;
  localparam logic [3:0]  RESULT_PAGE = 4'h1;
  localparam logic [5:0]  LAST_WORD = 6'(WORDS - 1);

  // address phase
  logic       transfer;
  logic       bad_access;
  logic       start_refused;
  logic       error;
  logic       data_read;
  logic       data_write;
  logic       data_start;
  logic [9:0] data_addr;

  logic       core_reset_write;
  logic       core_reset_seen;
  logic       core_in_reset;
  logic       run;
  logic       done;
  logic       abort;
  logic       irq_en;
  logic       rpt_en;

  // core_reset_view is u_rst_core_hclk's output, which rst_core_n asserts at any time. The slave sees an assertion only
  // through an HCLK register: core_reset_seen, or the CORE_RESET request itself, which is an HCLK register already and
  // reaches the core only outside scan mode. core_reset_seen is set at the first edge at which the view is high and
  // cleared at once when it falls, so a reset asserted again in the cycle after a release is also seen only at the next
  // edge. The release ends core_in_reset at once. So every register of the slave takes the same decision at each edge
  // (Gorgona-IFD specification, Reset-domain crossings). Scan mode keeps the clear off, so that the register shifts.
  logic core_reset_clear_n;

  assign core_reset_clear_n = core_reset_view | scan_mode;

  always_ff @(posedge HCLK or negedge core_reset_clear_n) begin
    if (!core_reset_clear_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= 1'b1;
    end
  end

  assign core_in_reset = (core_reset_req & ~scan_mode) | (core_reset_view & core_reset_seen);

  assign transfer = HSEL & HTRANS[1] & HREADY;
  assign bad_access = (HSIZE != 3'b010) | (HADDR[1:0] != 2'b00);
  // a START behind a CORE_RESET write would be accepted and then lost to the reset, so it is refused from the write's data phase on
  assign start_refused = HWRITE & (HADDR[11:2] == ADDR_START) & (run | data_start | core_in_reset | core_reset_write | core_reset_req);
  assign error = bad_access | start_refused;

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      data_start <= 1'b0;
    end else begin
      data_read <= transfer & ~HWRITE & ~error;
      data_write <= transfer & HWRITE & ~error;
      data_start <= transfer & HWRITE & ~error & (HADDR[11:2] == ADDR_START);
    end
  end

  // the data phase address holds between transfers
  logic address_load;
  logic address_clk;

  assign address_load = transfer;

  ifd_clock_gate u_address_gate (
    .clk     (HCLK),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge HRESETn) begin
    if (!HRESETn) begin
      data_addr <= 10'd0;
    end else begin
      data_addr <= HADDR[11:2];
    end
  end

  data_phase_address: assert property (@(posedge HCLK) disable iff (!HRESETn)
    transfer |=> data_addr === $past(HADDR[11:2]))
    else $error("a data phase decoded an address that its transfer had not loaded (Gorgona-IFD interface, AHB-Lite slave)");

  // two-cycle ERROR response
  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      HREADYOUT <= 1'b1;
      HRESP <= 1'b0;
    end else begin
      HREADYOUT <= ~(transfer & error);
      HRESP <= (transfer & error) | ~HREADYOUT;
    end
  end

  // control and configuration registers
  logic [11:0] gain;
  logic [2:0]  nlog;
  logic [4:0]  symp;
  logic        gain_write;
  logic        runcfg_write;
  logic        gain_clk;
  logic        runcfg_clk;

  assign gain_write = data_write & (data_addr == ADDR_GAIN);
  assign runcfg_write = data_write & (data_addr == ADDR_RUNCFG);

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      irq_en <= 1'b0;
      rpt_en <= 1'b1;
    end else if (data_write) begin
      if (data_addr == ADDR_CTRL) begin
        irq_en <= HWDATA[1];
        rpt_en <= HWDATA[2];
      end
    end
  end

  ifd_clock_gate u_gain_gate (
    .clk     (HCLK),
    .enable  (gain_write),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  ifd_clock_gate u_runcfg_gate (
    .clk     (HCLK),
    .enable  (runcfg_write),
    .scan_en (scan_en),
    .gclk    (runcfg_clk)
  );

  always_ff @(posedge gain_clk or negedge HRESETn) begin
    if (!HRESETn) begin
      gain <= 12'h040;
    end else begin
      gain <= HWDATA[11:0];
    end
  end

  always_ff @(posedge runcfg_clk or negedge HRESETn) begin
    if (!HRESETn) begin
      nlog <= 3'd0;
      symp <= 5'd0;
    end else begin
      nlog <= HWDATA[2:0];
      symp <= HWDATA[12:8];
    end
  end

  // run copy, held for the core from START to the next START
  logic run_rpt_en;

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      hold_gain <= 12'd0;
      hold_nlog <= 3'd0;
      hold_symp <= 5'd0;
      run_rpt_en <= 1'b0;
    end else if (data_start) begin
      hold_gain <= gain;
      hold_nlog <= nlog;
      hold_symp <= symp;
      run_rpt_en <= rpt_en;
    end
  end

  // software core reset, four HCLK cycles from the end of the write
  // HRESETn clears the request only through hclk_active, so the core never sees a clear pulse shorter than one HCLK period
  logic [1:0] core_reset_count;

  assign core_reset_write = data_write & (data_addr == ADDR_CORE_RESET);

  always_ff @(posedge HCLK) begin
    if (!bus_active) begin
      core_reset_req <= 1'b0;
      core_reset_count <= 2'd0;
    end else if (core_reset_write) begin
      core_reset_req <= 1'b1;
      core_reset_count <= 2'd3;
    end else if (core_reset_count != 2'd0) begin
      core_reset_count <= core_reset_count - 2'd1;
    end else begin
      core_reset_req <= 1'b0;
    end
  end

  // start request, raised only once the previous acknowledge is seen low
  logic start_pending;

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else if (core_in_reset) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else if (start_req & start_ack) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else begin
      if (data_start) begin
        start_pending <= 1'b1;
      end
      if (start_pending & ~start_ack) begin
        start_req <= 1'b1;
      end
    end
  end

  // result words from the core
  logic             store;
  logic             last_stored;
  logic [WORDS-1:0] word_enable;

  // no word is stored once the core is seen in reset, while the synchronized request lasts two more edges
  assign store = res_req & ~res_ack & run & ~reporting & ~core_in_reset;
  assign last_stored = store & (res_index == LAST_WORD);

  // the report starts at the edge that sets DONE, so no abort can fall between the two
  assign report_start = last_stored & run_rpt_en;

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      res_ack <= 1'b0;
    end else if (res_req & ~res_ack) begin
      res_ack <= 1'b1;
    end else if (~res_req & res_ack) begin
      res_ack <= 1'b0;
    end
  end

  // each result word is loaded through its own clock gate, which saves the hold multiplexers
  for (genvar k = 0; k < WORDS; k++) begin : g_result
    logic        word_clock;
    logic [31:0] word_q;

    assign word_enable[k] = store & (res_index == 6'(k));

    ifd_clock_gate u_gate (
      .clk     (HCLK),
      .enable  (word_enable[k]),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock or negedge HRESETn) begin
      if (!HRESETn) begin
        word_q <= 32'd0;
      end else begin
        word_q <= res_data;
      end
    end

    assign results[k] = word_q;
  end

  // status
  logic abort_set;
  logic write_status;
  logic run_next;
  logic done_next;
  logic abort_next;
  logic irq_en_next;

  assign abort_set = core_in_reset & run & ~reporting;
  assign write_status = data_write & (data_addr == ADDR_STATUS);

  always_comb begin
    run_next = run;
    if (data_start) begin
      run_next = 1'b1;
    end else if (abort_set | report_last | (last_stored & ~run_rpt_en)) begin
      run_next = 1'b0;
    end

    // a set wins over a clear in the same cycle
    done_next = done;
    if (last_stored) begin
      done_next = 1'b1;
    end else if (data_start | (write_status & HWDATA[1])) begin
      done_next = 1'b0;
    end

    abort_next = abort;
    if (abort_set) begin
      abort_next = 1'b1;
    end else if (data_start | (write_status & HWDATA[2])) begin
      abort_next = 1'b0;
    end

    irq_en_next = irq_en;
    if (data_write & (data_addr == ADDR_CTRL)) begin
      irq_en_next = HWDATA[1];
    end
  end

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      run <= 1'b0;
      done <= 1'b0;
      abort <= 1'b0;
      irq <= 1'b0;
    end else begin
      run <= run_next;
      done <= done_next;
      abort <= abort_next;
      irq <= irq_en_next & (done_next | abort_next);
    end
  end

  // read data, selected by the data phase address
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (data_addr)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CTRL: read_word = {29'd0, rpt_en, irq_en, 1'b0};
      ADDR_STATUS: read_word = {27'd0, reporting, core_in_reset, abort, done, run};
      ADDR_GAIN: read_word = {20'd0, gain};
      ADDR_RUNCFG: read_word = {19'd0, symp, 5'd0, nlog};
      default: begin
        for (int k = 0; k < WORDS; k++) begin
          if (data_addr == {RESULT_PAGE, 6'(k)}) begin
            read_word = results[k];
          end
        end
      end
    endcase
  end

  assign HRDATA = data_read ? read_word : 32'd0;

  // HTRANS[0] and the upper write data bits carry nothing for this slave
  logic unused_inputs;

  assign unused_inputs = ^{HTRANS[0], HWDATA[31:13]};

endmodule
