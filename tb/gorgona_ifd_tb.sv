`timescale 1ns/1ps

module gorgona_ifd_tb;

  localparam int SAMPLES = 512;
  localparam int SNAPSHOT_WORDS = 1 + SAMPLES;
  localparam int MODEL_WORDS = 42;
  localparam int RESULT_WORDS = 45;
  localparam int IMAGE_WORDS = 4 + 128 * SNAPSHOT_WORDS + MODEL_WORDS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_RUNCFG = 12'h010;
  localparam logic [11:0] ADDR_START = 12'h014;
  localparam logic [11:0] ADDR_CORE_RESET = 12'h01C;
  localparam logic [11:0] ADDR_RESULT = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4946_4401;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h0000_0002;
  localparam logic [31:0] CTRL_RPT_EN = 32'h0000_0004;
  localparam logic [31:0] STATUS_RUN = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_ABORT = 32'h0000_0004;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_REPORTING = 32'h0000_0010;

  // lag phase of five lanes, the shortest that the lane range allows
  localparam int MIN_LAG_CYCLES = 19994;
  localparam int SOLVE_MIN_CYCLES = 16 * 16 * 32;
  localparam int SOLVE_LIMIT_CYCLES = 10000;
  localparam int SNAPSHOT_LIMIT_CYCLES = 147456 / ifd_pkg::LANES;
  localparam int RMW_LIMIT_CYCLES = 5;
  localparam int RMW_CYCLES = 4;

  // clocks
  real core_period = 8.7;
  real sample_period = 12.5;
  real hclk_period = 20.0;

  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic HCLK = 1'b0;

  // the offsets keep edges of different clocks from ever coinciding
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.0;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #2.13;
    forever #(hclk_period / 2.0) HCLK = ~HCLK;
  end

  // ports
  // resets start high and fall before the first clock edge, so that every asynchronous reset sees an edge
  logic        rst_sample_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        HRESETn = 1'b1;
  logic [23:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  wire         smp_ready;
  logic        HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0]  HTRANS = 2'b00;
  logic        HWRITE = 1'b0;
  logic [2:0]  HSIZE = 3'd2;
  logic [31:0] HWDATA = '0;
  wire         HREADY;
  wire         HREADYOUT;
  wire         HRESP;
  wire  [31:0] HRDATA;
  wire         irq;
  wire  [31:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // another slave on the bus may hold HREADY low
  logic        bus_wait = 1'b0;
  assign HREADY = HREADYOUT && !bus_wait;

  gorgona_ifd dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .smp_ready    (smp_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .HCLK         (HCLK),
    .HRESETn      (HRESETn),
    .HSEL         (HSEL),
    .HADDR        (HADDR),
    .HTRANS       (HTRANS),
    .HWRITE       (HWRITE),
    .HSIZE        (HSIZE),
    .HWDATA       (HWDATA),
    .HREADY       (HREADY),
    .HREADYOUT    (HREADYOUT),
    .HRESP        (HRESP),
    .HRDATA       (HRDATA),
    .irq          (irq),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // failures
  string test_name = "none";
  int failures = 0;
  bit keep_going = 1'b0;

  // a failed run ends with exit status 1 in every simulator, so a make target can take the status as its verdict
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
    if (!keep_going) $fatal(1, "%s stops at its first failure", test_name);
  endfunction

  function automatic void note(string message);
    $display("%s: %s (at %0.1f ns)", test_name, message, $realtime);
  endfunction

  // xorshift, so that runs repeat in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // case image
  logic [32:0] image [IMAGE_WORDS];
  string case_name = "";
  int case_gain;
  int case_nlog;
  int case_symp;
  int case_snapshots;
  int case_period;

  task automatic load_case(string name);
    int last;
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = {1'b1, 32'h0};
    $readmemh({"tests/cases/", name, ".hex"}, image);
    case_name = name;
    if (image[0][32]) begin
      fail($sformatf("case %s is missing or empty", name));
      return;
    end
    case_gain = int'(image[0][31:0]);
    case_nlog = int'(image[1][31:0]);
    case_symp = int'(image[2][31:0]);
    case_snapshots = int'(image[3][31:0]);
    case_period = 32 + case_symp;
    if (case_gain > 4095 || case_nlog > 7 || case_symp > 31 || case_snapshots != (1 << case_nlog)) begin
      fail($sformatf("case %s has a bad header", name));
      return;
    end
    last = 4 + case_snapshots * SNAPSHOT_WORDS + MODEL_WORDS;
    if (image[last - 1][32] || !image[last][32]) fail($sformatf("case %s has the wrong length", name));
    for (int k = 0; k < case_snapshots; k++)
      if (snapshot_phase(k) >= case_period) fail($sformatf("case %s: code phase of snapshot %0d exceeds P", name, k));
  endtask

  function automatic int snapshot_phase(int k);
    return int'(image[4 + k * SNAPSHOT_WORDS][31:0]);
  endfunction

  function automatic logic [23:0] snapshot_sample(int k, int n);
    return image[4 + k * SNAPSHOT_WORDS + 1 + n][23:0];
  endfunction

  function automatic logic [31:0] expected_word(int w);
    return image[4 + case_snapshots * SNAPSHOT_WORDS + w][31:0];
  endfunction

  function automatic logic [31:0] case_runcfg();
    return {19'd0, case_symp[4:0], 5'd0, case_nlog[2:0]};
  endfunction

  // CORE_RESET request as the bus sets it: loaded at the edge that ends a write's data phase and held for four
  // cycles, cleared by HRESETn as sampled on HCLK, and kept off in scan mode
  localparam int REQUEST_CYCLES = 4;
  bit request_write = 1'b0;
  bit request_bus_active = 1'b0;
  int request_left = 0;

  always @(posedge HCLK) begin
    if (!request_bus_active || scan_mode) request_left = 0;
    else if (request_write && HREADY && HRESETn) request_left = REQUEST_CYCLES;
    else if (request_left > 0) request_left--;
    request_write = HRESETn && HSEL && HTRANS[1] && HREADY && HWRITE && HSIZE == 3'd2 && HADDR == ADDR_CORE_RESET;
    request_bus_active = HRESETn;
  end

  // core cycles, in all and since the core's reset input was last released, by rst_core_n or by the request,
  // as the design's cycle stamps count them
  longint core_edges = 0;
  longint core_stamp = 0;
  realtime last_core_edge = 0.0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    last_core_edge = $realtime;
    core_stamp = (rst_core_n && request_left == 0) ? core_stamp + 1 : 0;
  end

  // sample bus monitor
  bit checks_on = 1'b0;
  int unsigned sample_edges = 0;
  realtime last_sample_edge = 0.0;
  bit sample_accepted = 1'b0;
  bit snapshot_open = 1'b0;
  int snapshot_fill = 0;
  int snapshots_captured = 0;
  int run_snapshots = 0;
  bit origin_valid = 1'b0;
  int unsigned origin_edge = 0;
  longint start_edges [$];
  longint capture_end_edges = 0;
  longint capture_end_stamp = 0;
  realtime capture_end_time = 0.0;
  bit ready_must_fall = 1'b0;
  bit ready_low_expected = 1'b1;
  bit ready_check_on = 1'b1;

  always @(posedge clk_sample) begin
    sample_edges = sample_edges + 1;
    last_sample_edge = $realtime;
    sample_accepted = 1'b0;
    if (checks_on && $isunknown(smp_ready)) fail("smp_ready is unknown");
    if (!rst_sample_n) begin
      if (smp_ready !== 1'b0) fail("smp_ready is high while rst_sample_n is low");
      snapshot_open = 1'b0;
      snapshot_fill = 0;
      ready_must_fall = 1'b0;
    end else begin
      if (ready_must_fall && smp_ready === 1'b1) fail("smp_ready is still high in the cycle after the 512th sample");
      ready_must_fall = 1'b0;
      if (checks_on && ready_check_on && ready_low_expected && smp_ready === 1'b1)
        fail("smp_ready is high while no snapshot of a run is due");
      if (snapshot_open && smp_ready !== 1'b1) snapshot_open = 1'b0;
      if (smp_valid && smp_ready === 1'b1) begin
        sample_accepted = 1'b1;
        if (smp_start) begin
          if (!origin_valid) begin
            origin_valid = 1'b1;
            origin_edge = sample_edges;
          end
          snapshot_open = 1'b1;
          snapshot_fill = 0;
          start_edges.push_back(core_edges);
        end
        if (snapshot_open) begin
          snapshot_fill++;
          if (snapshot_fill == SAMPLES) begin
            snapshot_open = 1'b0;
            snapshot_fill = 0;
            snapshots_captured++;
            capture_end_edges = core_edges;
            capture_end_stamp = core_stamp;
            capture_end_time = $realtime;
            ready_must_fall = 1'b1;
            if (snapshots_captured >= run_snapshots) ready_low_expected = 1'b1;
          end
        end
      end
    end
  end

  // bus and report monitor
  int unsigned hclk_edges = 0;
  realtime last_hclk_edge = 0.0;
  bit error_first = 1'b0;
  bit report_stalled = 1'b0;
  logic [31:0] stalled_word;
  logic [31:0] report_words [$];
  bit report_allowed = 1'b0;
  bit irq_low_expected = 1'b0;

  always @(posedge HCLK) begin
    hclk_edges = hclk_edges + 1;
    last_hclk_edge = $realtime;
    if (!HRESETn) begin
      if (HREADYOUT !== 1'b1 || HRESP !== 1'b0) fail("HREADYOUT is not high or HRESP not low while HRESETn is low");
      if (rpt_valid !== 1'b0) fail("rpt_valid is high while HRESETn is low");
      error_first = 1'b0;
      report_stalled = 1'b0;
    end else if (checks_on) begin
      if ($isunknown({HREADYOUT, HRESP, irq, rpt_valid})) fail("a control output of the bus or report is unknown");
      if (error_first && !(HRESP === 1'b1 && HREADYOUT === 1'b1)) fail("ERROR response does not end with HREADYOUT high and HRESP high");
      if (!error_first && HRESP === 1'b1 && HREADYOUT === 1'b1) fail("ERROR response has no first cycle");
      if (HREADYOUT === 1'b0 && HRESP !== 1'b1) fail("wait state without ERROR");
      error_first = (HRESP === 1'b1 && HREADYOUT === 1'b0);
      if (irq_low_expected && irq === 1'b1) fail("irq is high while IRQ_EN is 0");
      if (report_stalled && (rpt_valid !== 1'b1 || rpt_data !== stalled_word))
        fail($sformatf("report word %0d changed or was dropped before it was accepted", report_words.size()));
      if (rpt_valid === 1'b1) begin
        if (!report_allowed) fail("rpt_valid is high where no report is due");
        if ($isunknown(rpt_data)) fail("rpt_data is unknown while rpt_valid is high");
        if (rpt_ready) report_words.push_back(rpt_data);
      end
      report_stalled = (rpt_valid === 1'b1) && !rpt_ready;
      stalled_word = rpt_data;
    end
  end

  // report receiver
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  int ready_mode = READY_ALWAYS;

  initial forever begin
    @(posedge HCLK);
    #1;
    case (ready_mode)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_RANDOM: rpt_ready = random_next()[7:6] != 2'b00;
      default: ;
    endcase
  end

  // clock steps, each ending 1 ns after the edge
  task automatic hclk_wait(int cycles = 1);
    repeat (cycles) @(posedge HCLK);
    #1;
  endtask

  task automatic sample_wait(int cycles = 1);
    repeat (cycles) @(posedge clk_sample);
    #1;
  endtask

  task automatic core_wait(int cycles = 1);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  task automatic hclk_align();
    if ($realtime - last_hclk_edge < 0.999 || $realtime - last_hclk_edge > 1.001) hclk_wait(1);
  endtask

  task automatic sample_align();
    if ($realtime - last_sample_edge < 0.999 || $realtime - last_sample_edge > 1.001) sample_wait(1);
  endtask

  // bus master
  logic        pipe_write [8];
  logic [11:0] pipe_addr [8];
  logic [31:0] pipe_wdata [8];
  logic [2:0]  pipe_size [8];
  logic [31:0] pipe_rdata [8];
  bit          pipe_error [8];

  // each address phase overlaps the data phase of the one before
  task automatic ahb_run(int count);
    int issue = 0;
    int data = -1;
    int stall = 0;
    hclk_align();
    for (int i = 0; i < count; i++) pipe_error[i] = 1'b0;
    while (issue < count || data >= 0) begin
      if (issue < count) begin
        HSEL = 1'b1;
        HTRANS = 2'b10;
        HADDR = pipe_addr[issue];
        HWRITE = pipe_write[issue];
        HSIZE = pipe_size[issue];
      end else begin
        HSEL = 1'b0;
        HTRANS = 2'b00;
        HADDR = 12'hFFC;
        HWRITE = 1'b0;
      end
      HWDATA = (data >= 0) ? pipe_wdata[data] : random_next();
      if (data >= 0 && HRESP === 1'b1) pipe_error[data] = 1'b1;
      if (HREADYOUT === 1'b1) begin
        if (data >= 0) begin
          pipe_rdata[data] = HRDATA;
          if (!pipe_write[data] && $isunknown(HRDATA)) fail($sformatf("HRDATA is unknown on a read of 0x%03h", pipe_addr[data]));
        end
        data = (issue < count) ? issue : -1;
        if (issue < count) issue++;
        stall = 0;
      end else begin
        stall++;
        if (stall > 2) begin
          fail("HREADYOUT stays low");
          break;
        end
      end
      hclk_wait(1);
    end
    HSEL = 1'b0;
    HTRANS = 2'b00;
  endtask

  function automatic void pipe_set(int i, bit write, logic [11:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    pipe_write[i] = write;
    pipe_addr[i] = addr;
    pipe_wdata[i] = value;
    pipe_size[i] = size;
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] value, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
    pipe_set(0, 1'b1, addr, value, size);
    ahb_run(1);
    if (pipe_error[0] != expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h (HSIZE %0d) gave %s, %s expected", value, addr, size,
                     pipe_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] value, input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    pipe_set(0, 1'b0, addr, 32'h0, size);
    ahb_run(1);
    value = pipe_rdata[0];
    if (pipe_error[0] != expect_error)
      fail($sformatf("read of 0x%03h (HSIZE %0d) gave %s, %s expected", addr, size,
                     pipe_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (pipe_error[0] && value !== 32'h0) fail($sformatf("read of 0x%03h with ERROR returned 0x%08h, not 0", addr, value));
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, 0x%08h expected (mask 0x%08h)", addr, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string when);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("STATUS is 0x%02h %s, 0x%02h expected under mask 0x%02h", status, when, expected & mask, mask));
  endtask

  // waits for every bit of mask to equal value, polling STATUS
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int timeout_cycles, string what, output logic [31:0] status);
    int waited = 0;
    forever begin
      read_status(status);
      if ((status & mask) === (value & mask)) break;
      if (waited > timeout_cycles) begin
        fail($sformatf("timed out after %0d HCLK cycles waiting for %s (STATUS 0x%02h)", waited, what, status));
        break;
      end
      hclk_wait(14);
      waited += 16;
    end
  endtask

  // resets
  // every reset write waits #0 first, because Verilator misses the edge of a signal that a forked process
  // writes in the time step in which it was forked
  task automatic release_all(int hclk_cycles);
    #0 rst_sample_n = 1'b0;
    #0 rst_core_n = 1'b0;
    #0 HRESETn = 1'b0;
    hclk_wait(hclk_cycles);
    #0 rst_core_n = 1'b1;
    #0 HRESETn = 1'b1;
    sample_wait(1);
    #0 rst_sample_n = 1'b1;
    hclk_wait(1);
  endtask

  task automatic wait_core_seen(int timeout_cycles = 64);
    logic [31:0] status;
    wait_status(STATUS_CORE_RESET, 32'h0, timeout_cycles, "CORE_RESET to clear", status);
  endtask

  // asserted at a sample edge, released two cycles later at a sample edge
  task automatic sample_reset_pulse(int cycles = 2);
    sample_align();
    #0 rst_sample_n = 1'b0;
    sample_wait(cycles);
    #0 rst_sample_n = 1'b1;
  endtask

  task automatic core_reset_pulse(realtime length_ns = 40.0);
    #0 rst_core_n = 1'b0;
    #(length_ns);
    #0 rst_core_n = 1'b1;
  endtask

  task automatic bus_reset_pulse(int cycles = 2);
    hclk_align();
    #0 HRESETn = 1'b0;
    report_allowed = 1'b0;
    hclk_wait(cycles);
    #0 HRESETn = 1'b1;
  endtask

  // sample source
  bit feed_gaps = 1'b0;
  bit feed_junk = 1'b0;
  bit feed_stop = 1'b0;
  int feed_limit = SAMPLES;
  bit [127:0] restart_mask = '0;

  task automatic sample_idle();
    smp_start = 1'b0;
    if (feed_junk) begin
      smp_valid = random_next()[4];
      smp_data = random_next();
      if (smp_ready !== 1'b1) smp_start = random_next()[9];
    end else begin
      smp_valid = 1'b0;
      smp_data = 24'h0;
    end
  endtask

  function automatic bit phase_fits(int phase);
    if (!origin_valid) return 1'b1;
    return ((sample_edges + 1 - origin_edge) % case_period) == phase;
  endfunction

  // waits until smp_ready is high in a cycle whose acceptance edge has the given code phase
  task automatic sample_wait_start(int phase, output bit stopped);
    stopped = 1'b0;
    sample_align();
    forever begin
      if (feed_stop) begin
        stopped = 1'b1;
        break;
      end
      if (smp_ready === 1'b1 && rst_sample_n === 1'b1 && phase_fits(phase)) break;
      sample_idle();
      sample_wait(1);
    end
  endtask

  // a false start of the snapshot, given up after some samples and restarted later
  task automatic send_false_start(int k, output bit stopped);
    int count = random_range(40, 300);
    int sent = 0;
    sample_wait_start(random_range(0, case_period - 1), stopped);
    if (stopped) return;
    while (sent < count) begin
      smp_valid = 1'b1;
      smp_start = (sent == 0);
      smp_data = random_next();
      sample_wait(1);
      if (!sample_accepted) return;
      sent++;
    end
    sample_idle();
    smp_valid = 1'b0;
  endtask

  task automatic send_snapshot(int k, output bit complete);
    int sent = 0;
    bit stopped;
    complete = 1'b0;
    if (restart_mask[k]) begin
      send_false_start(k, stopped);
      if (stopped) return;
    end
    sample_wait_start(snapshot_phase(k), stopped);
    if (stopped) return;
    while (sent < feed_limit) begin
      if (feed_gaps && sent > 0 && random_next()[3:2] == 2'b00) begin
        smp_valid = 1'b0;
        smp_start = random_next()[11];
        smp_data = random_next();
      end else begin
        smp_valid = 1'b1;
        smp_start = (sent == 0);
        smp_data = snapshot_sample(k, sent);
      end
      sample_wait(1);
      if (smp_valid) begin
        if (!sample_accepted) begin
          sample_idle();
          return;
        end
        sent++;
      end
      if (feed_stop) begin
        sample_idle();
        return;
      end
    end
    smp_valid = 1'b0;
    smp_start = 1'b0;
    complete = (sent == SAMPLES);
  endtask

  task automatic feed_run();
    bit complete;
    for (int k = 0; k < case_snapshots; k++) begin
      send_snapshot(k, complete);
      if (!complete) begin
        if (!feed_stop) fail($sformatf("snapshot %0d was cut off after it started", k));
        return;
      end
    end
  endtask

  // offers the snapshot that the run still needs whenever smp_ready rises, until told to stop
  task automatic feed_until_stopped();
    bit complete;
    int k;
    forever begin
      if (feed_stop) break;
      k = snapshots_captured < case_snapshots ? snapshots_captured : case_snapshots - 1;
      send_snapshot(k, complete);
    end
  endtask

  // run control
  logic [31:0] results [RESULT_WORDS];
  logic [31:0] previous_results [RESULT_WORDS];
  longint done_stamp = 0;

  task automatic program_case(logic [31:0] ctrl);
    ahb_write(ADDR_GAIN, case_gain);
    ahb_write(ADDR_RUNCFG, case_runcfg());
    ahb_write(ADDR_CTRL, ctrl);
  endtask

  task automatic arm_run(logic [31:0] ctrl);
    report_words.delete();
    start_edges.delete();
    origin_valid = 1'b0;
    snapshots_captured = 0;
    run_snapshots = case_snapshots;
    ready_low_expected = 1'b0;
    report_allowed = ctrl[2];
    irq_low_expected = 1'b0;
    feed_stop = 1'b0;
  endtask

  task automatic start_run(logic [31:0] ctrl);
    program_case(ctrl);
    arm_run(ctrl);
    ahb_write(ADDR_START, 32'h1);
    expect_status(STATUS_RUN, 32'h1F, "after START");
    irq_low_expected = !ctrl[1];
  endtask

  task automatic wait_done(logic [31:0] ctrl, int snapshots);
    logic [31:0] status;
    int timeout = snapshots * 20000 + 12000;
    wait_status(STATUS_DONE, STATUS_DONE, timeout, "DONE", status);
    done_stamp = core_stamp;
    if (snapshots_captured < run_snapshots)
      fail($sformatf("DONE after %0d of the run's %0d snapshots were sent", snapshots_captured, run_snapshots));
    if (status[2] || status[3]) fail($sformatf("STATUS 0x%02h at DONE", status));
    if (!ctrl[2] && status[0]) fail("RUN is still set at DONE with RPT_EN 0");
    hclk_wait(2);
    if (ctrl[1] && irq !== 1'b1) fail("irq is low after DONE with IRQ_EN 1");
    if (!ctrl[1] && irq !== 1'b0) fail("irq is high after DONE with IRQ_EN 0");
  endtask

  task automatic read_results();
    for (int k = 0; k < RESULT_WORDS; k++) ahb_read(ADDR_RESULT + 12'(4 * k), results[k]);
  endtask

  task automatic check_results(bit counters = 1'b1);
    for (int k = 0; k < MODEL_WORDS; k++)
      if (results[k] !== expected_word(k)) begin
        fail($sformatf("case %s: RESULT %0d is 0x%08h, the model gives 0x%08h", case_name, k, results[k], expected_word(k)));
        break;
      end
    if (counters) check_counters();
  endtask

  // with_write 0 where RESULT 44 still holds an earlier run's word
  task automatic check_counters(bit with_write = 1'b1);
    longint solve_cycles = results[42];
    longint issue_stamp = results[43];
    longint write_stamp = results[44];
    if (with_write && write_stamp - issue_stamp != RMW_CYCLES)
      fail($sformatf("RMW_WRITE - RMW_ISSUE is %0d, not %0d", write_stamp - issue_stamp, RMW_CYCLES));
    if (solve_cycles < SOLVE_MIN_CYCLES || solve_cycles >= SOLVE_LIMIT_CYCLES)
      fail($sformatf("SOLVE_CYCLES is %0d, outside %0d to %0d", solve_cycles, SOLVE_MIN_CYCLES, SOLVE_LIMIT_CYCLES - 1));
    if (issue_stamp + 8 < capture_end_stamp + MIN_LAG_CYCLES)
      fail($sformatf("RMW_ISSUE %0d is too early for the last capture at stamp %0d", issue_stamp, capture_end_stamp));
    if (with_write && write_stamp + solve_cycles > done_stamp + 8)
      fail($sformatf("RMW_WRITE %0d plus SOLVE_CYCLES %0d is past DONE at stamp %0d", write_stamp, solve_cycles, done_stamp));
  endtask

  task automatic check_report();
    logic [31:0] status;
    wait_status(STATUS_RUN | STATUS_REPORTING, 32'h0, 12000, "the report to end", status);
    hclk_wait(2);
    if (report_words.size() != RESULT_WORDS) begin
      fail($sformatf("report has %0d words, not %0d", report_words.size(), RESULT_WORDS));
      return;
    end
    for (int k = 0; k < RESULT_WORDS; k++)
      if (report_words[k] !== results[k]) begin
        fail($sformatf("report word %0d is 0x%08h, RESULT %0d is 0x%08h", k, report_words[k], k, results[k]));
        break;
      end
    report_allowed = 1'b0;
  endtask

  task automatic clear_flags();
    ahb_write(ADDR_STATUS, STATUS_DONE | STATUS_ABORT);
    hclk_wait(2);
    if (irq !== 1'b0) fail("irq stays high after DONE and ABORT are cleared");
  endtask

  task automatic save_results();
    for (int k = 0; k < RESULT_WORDS; k++) previous_results[k] = results[k];
  endtask

  // the rest of a started run, fed and waited for
  task automatic finish_run(logic [31:0] ctrl, int snapshots);
    fork
      feed_run();
      wait_done(ctrl, snapshots);
    join
  endtask

  // results and report checked, then DONE and ABORT cleared
  task automatic check_run();
    read_results();
    check_results();
    check_report();
    clear_flags();
  endtask

  // a run whose report the receiver holds back
  task automatic run_report_held(logic [31:0] ctrl);
    start_run(ctrl);
    ready_mode = READY_HELD;
    rpt_ready = 1'b0;
    finish_run(ctrl, 1);
  endtask

  // the first samples of snapshot 0, after which the source stops
  task automatic send_partial(int count);
    bit complete;
    feed_limit = count;
    send_snapshot(0, complete);
    feed_limit = SAMPLES;
  endtask

  // one complete run of the loaded case
  task automatic run_case(logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN);
    save_results();
    start_run(ctrl);
    finish_run(ctrl, case_snapshots);
    read_results();
    check_results();
    if (ctrl[2]) check_report();
    else if (report_words.size() != 0) fail("report words were sent with RPT_EN 0");
    clear_flags();
  endtask

  // after an abort, smp_ready must fall and stay low
  task automatic expect_capture_stopped(int within_cycles);
    sample_wait(within_cycles);
    if (smp_ready !== 1'b0) fail($sformatf("smp_ready is still high %0d sample cycles after the run was stopped", within_cycles));
    ready_low_expected = 1'b1;
    report_allowed = 1'b0;
    feed_stop = 1'b1;
  endtask

  task automatic wait_ready(int timeout_cycles, string what);
    int waited = 0;
    sample_align();
    while (smp_ready !== 1'b1) begin
      if (waited > timeout_cycles) begin
        fail($sformatf("smp_ready did not rise within %0d sample cycles %s", timeout_cycles, what));
        break;
      end
      sample_wait(1);
      waited++;
    end
  endtask

  task automatic check_reset_values();
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_CTRL, 32'h4);
    ahb_expect(ADDR_STATUS, 32'h0);
    ahb_expect(ADDR_GAIN, 32'h40);
    ahb_expect(ADDR_RUNCFG, 32'h0);
    ahb_expect(ADDR_START, 32'h0);
    for (int k = 0; k < RESULT_WORDS; k++) ahb_expect(ADDR_RESULT + 12'(4 * k), 32'h0);
  endtask

  // results read while they arrive are the old or the new word, never a mixture
  // RESULT k and RESULT k+1 are read back to back until RESULT k shows its new word, so every register is
  // read every third HCLK cycle from the time the core offers the word before it until its own word lands
  task automatic follow_transfer();
    int k = 0;
    int polls = 0;
    int watched [2];
    while (k < MODEL_WORDS) begin
      watched[0] = k;
      watched[1] = (k + 1 < MODEL_WORDS) ? k + 1 : k;
      pipe_set(0, 1'b0, ADDR_RESULT + 12'(4 * watched[0]), 32'h0);
      pipe_set(1, 1'b0, ADDR_RESULT + 12'(4 * watched[1]), 32'h0);
      ahb_run(2);
      foreach (watched[i])
        if (pipe_rdata[i] !== previous_results[watched[i]] && pipe_rdata[i] !== expected_word(watched[i])) begin
          fail($sformatf("RESULT %0d read 0x%08h during the transfer, neither 0x%08h nor 0x%08h",
                         watched[i], pipe_rdata[i], previous_results[watched[i]], expected_word(watched[i])));
          return;
        end
      if (pipe_rdata[0] === expected_word(k)) begin
        k++;
        polls = 0;
      end else if (++polls > 20000) begin
        fail($sformatf("RESULT %0d never showed its new word", k));
        return;
      end
    end
  endtask

  // tests

  task automatic test_results(string names [$]);
    foreach (names[i]) begin
      load_case(names[i]);
      ready_mode = (i % 2 == 1) ? READY_RANDOM : READY_ALWAYS;
      feed_junk = (i % 3 == 2);
      if (i == 0) begin
        run_case();
      end else begin
        logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
        save_results();
        start_run(ctrl);
        fork
          feed_run();
          begin
            wait (snapshots_captured == case_snapshots);
            follow_transfer();
            wait_done(ctrl, 0);
          end
        join
        check_run();
      end
    end
  endtask

  task automatic test_workload(string name);
    longint period;
    load_case(name);
    ready_mode = READY_ALWAYS;
    run_case();
    if (start_edges.size() < 2) begin
      fail("fewer than two snapshots were started");
      return;
    end
    period = start_edges[1] - start_edges[0];
    $display("FIGURE snapshot_cycles %0d", period);
    $display("FIGURE lanes %0d", ifd_pkg::LANES);
    $display("FIGURE eigen_cycles %0d", results[42]);
    $display("FIGURE cov_rmw_cycles %0d", results[44] - results[43]);
    if (period > SNAPSHOT_LIMIT_CYCLES) fail($sformatf("snapshot period %0d exceeds %0d", period, SNAPSHOT_LIMIT_CYCLES));
    if (results[44] - results[43] > RMW_LIMIT_CYCLES) fail("covariance read-modify-write exceeds 5 cycles");
  endtask

  // first bus access after a lone sample reset, and a sample offered in the release cycle
  task automatic sample_reset_with_access(logic [31:0] status_expected);
    bit taken;
    fork
      begin
        sample_reset_pulse(2);
        smp_valid = 1'b1;
        smp_start = 1'b1;
        smp_data = random_next();
        if (smp_ready !== 1'b0) fail("smp_ready is high in the first cycle after rst_sample_n");
        sample_wait(1);
        taken = sample_accepted;
        smp_valid = 1'b0;
        smp_start = 1'b0;
        if (taken) fail("a sample was accepted in the first cycle after rst_sample_n");
      end
      begin
        @(posedge rst_sample_n);
        hclk_wait(1);
        expect_status(status_expected, 32'h1F, "in the first cycle after rst_sample_n");
      end
    join
  endtask

  // Between the rise of full for the last snapshot and the core's take of the buffer, rst_sample_n falls once in
  // each gap between two edges of clk_sample and clk_core, halfway through it. The run starts at the alignment
  // point, so the gaps are the same in every run. Before the core's first edge after the rise, its synchronizer
  // never sees full, the snapshot is lost and is captured again as the first after the reset, with code phase 0.
  // From that edge on the core takes the buffer, and the code phase that travels with full must be kept.
  task automatic sample_reset_before_take(string held, string restarted);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    int points = 1;
    for (int point = 0; point < points; point++) begin
      realtime edges [$];
      realtime full_rise;
      realtime first_core;
      realtime take;
      realtime sample_next;
      realtime fall;
      bit lost = (point == 0);
      bit complete;
      load_case(held);
      if (case_snapshots != 2 || snapshot_phase(1) == 0) fail($sformatf("case %s has no second snapshot with a code phase", held));
      program_case(ctrl);
      arm_run(ctrl);
      wait_for_alignment(0);
      ahb_write(ADDR_START, 32'h1);
      expect_status(STATUS_RUN, 32'h1F, "after START");
      fork
        begin
          send_snapshot(0, complete);
          if (complete) send_snapshot(1, complete);
          if (!complete) fail($sformatf("snapshot %0d was cut off", snapshots_captured));
        end
        begin
          while (snapshots_captured < 2) @(posedge clk_sample);

          // full rises at the second sample edge after the one that takes the 512th sample, and the core
          // takes the buffer at its third edge after that
          full_rise = capture_end_time + 2 * sample_period;
          edges.push_back(full_rise);
          first_core = last_core_edge + core_period * $ceil((full_rise - last_core_edge) / core_period);
          edges.push_back(first_core);
          edges.push_back(first_core + core_period);
          take = first_core + 2 * core_period;
          sample_next = full_rise + sample_period;
          while (sample_next < take) begin
            edges.push_back(sample_next);
            sample_next += sample_period;
          end
          edges.sort();
          if (point == 0) points = edges.size();
          else if (edges.size() != points) fail("the run at the alignment point met other clock edges");
          fall = (edges[point] + (point + 1 < edges.size() ? edges[point + 1] : take)) / 2.0;
          if ($realtime >= fall) fail("rst_sample_n is placed after its point");
          note($sformatf("rst_sample_n %0.2f ns after full rises, the core's edges at %0.2f, %0.2f and %0.2f (take), point %0d of %0d",
                         fall - full_rise, first_core - full_rise, first_core + core_period - full_rise, take - full_rise,
                         point, points));
          #(fall - $realtime);
          if (lost) begin
            snapshots_captured = 1;
            ready_low_expected = 1'b0;
          end
          #0 rst_sample_n = 1'b0;
          #(2 * sample_period);
          sample_wait(1);
          #0 rst_sample_n = 1'b1;
        end
      join

      if (lost) begin
        wait_ready(400, "after the last snapshot was lost to rst_sample_n");
        load_case(restarted);
        origin_valid = 1'b0;
        fork
          begin
            send_snapshot(1, complete);
            if (!complete) fail("snapshot 1 was cut off after it was lost to rst_sample_n");
          end
          wait_done(ctrl, 2);
        join
      end else begin
        wait_done(ctrl, 2);
      end
      check_run();
    end
  endtask

  task automatic test_sample_reset(string single, string pair, string held);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    bit complete;
    longint rise;

    // during capture: the partial snapshot is dropped, the run goes on with a new one
    load_case(single);
    start_run(ctrl);
    send_partial(200);
    sample_reset_with_access(STATUS_RUN);
    wait_ready(200, "after a sample reset in capture");
    finish_run(ctrl, 1);
    check_run();

    // during processing: the core ends the snapshot and the next waits for the release
    load_case(pair);
    start_run(ctrl);
    send_snapshot(0, complete);
    core_wait(3000);
    ready_low_expected = 1'b1;
    sample_reset_with_access(STATUS_RUN);
    sample_wait(4);
    ready_low_expected = 1'b0;
    wait_ready(40000, "after the core released the buffer");
    rise = core_edges - capture_end_edges;
    if (rise < MIN_LAG_CYCLES)
      fail($sformatf("smp_ready rose %0d core cycles after capture, before the core can have released the buffer", rise));
    fork
      begin
        send_snapshot(1, complete);
        if (!complete) fail("snapshot 1 was cut off");
      end
      wait_done(ctrl, 2);
    join
    check_run();

    // between the rise of full and the core's take
    sample_reset_before_take(held, pair);
  endtask

  // core reset held while the bus looks at it, with START refused in it
  task automatic core_reset_seen(bit in_report);
    logic [31:0] status;
    hclk_align();
    #0 rst_core_n = 1'b0;
    if (!in_report) expect_capture_stopped(6);
    hclk_align();
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 8, "CORE_RESET", status);
    if (!in_report) begin
      if ((status & 32'h1F) !== (STATUS_ABORT | STATUS_CORE_RESET))
        fail($sformatf("STATUS 0x%02h in a core reset during a run, ABORT and CORE_RESET alone expected", status));
      hclk_wait(1);
      if (irq !== 1'b1) fail("irq is low after ABORT with IRQ_EN 1");
    end else if (status[2] || !status[0] || !status[4]) begin
      fail($sformatf("STATUS 0x%02h in a core reset during a report, RUN and REPORTING without ABORT expected", status));
    end
    if (!in_report) ahb_write(ADDR_START, 32'h1, 1'b1);
    hclk_wait(1);
    #0 rst_core_n = 1'b1;
  endtask

  // the same, then START in the first cycle after its release
  task automatic core_reset_with_access(bit in_report);
    core_reset_seen(in_report);
    if (!in_report) begin
      ahb_write(ADDR_START, 32'h1, 1'b1);
      expect_status(STATUS_ABORT, 32'h1F & ~STATUS_CORE_RESET, "after START was refused");
    end
    wait_core_seen();
  endtask

  // START tried back to back from the release of a core reset until it is taken
  task automatic start_when_taken(logic [31:0] ctrl);
    int refused = 0;
    arm_run(ctrl);
    forever begin
      pipe_set(0, 1'b1, ADDR_START, 32'h1);
      ahb_run(1);
      if (!pipe_error[0]) break;
      if (++refused == 8) begin
        fail("START is still refused after eight tries behind a core reset");
        return;
      end
    end
    if (refused == 0) fail("START in the first cycle after a core reset was taken");
    note($sformatf("START taken after %0d refused", refused));
  endtask

  // samples sent whatever smp_ready says, as by a channelizer that begins a snapshot after the run's last one
  // (with_start 1) or goes on with one that the block gave up, and which the block must ignore
  task automatic offer_samples(int count, bit with_start);
    sample_align();
    for (int n = 0; n < count; n++) begin
      smp_valid = 1'b1;
      smp_start = with_start && (n == 0);
      smp_data = random_next();
      sample_wait(1);
    end
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = 24'h0;
  endtask

  // the rest of a given-up snapshot, started before START and running on after smp_ready rises, must be
  // dropped, so the loaded case gives the model's results
  task automatic resume_run(logic [31:0] ctrl, int remaining);
    fork
      begin
        offer_samples(remaining + 200, 1'b0);
        feed_run();
      end
      begin
        sample_wait(remaining / 2);
        start_run(ctrl);
        wait_done(ctrl, case_snapshots);
      end
    join
  endtask

  task automatic resume_into_run(logic [31:0] ctrl, int remaining);
    resume_run(ctrl, remaining);
    read_results();
    check_results();
    if (ctrl[2]) check_report();
    clear_flags();
  endtask

  // an undisturbed run gives the core cycles from the end of capture to the solve, and those of the solve
  // the solve begins a few cycles after the last covariance write-back (RMW_WRITE)
  longint solve_begin;
  int solve_length;

  task automatic take_lengths();
    solve_begin = longint'(results[44]) - capture_end_stamp;
    solve_length = results[42];
  endtask

  // a run of one snapshot, left some eighths of the way through its solve
  task automatic run_into_solve(logic [31:0] ctrl, int eighths);
    bit complete;
    start_run(ctrl);
    send_snapshot(0, complete);
    core_wait(int'(solve_begin) + solve_length * eighths / 8);
  endtask

  // result registers read back as zero after HRESETn, else as the words of the previous run
  task automatic check_result_registers(bit cleared, string when);
    for (int k = 0; k < RESULT_WORDS; k++) begin
      logic [31:0] word;
      logic [31:0] expected = cleared ? 32'h0 : previous_results[k];
      ahb_read(ADDR_RESULT + 12'(4 * k), word);
      if (word !== expected) begin
        fail($sformatf("RESULT %0d is 0x%08h %s, 0x%08h expected", k, word, when, expected));
        break;
      end
    end
  endtask

  // the run started at once after an abort in the solve, checked in full
  // its result registers are read in its lag phase, after the aborted run would have sent its last word
  task automatic finish_restarted_run(logic [31:0] ctrl, bit cleared, string when);
    fork
      feed_run();
      begin
        core_wait(solve_length + 2000);
        expect_status(STATUS_RUN, 32'h1F, when);
        if (irq !== 1'b0) fail($sformatf("irq is high %s", when));
        check_result_registers(cleared, when);
        wait_done(ctrl, case_snapshots);
      end
    join
    check_run();
  endtask

  task automatic test_core_reset(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    bit complete;

    // during the report, which goes on
    load_case(single);
    run_report_held(ctrl);
    read_results();
    check_results();
    take_lengths();
    core_reset_with_access(1'b1);
    ready_mode = READY_RANDOM;
    check_report();
    expect_status(STATUS_DONE, 32'h1F, "after a report that a core reset met");
    clear_flags();
    ready_mode = READY_ALWAYS;

    // core reset after a completed run
    hclk_align();
    #0 rst_core_n = 1'b0;
    hclk_wait(2);
    expect_status(STATUS_CORE_RESET, 32'h1F, "in a core reset after a completed run");
    #0 rst_core_n = 1'b1;
    wait_core_seen();
    expect_status(32'h0, 32'h1F, "after a core reset outside a run");
    for (int k = 0; k < RESULT_WORDS; k++) ahb_expect(ADDR_RESULT + 12'(4 * k), results[k]);

    // sixteen snapshots, ended by a core reset in the second
    case_nlog = 4;
    case_snapshots = 16;
    start_run(ctrl);
    send_snapshot(0, complete);
    wait_ready(40000, "for the second of sixteen snapshots");
    expect_status(STATUS_RUN, 32'h1F, "after the first of sixteen snapshots");
    send_partial(200);
    core_reset_with_access(1'b0);
    clear_flags();
    load_case(single);
    resume_into_run(ctrl, SAMPLES - 200);

    // during capture
    start_run(ctrl);
    send_partial(300);
    core_reset_with_access(1'b0);
    clear_flags();

    // during the lag phase
    start_run(ctrl);
    send_snapshot(0, complete);
    core_wait(1000);
    core_reset_with_access(1'b0);
    clear_flags();
    run_case(ctrl);

    // during the solve, three quarters in, with START tried from the release on
    run_into_solve(ctrl, 6);
    save_results();
    core_reset_seen(1'b0);
    start_when_taken(ctrl);
    finish_restarted_run(ctrl, 1'b0, "in the run started after a core reset in the solve");

    // the same consequences from the CORE_RESET register of release 1.2
    test_core_reset_register(single);
  endtask

  // HRESETn for two cycles, with a write and a read in the first cycle after it
  task automatic bus_reset_with_access(logic [31:0] gain);
    bus_reset_pulse(2);
    pipe_set(0, 1'b1, ADDR_GAIN, gain);
    pipe_set(1, 1'b0, ADDR_STATUS, 32'h0);
    pipe_set(2, 1'b0, ADDR_CTRL, 32'h0);
    pipe_set(3, 1'b0, ADDR_GAIN, 32'h0);
    ahb_run(4);
    if (pipe_error[0] || pipe_error[1] || pipe_error[2] || pipe_error[3]) fail("ERROR on an access in the first cycles after HRESETn");
    if (pipe_rdata[1][4:0] !== 5'h0) fail($sformatf("STATUS is 0x%02h after HRESETn", pipe_rdata[1]));
    if (pipe_rdata[2] !== 32'h4) fail($sformatf("CTRL is 0x%08h after HRESETn", pipe_rdata[2]));
    if (pipe_rdata[3] !== gain) fail($sformatf("GAIN written in the first cycle after HRESETn reads 0x%08h", pipe_rdata[3]));
  endtask

  // reset_case has the reset values of GAIN and RUNCFG, so START can be the first transfer after HRESETn
  task automatic test_bus_reset(string single, string reset_case);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;

    load_case(single);
    run_case(ctrl);
    take_lengths();

    // during the solve, a quarter in, with START and the interrupt enable as the first transfers after HRESETn
    run_into_solve(ctrl, 2);
    load_case(reset_case);
    bus_reset_pulse(2);
    arm_run(ctrl);
    pipe_set(0, 1'b1, ADDR_START, 32'h1);
    pipe_set(1, 1'b1, ADDR_CTRL, ctrl);
    pipe_set(2, 1'b0, ADDR_STATUS, 32'h0);
    pipe_set(3, 1'b0, ADDR_GAIN, 32'h0);
    pipe_set(4, 1'b0, ADDR_RUNCFG, 32'h0);
    ahb_run(5);
    if (pipe_error[0] || pipe_error[1] || pipe_error[2] || pipe_error[3] || pipe_error[4])
      fail("ERROR on START or the accesses behind it after HRESETn");
    if (pipe_rdata[2][4:0] !== STATUS_RUN) fail($sformatf("STATUS is 0x%02h after START behind HRESETn, RUN alone expected", pipe_rdata[2]));
    if (pipe_rdata[3] !== case_gain || pipe_rdata[4] !== case_runcfg())
      fail($sformatf("GAIN 0x%08h and RUNCFG 0x%08h after HRESETn are not those of case %s", pipe_rdata[3], pipe_rdata[4], case_name));
    finish_restarted_run(ctrl, 1'b1, "in the run started after HRESETn in the solve");

    // during capture
    load_case(single);
    start_run(ctrl);
    send_partial(250);
    fork
      bus_reset_with_access(case_gain);
      expect_capture_stopped(10);
    join
    check_result_registers(1'b1, "after HRESETn");
    hclk_wait(200);

    // the rest of the given-up snapshot is dropped, then HRESETn drops rpt_valid and ends the run's report
    ready_mode = READY_HELD;
    rpt_ready = 1'b0;
    resume_run(ctrl, SAMPLES - 250);
    read_results();
    check_results();
    hclk_wait(30);
    if (rpt_valid !== 1'b1) fail("rpt_valid is low with a report due");
    bus_reset_with_access(case_gain);
    rpt_ready = 1'b1;
    hclk_wait(100);
    if (report_words.size() != 0) fail("report words were sent after HRESETn");
    check_result_registers(1'b1, "after HRESETn in a report");
    ready_mode = READY_ALWAYS;
  endtask

  // all resets at their minimum lengths, at once
  task automatic all_resets_minimum();
    hclk_align();
    #0 rst_sample_n = 1'b0;
    #0 rst_core_n = 1'b0;
    #0 HRESETn = 1'b0;
    report_allowed = 1'b0;
    feed_stop = 1'b1;
    fork
      begin
        #25.0;
        #0 rst_sample_n = 1'b1;
      end
      begin
        #40.0;
        #0 rst_core_n = 1'b1;
      end
      begin
        @(posedge HCLK);
        @(posedge HCLK);
        #1;
        #0 HRESETn = 1'b1;
      end
    join
    ready_low_expected = 1'b1;
  endtask

  task automatic test_reset_all(string single, string pair);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    int point;

    load_case(single);
    run_case(ctrl);

    // from a random point of a run
    load_case(pair);
    point = random_range(100, 60000);
    note($sformatf("all resets %0d core cycles into a run", point));
    start_run(ctrl);
    fork
      feed_run();
      begin
        core_wait(point);
        all_resets_minimum();
      end
    join
    hclk_align();
    pipe_set(0, 1'b0, ADDR_ID, 32'h0);
    pipe_set(1, 1'b1, ADDR_CTRL, ctrl);
    ahb_run(2);
    if (pipe_error[0] || pipe_error[1] || pipe_rdata[0] !== ID_VALUE) fail("access in the first cycle after the resets");
    ahb_write(ADDR_CTRL, 32'h4);
    wait_core_seen();
    check_reset_values();
    sample_wait(20);
    if (smp_ready !== 1'b0) fail("smp_ready is high after all resets");
    load_case(single);
    run_case(ctrl);
    scan_capture(single);
  endtask

  // scan capture, with each reset acting without its synchronizer
  task automatic scan_capture(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;

    load_case(single);
    scan_mode = 1'b1;
    all_resets_minimum();
    hclk_wait(1);
    check_reset_values();

    // a lone sample reset in capture drops the partial snapshot and the run goes on
    start_run(ctrl);
    send_partial(150);
    sample_reset_pulse(2);
    wait_ready(200, "after a sample reset in scan capture");
    finish_run(ctrl, 1);
    check_run();

    // a core reset aborts the run, and START in the first cycle after its release is taken
    start_run(ctrl);
    send_partial(300);
    hclk_align();
    #0 rst_core_n = 1'b0;
    expect_capture_stopped(6);
    expect_status(STATUS_ABORT | STATUS_CORE_RESET, 32'h1F, "in a core reset in scan capture");
    hclk_wait(1);
    #0 rst_core_n = 1'b1;
    arm_run(ctrl);
    ahb_write(ADDR_START, 32'h1);
    expect_status(STATUS_RUN, 32'h1F, "after START in the first cycle after a core reset in scan capture");
    finish_run(ctrl, 1);
    check_run();
    scan_mode = 1'b0;
  endtask

  // run ended by a core reset
  task automatic end_run_by_core_reset();
    hclk_align();
    #0 rst_core_n = 1'b0;
    expect_capture_stopped(6);
    ready_check_on = 1'b1;
    hclk_wait(2);
    #0 rst_core_n = 1'b1;
    wait_core_seen();
    clear_flags();
  endtask

  // resets swept across the capture handshake, relative to the sample edge that takes the 512th sample
  task automatic sweep_point(int domain, int offset, bit at_release, longint release_delay);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    logic [31:0] status;
    bit complete;
    bit run_on = (domain == 0 && !at_release);
    longint end_edge;
    note($sformatf("%s reset at %0d %s", domain == 0 ? "sample" : domain == 1 ? "core" : "bus", offset,
                   at_release ? "around the release" : "around the end of capture"));
    start_run(ctrl);
    ready_check_on = 1'b0;
    fork
      begin
        if (run_on) feed_until_stopped();
        else send_snapshot(0, complete);
      end
      begin
        wait (snapshot_fill == SAMPLES - 8 || snapshots_captured > 0);
        end_edge = sample_edges + 8;
        if (at_release) end_edge += release_delay;
        while (longint'(sample_edges) < end_edge + offset) @(posedge clk_sample);
        #3;
        if (domain != 0) feed_stop = 1'b1;
        case (domain)
          0: sample_reset_pulse(2);
          1: core_reset_pulse(40.0);
          default: begin
            @(posedge HCLK);
            #1;
            #0 HRESETn = 1'b0;
            report_allowed = 1'b0;
            hclk_wait(2);
            #0 HRESETn = 1'b1;
          end
        endcase
        if (run_on) begin
          wait_status(STATUS_DONE, STATUS_DONE, case_snapshots * 20000 + 12000, "DONE after a sample reset", status);
          feed_stop = 1'b1;
        end
      end
    join

    // a lone sample reset leaves the run going, else the run is aborted
    if (run_on) begin
      ready_check_on = 1'b1;
      read_results();
      check_results(1'b0);
      check_report();
      clear_flags();
      return;
    end
    if (domain == 0) begin
      wait_ready(400, "after a sample reset at the release");
    end else begin
      expect_capture_stopped(12);
      ready_check_on = 1'b1;
      wait_core_seen();
      clear_flags();
      if (domain == 2) ahb_write(ADDR_RUNCFG, case_runcfg());
      start_run(ctrl);
      wait_ready(400, "in the run after the reset");
    end

    // the next run must capture, so any full buffer was released
    end_run_by_core_reset();
  endtask

  task automatic test_sweep(string name, bit at_release, int first, int last);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    longint release_delay = 0;
    load_case(name);
    if (at_release) begin
      // one undisturbed snapshot gives the sample cycles from the 512th sample to smp_ready rising
      longint end_sample;
      bit complete;
      start_run(ctrl);
      send_snapshot(0, complete);
      end_sample = sample_edges;
      wait_ready(40000, "for the second snapshot");
      release_delay = sample_edges - end_sample;
      note($sformatf("the buffer comes back %0d sample cycles after capture", release_delay));
      end_run_by_core_reset();
    end
    for (int domain = 0; domain < 3; domain++)
      for (int offset = first; offset <= last; offset++) sweep_point(domain, offset, at_release, release_delay);
    run_case(ctrl);
  endtask

  task automatic test_config(string first, string second);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    logic [31:0] second_gain;
    logic [31:0] second_runcfg;
    logic [31:0] status;

    load_case(second);
    second_gain = case_gain;
    second_runcfg = case_runcfg();

    // new values written in the cycle after START do not reach the run
    load_case(first);
    program_case(ctrl);
    arm_run(ctrl);
    pipe_set(0, 1'b1, ADDR_START, 32'h1);
    pipe_set(1, 1'b1, ADDR_GAIN, second_gain);
    pipe_set(2, 1'b1, ADDR_RUNCFG, second_runcfg);
    ahb_run(3);
    if (pipe_error[0] || pipe_error[1] || pipe_error[2]) fail("ERROR on START with the writes behind it");
    ahb_expect(ADDR_GAIN, second_gain);
    ahb_expect(ADDR_RUNCFG, second_runcfg);
    fork
      begin
        feed_run();
        offer_samples(200, 1'b1);
      end
      begin
        // IRQ_EN applies at once, RPT_EN at the next START
        ahb_write(ADDR_CTRL, 32'h0);
        irq_low_expected = 1'b1;
        hclk_wait(2000);
        ahb_write(ADDR_GAIN, case_gain);
        ahb_write(ADDR_GAIN, second_gain);
        ahb_write(ADDR_CTRL, CTRL_IRQ_EN);
        irq_low_expected = 1'b0;
        wait_done(ctrl, case_snapshots);
      end
    join
    check_run();

    // the next START takes the values written during the run, and the snapshot begun after the last one
    // of the previous run goes on across it
    load_case(second);
    fork
      begin
        offer_samples(SAMPLES, 1'b0);
        feed_run();
      end
      begin
        sample_wait(150);
        arm_run(32'h0);
        ahb_write(ADDR_START, 32'h1);
        wait_done(CTRL_IRQ_EN, case_snapshots);
        hclk_wait(200);
      end
    join
    if (report_words.size() != 0) fail("a report was sent with RPT_EN 0 at START");
    read_results();
    check_results();
    clear_flags();

    // written between runs
    load_case(first);
    run_case(CTRL_RPT_EN);
  endtask

  task automatic test_sample_errors(string name);
    load_case(name);
    feed_junk = 1'b1;
    feed_gaps = 1'b1;
    restart_mask = '0;
    restart_mask[0] = 1'b1;
    restart_mask[case_snapshots - 2] = 1'b1;
    run_case();
    feed_junk = 1'b0;
    feed_gaps = 1'b0;
    restart_mask = '0;
  endtask

  task automatic test_bus_errors(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    logic [31:0] value;

    check_reset_values();
    for (int k = 45; k < 64; k++) ahb_expect(ADDR_RESULT + 12'(4 * k), 32'h0);
    ahb_expect(12'h018, 32'h0);
    ahb_expect(12'h0FC, 32'h0);
    ahb_expect(12'hFFC, 32'h0);

    // field masks and read-only registers
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'h6);
    ahb_write(ADDR_GAIN, 32'hFFFF_FFFF);
    ahb_expect(ADDR_GAIN, 32'hFFF);
    ahb_write(ADDR_RUNCFG, 32'hFFFF_FFFF);
    ahb_expect(ADDR_RUNCFG, 32'h1F07);
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_RESULT, 32'h1234_5678);
    ahb_expect(ADDR_RESULT, 32'h0);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_expect(12'h018, 32'h0);
    ahb_write(ADDR_CTRL, 32'h4);
    ahb_write(ADDR_GAIN, 32'h40);
    ahb_write(ADDR_RUNCFG, 32'h0);

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_write(ADDR_GAIN, 32'h123, 1'b1, 3'(size));
      ahb_read(ADDR_ID, value, 1'b1, 3'(size));
      ahb_write(ADDR_START, 32'h1, 1'b1, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_GAIN + 12'(offset), 32'h123, 1'b1);
      ahb_read(ADDR_ID + 12'(offset), value, 1'b1);
      ahb_write(ADDR_START + 12'(offset), 32'h1, 1'b1);
    end
    ahb_expect(ADDR_GAIN, 32'h40);
    expect_status(32'h0, 32'h1F, "after refused STARTs");

    // an ERROR between two transfers, back to back
    pipe_set(0, 1'b1, ADDR_GAIN, 32'h55);
    pipe_set(1, 1'b1, ADDR_RUNCFG + 12'h2, 32'h1F07);
    pipe_set(2, 1'b0, ADDR_GAIN, 32'h0);
    pipe_set(3, 1'b0, ADDR_ID, 32'h0, 3'd1);
    pipe_set(4, 1'b0, ADDR_ID, 32'h0);
    ahb_run(5);
    if (pipe_error[0] || !pipe_error[1] || pipe_error[2] || !pipe_error[3] || pipe_error[4])
      fail("responses of a back-to-back sequence with errors");
    if (pipe_rdata[2] !== 32'h55 || pipe_rdata[3] !== 32'h0 || pipe_rdata[4] !== ID_VALUE)
      fail("read data of a back-to-back sequence with errors");
    ahb_expect(ADDR_RUNCFG, 32'h0);

    // a read right behind a write to the same register returns the written value
    pipe_set(0, 1'b1, ADDR_GAIN, 32'h2A5);
    pipe_set(1, 1'b0, ADDR_GAIN, 32'h0);
    pipe_set(2, 1'b1, ADDR_CTRL, 32'h2);
    pipe_set(3, 1'b0, ADDR_CTRL, 32'h0);
    pipe_set(4, 1'b1, ADDR_GAIN, 32'h55);
    ahb_run(5);
    if (pipe_rdata[1] !== 32'h2A5 || pipe_rdata[3] !== 32'h2)
      fail($sformatf("back-to-back write and read return GAIN 0x%08h and CTRL 0x%08h, not the written values", pipe_rdata[1], pipe_rdata[3]));
    ahb_write(ADDR_CTRL, 32'h4);

    // no transfer without HSEL, HTRANS[1] or HREADY
    hclk_align();
    HSEL = 1'b1;
    HTRANS = 2'b01;
    HADDR = ADDR_GAIN;
    HWRITE = 1'b1;
    HSIZE = 3'd2;
    hclk_wait(1);
    HWDATA = 32'h77;
    HSEL = 1'b0;
    HTRANS = 2'b10;
    hclk_wait(1);
    HWDATA = 32'h77;
    HSEL = 1'b1;
    bus_wait = 1'b1;
    hclk_wait(1);
    HSEL = 1'b0;
    HTRANS = 2'b00;
    bus_wait = 1'b0;
    HWDATA = 32'h77;
    hclk_wait(1);
    ahb_expect(ADDR_GAIN, 32'h55);
    ahb_write(ADDR_GAIN, 32'h40);

    // START while RUN, and the run goes on unchanged
    load_case(single);
    start_run(ctrl);
    fork
      feed_run();
      begin
        ahb_write(ADDR_START, 32'h1, 1'b1);
        hclk_wait(500);
        ahb_write(ADDR_START, 32'h1, 1'b1);
        wait_done(ctrl, case_snapshots);
        ahb_write(ADDR_START, 32'h1, 1'b1);
      end
    join
    check_run();

    // START while the core is in reset
    hclk_align();
    #0 rst_core_n = 1'b0;
    hclk_wait(6);
    expect_status(STATUS_CORE_RESET, 32'h1F, "in a core reset outside a run");
    ahb_write(ADDR_START, 32'h1, 1'b1);
    expect_status(STATUS_CORE_RESET, 32'h1F, "after START in a core reset");
    #0 rst_core_n = 1'b1;
    wait_core_seen();
    run_case(ctrl);
  endtask

  task automatic test_backpressure(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    logic [31:0] status;
    int stall_start;

    load_case(single);
    run_report_held(ctrl);
    read_results();
    check_results();

    // thousands of cycles with rpt_ready low, START refused throughout
    stall_start = hclk_edges;
    while (hclk_edges - stall_start < 3000) begin
      hclk_wait(random_range(50, 400));
      if (rpt_valid !== 1'b1) fail("rpt_valid is low in a stalled report");
      expect_status(STATUS_RUN | STATUS_DONE | STATUS_REPORTING, 32'h1F, "in a stalled report");
      ahb_write(ADDR_START, 32'h1, 1'b1);
    end

    // words accepted one at a time with stalls between them
    for (int k = 0; k < RESULT_WORDS - 1; k++) begin
      rpt_ready = 1'b1;
      hclk_wait(1);
      rpt_ready = 1'b0;
      hclk_wait(k == 20 ? 1500 : random_range(0, 6));
      if (k == 20) ahb_write(ADDR_START, 32'h1, 1'b1);
    end
    if (report_words.size() != RESULT_WORDS - 1) fail($sformatf("%0d report words accepted, not 44", report_words.size()));

    // STATUS reads around the edge that accepts the last word return the register as it stands in their data phase
    hclk_align();
    pipe_set(0, 1'b0, ADDR_STATUS, 32'h0);
    pipe_set(1, 1'b0, ADDR_STATUS, 32'h0);
    pipe_set(2, 1'b0, ADDR_STATUS, 32'h0);
    fork
      ahb_run(3);
      begin
        hclk_wait(1);
        rpt_ready = 1'b1;
        hclk_wait(1);
        rpt_ready = 1'b0;
      end
    join
    if (pipe_rdata[0][4:0] !== (STATUS_RUN | STATUS_DONE | STATUS_REPORTING))
      fail($sformatf("STATUS read with its data phase ending as the last word is taken is 0x%02h", pipe_rdata[0]));
    if (pipe_rdata[1][4:0] !== STATUS_DONE)
      fail($sformatf("STATUS read with its address phase ending as the last word is taken is 0x%02h", pipe_rdata[1]));
    if (pipe_rdata[2][4:0] !== STATUS_DONE) fail($sformatf("STATUS after the last report word is 0x%02h", pipe_rdata[2]));
    hclk_wait(4);
    if (rpt_valid !== 1'b0) fail("rpt_valid is high after the last word");
    check_report();
    clear_flags();
    ready_mode = READY_ALWAYS;
    run_case(ctrl);
  endtask

  // CORE_RESET register

  localparam int TRACE_READS = 16;
  localparam int SWEEP_WORD = 10;
  localparam int LAST_WORD = RESULT_WORDS - 1;

  // bus transfers from a list, one a cycle, each with the HCLK edge that ends its address phase
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_READ = 1;
  localparam int SLOT_WRITE = 2;
  localparam int SLOT_START = 3;
  localparam int SLOTS = 128;

  int          slot_count = 0;
  int          slot_kind [SLOTS];
  logic [11:0] slot_addr [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  bit          slot_error [SLOTS];
  bit          slot_skipped [SLOTS];
  bit          slot_irq [SLOTS];
  logic        slot_ready [SLOTS];
  int unsigned slot_edge [SLOTS];

  function automatic void slot_add(int kind, logic [11:0] addr = 12'h0, logic [31:0] value = 32'h0);
    if (slot_count == SLOTS) begin
      fail("too many bus slots");
      return;
    end
    slot_kind[slot_count] = kind;
    slot_addr[slot_count] = (kind == SLOT_START) ? ADDR_START : addr;
    slot_wdata[slot_count] = (kind == SLOT_START) ? 32'h1 : value;
    slot_count++;
  endfunction

  // a START slot is left idle once an earlier START of the list was taken
  task automatic bus_slots();
    int issue = 0;
    int data = -1;
    int stall = 0;
    bit start_taken = 1'b0;
    hclk_align();
    for (int i = 0; i < slot_count; i++) begin
      slot_error[i] = 1'b0;
      slot_skipped[i] = (slot_kind[i] == SLOT_IDLE);
      slot_rdata[i] = 32'h0;
    end
    while (issue < slot_count || data >= 0) begin
      if (data >= 0 && HRESP === 1'b1) slot_error[data] = 1'b1;
      if (data >= 0 && slot_kind[data] == SLOT_START && !slot_skipped[data] && HREADYOUT === 1'b1 && HRESP === 1'b0)
        start_taken = 1'b1;
      if (issue < slot_count && slot_kind[issue] == SLOT_START && start_taken) slot_skipped[issue] = 1'b1;
      if (issue < slot_count && !slot_skipped[issue]) begin
        HSEL = 1'b1;
        HTRANS = 2'b10;
        HADDR = slot_addr[issue];
        HWRITE = (slot_kind[issue] != SLOT_READ);
        HSIZE = 3'd2;
      end else begin
        HSEL = 1'b0;
        HTRANS = 2'b00;
        HADDR = 12'hFFC;
        HWRITE = 1'b0;
      end
      HWDATA = (data >= 0) ? slot_wdata[data] : random_next();
      if (HREADYOUT === 1'b1) begin
        if (data >= 0) begin
          slot_rdata[data] = HRDATA;
          slot_irq[data] = (irq === 1'b1);
          slot_ready[data] = smp_ready;
          if (slot_kind[data] == SLOT_READ && $isunknown(HRDATA)) fail($sformatf("HRDATA is unknown on a read of 0x%03h", slot_addr[data]));
        end
        data = (issue < slot_count) ? issue : -1;
        if (issue < slot_count) begin
          slot_edge[issue] = hclk_edges + 1;
          issue++;
        end
        stall = 0;
      end else begin
        stall++;
        if (stall > 2) begin
          fail("HREADYOUT stays low");
          break;
        end
      end
      hclk_wait(1);
    end
    HSEL = 1'b0;
    HTRANS = 2'b00;
  endtask

  // resets asserted 1 ns after a given HCLK edge, or later in that cycle
  task automatic core_pin_at(int unsigned at_edge, realtime length_ns, realtime later_ns = 0.0);
    while (hclk_edges < at_edge) hclk_wait(1);
    if (later_ns > 0.0) #(later_ns);
    #0 rst_core_n = 1'b0;
    #(length_ns);
    #0 rst_core_n = 1'b1;
  endtask

  task automatic bus_pin_at(int unsigned at_edge, int cycles);
    while (hclk_edges < at_edge) hclk_wait(1);
    #0 HRESETn = 1'b0;
    report_allowed = 1'b0;
    hclk_wait(cycles);
    #0 HRESETn = 1'b1;
  endtask

  function automatic string bits_text(bit trace [$]);
    string text = "";
    foreach (trace[i]) text = {text, trace[i] ? "1" : "0"};
    return text;
  endfunction

  // CORE_RESET of STATUS read in every cycle from the one in which a write's request loads, after a CORE_RESET
  // write, after rst_core_n from pin_from cycles after that load for pin_cycles cycles, or after both
  task automatic trace_reset(int lead, bit write, int pin_from, int pin_cycles, output bit trace [$]);
    int unsigned load_edge;
    slot_count = 0;
    repeat (lead) slot_add(SLOT_IDLE);
    slot_add(write ? SLOT_WRITE : SLOT_IDLE, ADDR_CORE_RESET, random_next());
    repeat (TRACE_READS) slot_add(SLOT_READ, ADDR_STATUS);
    hclk_align();
    load_edge = hclk_edges + lead + 2;
    if (pin_cycles > 0) fork
      core_pin_at(load_edge + pin_from, pin_cycles * hclk_period);
    join_none
    bus_slots();
    trace.delete();
    for (int d = 0; d < TRACE_READS; d++) begin
      trace.push_back(slot_rdata[lead + 1 + d][3]);
      if (slot_error[lead + 1 + d]) fail("ERROR on a STATUS read after a core reset");
    end
    wait_core_seen();
  endtask

  bit reset_trace [$];
  int reset_first = -1;
  int start_first = 0;
  int word_period = 0;

  // a write in idle against rst_core_n alone for the same 80 ns, asserted in the cycle in which the request loads
  task automatic register_calibrate();
    bit by_write [$];
    bit by_pin [$];
    int last = -1;
    trace_reset(4, 1'b1, 0, 0, by_write);
    for (int d = 0; d < TRACE_READS; d++)
      if ((slot_rdata[5 + d][4:0] & ~STATUS_CORE_RESET[4:0]) !== 5'h0)
        fail($sformatf("STATUS is 0x%02h after a CORE_RESET write while idle", slot_rdata[5 + d]));
    trace_reset(4, 1'b0, 0, REQUEST_CYCLES, by_pin);
    note($sformatf("CORE_RESET in STATUS from the request's load on: %s after the write, %s after rst_core_n",
                   bits_text(by_write), bits_text(by_pin)));
    // rst_core_n comes 1 ns after the edge that loads the request, so only the read behind the write differs
    if (!by_write[0] || by_pin[0] || bits_text(by_write[1:$]) != bits_text(by_pin[1:$]))
      fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write and %s after rst_core_n for 80 ns",
                     bits_text(by_write), bits_text(by_pin)));
    reset_first = -1;
    foreach (by_write[d])
      if (by_write[d]) begin
        if (reset_first < 0) reset_first = d;
        last = d;
      end
    if (reset_first < 0 || reset_first > 1 || last - reset_first + 1 < REQUEST_CYCLES || last > TRACE_READS - 3)
      fail($sformatf("CORE_RESET in STATUS reads %s in the cycles after a CORE_RESET write", bits_text(by_write)));
    for (int d = reset_first; d <= last; d++)
      if (!by_write[d]) fail($sformatf("CORE_RESET in STATUS falls and rises again after one write (%s)", bits_text(by_write)));
    reset_trace = by_write;
  endtask

  // a run that has begun to capture, ended by a CORE_RESET write
  task automatic end_short_run(string when);
    wait_ready(400, when);
    ahb_write(ADDR_CORE_RESET, random_next());
    expect_capture_stopped(6);
    wait_core_seen();
    expect_status(STATUS_ABORT, 32'h1F, {"after a CORE_RESET write ended a run ", when});
    clear_flags();
  endtask

  // rst_core_n asserted again, early or late in the HCLK cycle after the slave has seen the core leave reset, with
  // START in the first cycle that takes it, so that its address phase ends at the first edge after the new fall.
  // The slave's reset register is cleared with the release, so it sees the new fall one edge later, as any other:
  // START is taken, RUN is set for one cycle and ABORT from the edge after. STATUS is read in every cycle.
  task automatic register_start_reasserted(logic [31:0] ctrl, int source, int taken, string after);
    bit by_pin = (source > 0);
    for (int late = 0; late < 2; late++) begin
      string when = $sformatf("with rst_core_n %s in the cycle after the core was seen to leave reset %s",
                              late ? "late" : "early", after);
      int unsigned load_edge;
      int unsigned start_edge;
      int start_slot = taken + 1;
      arm_run(ctrl);
      slot_count = 0;
      slot_add(by_pin ? SLOT_IDLE : SLOT_WRITE, ADDR_CORE_RESET, 32'h0);
      repeat (taken) slot_add(SLOT_READ, ADDR_STATUS);
      slot_add(SLOT_START);
      repeat (4) slot_add(SLOT_READ, ADDR_STATUS);
      hclk_align();
      load_edge = hclk_edges + 2;
      start_edge = load_edge + taken;
      fork
        begin
          if (by_pin) core_pin_at(load_edge, REQUEST_CYCLES * hclk_period, source == 2 ? hclk_period - 2.0 : 0.0);
          if (hclk_edges >= start_edge - 1) fail($sformatf("the first core reset %s lasts into the cycle of the second", after));
          core_pin_at(start_edge - 1, 2 * hclk_period, late ? hclk_period - 2.0 : 0.0);
        end
      join_none
      bus_slots();
      if (slot_edge[start_slot] != start_edge) fail("START slot off its cycle");
      if (taken < 2 || taken > TRACE_READS || reset_trace[taken - 1] || !reset_trace[taken - 2])
        fail($sformatf("the first START taken %0d cycles after %s is not in the cycle after the core is seen to leave reset",
                       taken, after));

      // the first reset, as the calibration traced it
      for (int d = 0; d < taken; d++) begin
        logic [4:0] expected = {1'b0, reset_trace[d] && !(by_pin && d == 0), 3'b000};
        if (slot_rdata[1 + d][4:0] !== expected) begin
          fail($sformatf("STATUS is 0x%02h %0d cycles after the load edge of a core reset %s, 0x%02h expected",
                         slot_rdata[1 + d], d, when, expected));
          break;
        end
      end

      if (slot_error[start_slot]) begin
        fail($sformatf("START %s, in its address phase, was refused", when));
      end else begin
        for (int i = start_slot + 1; i < slot_count; i++) begin
          int unsigned e = slot_edge[i];
          bit abort = e >= start_edge + 2;
          logic [4:0] expected = {1'b0, 1'b1, abort, 1'b0, e == start_edge + 1};
          logic [4:0] mask = (e <= start_edge + 2) ? 5'h1F : 5'h17;
          if ((slot_rdata[i][4:0] & mask) !== (expected & mask) || slot_irq[i] !== (abort && ctrl[1])) begin
            fail($sformatf("STATUS is 0x%02h and irq %0d %0d edges after START %s, 0x%02h expected under 0x%02h",
                           slot_rdata[i], slot_irq[i], int'(e - start_edge), when, expected, mask));
            break;
          end
        end
      end
      if (slot_ready[slot_count - 1] !== 1'b0) fail($sformatf("smp_ready is high after START %s", when));
      ready_low_expected = 1'b1;
      report_allowed = 1'b0;
      wait_core_seen();
      expect_status(STATUS_ABORT, 32'h1F, {"after START ", when});
      clear_flags();
    end
  endtask

  // START d cycles after the write's data phase: refused in that data phase, while the request is held and while
  // the core is seen in reset. The slave sees rst_core_n one edge after it falls, so a START with the fall in its
  // data phase (d = 0) or its address phase (d = 1) is still taken: RUN for one cycle, then ABORT. rst_core_n falls
  // 1 ns after the edge that loads the request, or 1 ns before the next one, to show that only the cycle counts.
  task automatic register_start_offsets(logic [31:0] ctrl);
    string sources [3] = '{"a CORE_RESET write", "rst_core_n early in its cycle", "rst_core_n late in its cycle"};
    int first [3] = '{-1, -1, -1};
    program_case(ctrl);
    for (int source = 0; source < 3; source++)
      for (int d = 0; d < 16; d++) begin
        bit by_pin = (source > 0);
        bit window = by_pin && d <= 1;
        int unsigned load_edge;
        arm_run(ctrl);
        slot_count = 0;
        slot_add(by_pin ? SLOT_IDLE : SLOT_WRITE, ADDR_CORE_RESET, 32'h0);
        repeat (d) slot_add(SLOT_IDLE);
        slot_add(SLOT_START);
        slot_add(SLOT_READ, ADDR_STATUS);
        slot_add(SLOT_READ, ADDR_STATUS);
        hclk_align();
        load_edge = hclk_edges + 2;
        if (by_pin) fork
          core_pin_at(load_edge, REQUEST_CYCLES * hclk_period, source == 2 ? hclk_period - 2.0 : 0.0);
        join_none
        bus_slots();
        if (slot_edge[d + 1] != load_edge + d) fail("START slot off its cycle");
        wait_core_seen();
        if (slot_error[d + 1]) begin
          ready_low_expected = 1'b1;
          report_allowed = 1'b0;
          if (window) fail($sformatf("START with %s in its %s phase was refused", sources[source], d == 0 ? "data" : "address"));
          if (first[source] >= 0)
            fail($sformatf("START %0d cycles after %s is refused, though it was taken after %0d", d, sources[source], first[source]));
          expect_status(32'h0, 32'h1F, $sformatf("after START refused %0d cycles after %s", d, sources[source]));
        end else if (window) begin
          string when = $sformatf("after START with %s in its %s phase", sources[source], d == 0 ? "data" : "address");
          ready_low_expected = 1'b1;
          report_allowed = 1'b0;
          if (slot_rdata[d + 2][4:0] !== 5'(STATUS_RUN | STATUS_CORE_RESET) || slot_irq[d + 2])
            fail($sformatf("STATUS is 0x%02h and irq %0d in the cycle %s, RUN and CORE_RESET alone expected",
                           slot_rdata[d + 2], slot_irq[d + 2], when));
          if (slot_rdata[d + 3][4:0] !== 5'(STATUS_ABORT | STATUS_CORE_RESET) || slot_irq[d + 3] !== ctrl[1])
            fail($sformatf("STATUS is 0x%02h and irq %0d two cycles %s, ABORT and CORE_RESET alone expected",
                           slot_rdata[d + 3], slot_irq[d + 3], when));
          expect_status(STATUS_ABORT, 32'h1F, when);
          clear_flags();
        end else begin
          if (!by_pin && d <= REQUEST_CYCLES)
            fail($sformatf("START %0d cycles after the data phase of a CORE_RESET write was taken, in that data phase or while the request is held", d));
          if (first[source] < 0) first[source] = d;
          expect_status(STATUS_RUN, 32'h1F, $sformatf("after START taken %0d cycles after %s", d, sources[source]));
          end_short_run($sformatf("that START took %0d cycles after %s", d, sources[source]));
          if (d > first[source]) break;
        end
      end

    // the same START with rst_core_n asserted again just ahead of it
    for (int source = 0; source < 3; source++)
      if (first[source] >= 0) register_start_reasserted(ctrl, source, first[source], {"after ", sources[source]});
    note($sformatf("START is first taken %0d cycles after the data phase of a CORE_RESET write, %0d and %0d after rst_core_n",
                   first[0], first[1], first[2]));
    if (first[0] < 0 || first[1] < 0) fail("START is never taken after a core reset");
    if (first[0] <= REQUEST_CYCLES) fail($sformatf("START %0d cycles after a CORE_RESET write is taken while the request is held", first[0]));
    if (first[0] != first[1] || first[1] != first[2])
      fail($sformatf("START is first taken %0d cycles after a CORE_RESET write, %0d and %0d after rst_core_n", first[0], first[1], first[2]));
    start_first = first[0];
  endtask

  // a second write while the request is held, or directly behind the first, restarts its count
  task automatic register_twice();
    for (int gap = 0; gap <= REQUEST_CYCLES; gap++) begin
      string seen = "";
      string expected = "";
      slot_count = 0;
      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
      repeat (gap) slot_add(SLOT_READ, ADDR_STATUS);
      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
      repeat (TRACE_READS) slot_add(SLOT_READ, ADDR_STATUS);
      bus_slots();
      for (int d = 0; d < gap; d++) begin
        seen = {seen, slot_rdata[1 + d][3] ? "1" : "0"};
        expected = {expected, reset_trace[d] ? "1" : "0"};
      end
      seen = {seen, "|"};
      expected = {expected, "|"};
      for (int d = 0; d < TRACE_READS; d++) begin
        seen = {seen, slot_rdata[gap + 2 + d][3] ? "1" : "0"};
        expected = {expected, (reset_trace[d] || d < reset_first) ? "1" : "0"};
      end
      if (seen != expected)
        fail($sformatf("CORE_RESET in STATUS around a second write %0d cycles behind the first reads %s, %s expected", gap, seen, expected));
      wait_core_seen();
    end
  endtask

  // rst_core_n with a CORE_RESET write holds the core in reset for the union of the two, as rst_core_n alone would
  task automatic register_with_core_pin();
    int from [4] = '{0, -3, 2, -4};
    int cycles [4] = '{2, 4, 6, 12};
    for (int i = 0; i < 4; i++) begin
      bit both [$];
      bit alone [$];
      int union_from = (from[i] < 0) ? from[i] : 0;
      int union_end = (from[i] + cycles[i] > REQUEST_CYCLES) ? from[i] + cycles[i] : REQUEST_CYCLES;
      trace_reset(4, 1'b1, from[i], cycles[i], both);
      trace_reset(4, 1'b0, union_from, union_end - union_from, alone);
      if (!both[0] || bits_text(both[1:$]) != bits_text(alone[1:$]) || both[TRACE_READS - 1])
        fail($sformatf("CORE_RESET in STATUS reads %s with rst_core_n from cycle %0d for %0d cycles of a request, %s after rst_core_n alone",
                       bits_text(both), from[i], cycles[i], bits_text(alone)));
    end
  endtask

  // the first transfer after HRESETn, and a write in scan mode, which starts no request
  task automatic register_after_bus_reset();
    bit trace [$];
    bus_reset_pulse(2);
    trace_reset(0, 1'b1, 0, 0, trace);
    if (bits_text(trace) != bits_text(reset_trace))
      fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write in the first cycle after HRESETn, %s expected",
                     bits_text(trace), bits_text(reset_trace)));
  endtask

  task automatic register_scan_mode(logic [31:0] ctrl);
    bit trace [$];
    scan_mode = 1'b1;
    hclk_wait(2);
    trace_reset(4, 1'b1, 0, 0, trace);
    foreach (trace[d])
      if (trace[d]) begin
        fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write in scan mode", bits_text(trace)));
        break;
      end
    start_run(ctrl);
    wait_ready(400, "in scan mode");
    ahb_write(ADDR_CORE_RESET, random_next());
    sample_wait(12);
    if (smp_ready !== 1'b1) fail("smp_ready fell after a CORE_RESET write in scan mode");
    expect_status(STATUS_RUN, 32'h1F, "after a CORE_RESET write in a run in scan mode");
    scan_mode = 1'b0;
    hclk_wait(2);
    end_short_run("after scan mode");
  endtask

  // The three clocks come back to the same phases every 8.7 us (435 HCLK cycles). A run whose START ends its
  // address phase at the same point of that period repeats cycle for cycle, so the result words of every such run
  // are stored at the same edges after START, and each offset of a sweep meets the same cycle of a handshake.
  localparam int CLOCK_REPEAT_CYCLES = 435;

  // waits until a transfer issued now would end its address phase ahead edges before the alignment point
  task automatic wait_for_alignment(int ahead);
    hclk_align();
    while ((hclk_edges + 1 + ahead) % CLOCK_REPEAT_CYCLES != 0) hclk_wait(1);
  endtask

  task automatic hclk_until(int unsigned target);
    if (hclk_edges + 2 < target) #((target - hclk_edges - 2) * hclk_period);
    while (hclk_edges < target) hclk_wait(1);
  endtask

  // the write, STATUS in the cycles after it, then START two cycles before the first cycle that can take it and
  // in that cycle, with the restarted run armed; start_edge ends the address phase of the START taken
  task automatic register_restart(logic [31:0] ctrl, bit in_run, int idle_before, string when, output int unsigned start_edge);
    int write_slot = idle_before;
    int last_read = idle_before + start_first - 2;
    logic [31:0] status;
    arm_run(ctrl);
    slot_count = 0;
    repeat (idle_before) slot_add(SLOT_IDLE);
    slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
    repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
    slot_add(SLOT_START);
    slot_add(SLOT_START);
    bus_slots();
    for (int d = 0; d < start_first - 2; d++) begin
      status = slot_rdata[write_slot + 1 + d];
      if (status[3] !== reset_trace[d] || status[1] || status[4])
        fail($sformatf("STATUS is 0x%02h %0d cycles after a CORE_RESET write %s", status, d, when));
    end
    status = slot_rdata[last_read];
    if ((status & (STATUS_RUN | STATUS_ABORT)) !== (in_run ? STATUS_ABORT : 32'h0))
      fail($sformatf("STATUS is 0x%02h after a CORE_RESET write %s, with ABORT %0d and RUN 0 expected", status, when, in_run));
    if (slot_irq[last_read + 1] !== (in_run && ctrl[1])) fail($sformatf("irq is %0d after a CORE_RESET write %s", slot_irq[last_read + 1], when));
    if (slot_ready[last_read] !== 1'b0) fail($sformatf("smp_ready is high after a CORE_RESET write %s", when));
    if (slot_error[write_slot]) fail("ERROR on a CORE_RESET write");
    if (!slot_error[last_read + 1]) fail($sformatf("START %0d cycles after a CORE_RESET write %s was taken", start_first - 2, when));
    if (slot_error[last_read + 2]) fail($sformatf("START %0d cycles after a CORE_RESET write %s was refused", start_first, when));
    if (slot_edge[last_read + 2] != slot_edge[write_slot] + 1 + start_first) fail("START slot off its cycle");
    start_edge = slot_edge[last_read + 2];
    irq_low_expected = !ctrl[1];
    expect_status(STATUS_RUN, 32'h1F, {"after START behind a CORE_RESET write ", when});
  endtask

  // START that ends its address phase at the alignment point, with GAIN, RUNCFG and CTRL written before
  task automatic start_aligned(logic [31:0] ctrl, output int unsigned start_edge);
    arm_run(ctrl);
    wait_for_alignment(0);
    start_edge = hclk_edges + 1;
    ahb_write(ADDR_START, 32'h1);
    irq_low_expected = !ctrl[1];
  endtask

  // RESULT k holds the run's word below first_old and the earlier word from first_old on
  task automatic check_kept_results(int first_old, string when);
    logic [31:0] word;
    for (int k = 0; k < RESULT_WORDS; k++) begin
      ahb_read(ADDR_RESULT + 12'(4 * k), word);
      if (k >= first_old && word !== previous_results[k]) begin
        fail($sformatf("RESULT %0d is 0x%08h %s, the earlier word 0x%08h expected", k, word, when, previous_results[k]));
        return;
      end
      if (k < first_old && k < MODEL_WORDS && word !== expected_word(k)) begin
        fail($sformatf("RESULT %0d is 0x%08h %s, the run's word 0x%08h expected", k, word, when, expected_word(k)));
        return;
      end
    end
  endtask

  // RESULT k read in every cycle until it shows the run's word, which it must not show at the first read; the
  // edge returned begins the data phase of the read that saw it
  task automatic poll_word(int k, int limit_cycles, output int unsigned seen_edge);
    bit reading = 1'b0;
    int polls = 0;
    seen_edge = 0;
    hclk_align();
    forever begin
      if (reading && HREADYOUT === 1'b1 && HRDATA !== previous_results[k]) begin
        if (polls == 1) fail($sformatf("RESULT %0d holds its new word at the first read", k));
        if (k < MODEL_WORDS && HRDATA !== expected_word(k))
          fail($sformatf("RESULT %0d changed to 0x%08h in the transfer, 0x%08h expected", k, HRDATA, expected_word(k)));
        seen_edge = hclk_edges;
        break;
      end
      if (polls++ > limit_cycles) begin
        fail($sformatf("RESULT %0d did not change within %0d HCLK cycles", k, limit_cycles));
        break;
      end
      HSEL = 1'b1;
      HTRANS = 2'b10;
      HADDR = ADDR_RESULT + 12'(4 * k);
      HWRITE = 1'b0;
      HSIZE = 3'd2;
      reading = 1'b1;
      hclk_wait(1);
    end
    HSEL = 1'b0;
    HTRANS = 2'b00;
  endtask

  // store edges of a run started at the alignment point, after the edge that ends START's address phase
  int unsigned stored_after_start [RESULT_WORDS];
  bit reference_taken = 1'b0;

  function automatic int unsigned word_gap(int k);
    return stored_after_start[k] - stored_after_start[k - 1];
  endfunction

  // result words 9 to 13 and 43 timed as they arrive in a run started at the alignment point, whose result
  // registers read 0 before it
  task automatic take_reference(int unsigned start_edge, output int unsigned last_before);
    int unsigned arrival;
    int unsigned previous;
    string text = "";
    while (snapshots_captured < case_snapshots) sample_wait(1);
    if (core_edges < capture_end_edges + solve_begin + solve_length - 500)
      core_wait(int'(capture_end_edges + solve_begin + solve_length - 500 - core_edges));
    poll_word(0, 4000, arrival);
    word_period = 0;
    for (int k = SWEEP_WORD - 1; k <= SWEEP_WORD + 3; k++) begin
      previous = arrival;
      poll_word(k, 200, arrival);
      stored_after_start[k] = arrival - start_edge;
      if (k == SWEEP_WORD - 1) continue;
      text = {text, $sformatf(" %0d", arrival - previous)};
      if (arrival - previous > word_period) word_period = arrival - previous;
    end
    poll_word(LAST_WORD - 1, 400, arrival);
    stored_after_start[LAST_WORD - 1] = arrival - start_edge;
    last_before = arrival;
    note($sformatf("result words %0d to %0d arrive at intervals of%s HCLK cycles, word %0d %0d cycles after START",
                   SWEEP_WORD - 1, SWEEP_WORD + 3, text, LAST_WORD - 1, stored_after_start[LAST_WORD - 1]));
    if (word_period < 2 || word_period > 40) fail($sformatf("a result word takes %0d HCLK cycles", word_period));
  endtask

  // A core reset in the handshake of result word k: rst_core_n falling 1 ns after reset_edge, or a CORE_RESET
  // write whose data phase ends at it. STATUS is read in every other cycle from the edge after store_before, the
  // store edge of word k - 1, and checked at every edge against the interface: the slave sees rst_core_n at the
  // next edge and the write at reset_edge, a word whose store edge comes no later is stored, and word 44 stored
  // sets DONE and starts the report without ABORT, where every other outcome sets ABORT at the edge after the
  // reset is seen. store_edge is word k's own store edge, or 0 where the reads give it (word 44 alone).
  int unsigned stamp_at_reset;
  int unsigned handshake_store_edge;

  task automatic reset_in_handshake(int k, bit by_pin, int unsigned store_before, int unsigned reset_edge,
                                    int unsigned store_edge, logic [31:0] ctrl, string when, output bit stored);
    int unsigned seen_edge = by_pin ? reset_edge + 1 : reset_edge;
    int unsigned last_edge = store_edge != 0 ? store_edge : store_before + word_period + 2;
    int write_slot = by_pin ? -1 : int'(reset_edge - store_before - 2);
    bit last;
    if (last_edge < seen_edge + 1) last_edge = seen_edge + 1;
    slot_count = 0;
    for (int unsigned e = store_before + 1; e <= last_edge + 1; e++)
      if (int'(e - store_before - 1) == write_slot) slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
      else slot_add(SLOT_READ, ADDR_STATUS);
    if (hclk_edges != store_before || !by_pin && write_slot < 0) begin
      fail($sformatf("the reset %s comes off its cycle", when));
      return;
    end
    if (by_pin) fork
      core_pin_at(reset_edge, 2 * hclk_period);
    join_none
    fork
      begin
        hclk_until(reset_edge - 1);
        stamp_at_reset = core_stamp;
      end
    join_none
    bus_slots();
    if (slot_edge[0] != store_before + 1) fail($sformatf("STATUS reads %s off their cycle", when));
    if (store_edge == 0)
      for (int i = 0; i < slot_count; i++)
        if (i != write_slot && slot_rdata[i][1]) begin
          store_edge = slot_edge[i];
          break;
        end
    if (store_edge == 0) begin
      fail($sformatf("word %0d was not stored %s, where the reference run needs it", k, when));
      return;
    end
    stored = (store_edge <= seen_edge);
    last = stored && k == LAST_WORD;
    for (int i = 0; i < slot_count; i++) begin
      int unsigned e = slot_edge[i];
      bit abort = !last && e >= seen_edge + 1;
      bit done = last && e >= store_edge;
      logic [4:0] expected = {done && ctrl[2], e >= seen_edge, abort, done, !abort && !(done && !ctrl[2])};
      logic [4:0] mask = (e <= seen_edge + 1) ? 5'h1F : 5'h17;
      if (i == write_slot) continue;
      if (slot_error[i]) fail($sformatf("ERROR on a STATUS read %s", when));
      if ((slot_rdata[i][4:0] & mask) !== (expected & mask) || slot_irq[i] !== (ctrl[1] && (abort || done))) begin
        fail($sformatf("STATUS is 0x%02h and irq %0d after edge %0d of the handshake of word %0d %s, 0x%02h expected under 0x%02h (word stored at %0d, reset seen at %0d)",
                       slot_rdata[i], slot_irq[i], int'(e - store_before), k, when, expected, mask,
                       int'(store_edge - store_before), int'(seen_edge - store_before)));
        break;
      end
    end
    note($sformatf("word %0d %s %s, store edge %0d, reset seen at %0d", k, stored ? "stored" : "not stored", when,
                   int'(store_edge - store_before), int'(seen_edge - store_before)));
    if (!last) begin
      report_allowed = 1'b0;
      feed_stop = 1'b1;
    end
    done_stamp = stamp_at_reset;
    handshake_store_edge = store_edge;
  endtask

  // word 44 swept by rst_core_n over every cycle of its handshake and by a CORE_RESET write over the two edges
  // before its store edge and the two from it; a point at which the word is still stored ends its run normally,
  // so a restarted run that is checked in full carries it
  bit          last_pin [$];
  int          last_offset [$];
  bit          carried_pin [$];
  int          carried_offset [$];

  task automatic plan_last_word_sweep();
    int gap = word_gap(LAST_WORD);
    last_pin.delete();
    last_offset.delete();
    carried_pin.delete();
    carried_offset.delete();
    for (int by_pin = 1; by_pin >= 0; by_pin--)
      for (int offset = by_pin ? 0 : gap - 4; offset < (by_pin ? word_period : gap); offset++) begin
        if (by_pin && offset == word_period - 1) continue;
        if (gap <= 2 + offset + by_pin) begin
          carried_pin.push_back(by_pin);
          carried_offset.push_back(offset);
        end else begin
          last_pin.push_back(by_pin);
          last_offset.push_back(offset);
        end
      end
  endtask

  // the restarted run, with its result registers checked in its lag phase; a run started at the alignment point
  // gives the reference of the result sweeps, or carries a point of the word-44 sweep
  localparam int CARRY_NONE = 0;
  localparam int CARRY_REFERENCE = 1;
  localparam int CARRY_POINT = 2;

  task automatic finish_after_register(logic [31:0] ctrl, int first_old, int carry, bit by_pin, int offset,
                                       int unsigned start_edge, string when);
    fork
      feed_run();
      begin
        int unsigned previous_edge;
        bit stored;
        core_wait(solve_length + 2000);
        expect_status(STATUS_RUN, 32'h1F, when);
        if (irq !== 1'b0) fail($sformatf("irq is high %s", when));
        check_kept_results(first_old, when);
        if (carry == CARRY_NONE) begin
          wait_done(ctrl, case_snapshots);
        end else begin
          string point;
          if (carry == CARRY_REFERENCE) begin
            take_reference(start_edge, previous_edge);
            by_pin = 1'b1;
            offset = word_period - 1;
          end else begin
            previous_edge = start_edge + stored_after_start[LAST_WORD - 1];
            hclk_until(previous_edge);
          end
          point = $sformatf("%s, %s %0d cycles into the handshake of result word %0d", when,
                            by_pin ? "rst_core_n" : "a CORE_RESET write", offset, LAST_WORD);
          reset_in_handshake(LAST_WORD, by_pin, previous_edge, previous_edge + 2 + offset,
                             carry == CARRY_REFERENCE ? 0 : start_edge + stored_after_start[LAST_WORD], ctrl, point, stored);
          if (carry == CARRY_REFERENCE) begin
            stored_after_start[LAST_WORD] = handshake_store_edge - start_edge;
            reference_taken = 1'b1;
            note($sformatf("word %0d is stored %0d HCLK cycles after word %0d", LAST_WORD, word_gap(LAST_WORD), LAST_WORD - 1));
          end
          if (!stored) fail($sformatf("word %0d was not stored %s", LAST_WORD, point));
          if (snapshots_captured < run_snapshots)
            fail($sformatf("DONE after %0d of the run's %0d snapshots were sent", snapshots_captured, run_snapshots));
          wait_core_seen();
        end
      end
    join
  endtask

  // a run of one point of a result-word sweep, after HRESETn so that the result registers read 0 and the word
  // before the swept one can be seen to arrive, and started at the alignment point; the write halfway through the
  // handshake of word 10 restarts the run at once
  task automatic result_sweep_run(logic [31:0] ctrl, int k, bit by_pin, int offset, bit restart);
    string when = $sformatf("after %s %0d cycles into the handshake of result word %0d", by_pin ? "rst_core_n" : "a CORE_RESET write", offset, k);
    int unsigned start_edge;
    int unsigned seen;
    int unsigned store_edge;
    bit complete;
    bit stored;
    bus_reset_pulse(2);
    clear_previous();
    program_case(ctrl);
    start_aligned(ctrl, start_edge);
    send_snapshot(0, complete);
    core_wait(int'(solve_begin) + solve_length - 500);
    poll_word(0, 4000, seen);
    poll_word(k - 1, k == LAST_WORD ? 400 : 200, seen);
    if (seen - start_edge != stored_after_start[k - 1])
      fail($sformatf("RESULT %0d arrived %0d HCLK cycles after START, %0d in the reference run", k - 1, seen - start_edge,
                     stored_after_start[k - 1]));
    store_edge = seen + word_gap(k);
    if (restart) begin
      register_transfer_restart(ctrl, offset, store_edge <= seen + 2 + offset);
      return;
    end
    reset_in_handshake(k, by_pin, seen, seen + 2 + offset, store_edge, ctrl, when, stored);
    wait_core_seen();
    if (stored && k == LAST_WORD) begin
      check_kept_results(RESULT_WORDS, when);
      read_results();
      check_counters();
      check_report();
    end else begin
      expect_status(STATUS_ABORT, 32'h1F, when);
      if (irq !== ctrl[1]) fail($sformatf("irq is %0d %s", irq, when));
      check_kept_results(stored ? k + 1 : k, when);
      if (k == LAST_WORD) begin
        read_results();
        check_counters(1'b0);
      end
    end
    clear_flags();
  endtask

  // the reference of the result sweeps in a run of its own, where the phase cases did not give it
  task automatic measure_reference(logic [31:0] ctrl);
    int unsigned start_edge;
    bus_reset_pulse(2);
    clear_previous();
    program_case(ctrl);
    start_aligned(ctrl, start_edge);
    finish_after_register(ctrl, 0, CARRY_REFERENCE, 1'b1, 0, start_edge, "in the reference run of the result sweeps");
    check_run();
  endtask

  task automatic clear_previous();
    for (int k = 0; k < RESULT_WORDS; k++) previous_results[k] = 32'h0;
  endtask

  task automatic start_until_taken(output int refused);
    slot_count = 0;
    repeat (100) slot_add(SLOT_START);
    bus_slots();
    refused = 0;
    while (refused < slot_count && slot_error[refused]) refused++;
    if (refused == slot_count) fail("START was refused 100 times");
  endtask

  // reads of the register, refused writes and the unmapped word below it
  task automatic register_access();
    logic [31:0] value;
    ahb_expect(ADDR_CORE_RESET, 32'h0);
    slot_count = 0;
    slot_add(SLOT_WRITE, ADDR_CORE_RESET, 32'hFFFF_FFFF);
    slot_add(SLOT_READ, ADDR_CORE_RESET);
    slot_add(SLOT_READ, ADDR_CORE_RESET);
    slot_add(SLOT_READ, ADDR_STATUS);
    slot_add(SLOT_READ, ADDR_STATUS);
    bus_slots();
    for (int i = 0; i < 5; i++)
      if (slot_error[i]) fail("ERROR on a CORE_RESET write or on the reads behind it");
    if (slot_rdata[1] !== 32'h0 || slot_rdata[2] !== 32'h0)
      fail($sformatf("CORE_RESET reads 0x%08h and 0x%08h behind a write, 0 expected", slot_rdata[1], slot_rdata[2]));
    if (!slot_rdata[4][3]) fail("CORE_RESET in STATUS is 0 two cycles after a CORE_RESET write");
    wait_core_seen();
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_write(ADDR_CORE_RESET, 32'h1, 1'b1, 3'(size));
      expect_status(32'h0, STATUS_CORE_RESET, $sformatf("after a CORE_RESET write of HSIZE %0d", size));
      ahb_read(ADDR_CORE_RESET, value, 1'b1, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_CORE_RESET + 12'(offset), 32'h1, 1'b1);
      expect_status(32'h0, STATUS_CORE_RESET, $sformatf("after a write to 0x%03h", ADDR_CORE_RESET + 12'(offset)));
    end
    ahb_write(12'h018, 32'hFFFF_FFFF);
    expect_status(32'h0, STATUS_CORE_RESET, "after a write to 0x018");
    ahb_expect(12'h018, 32'h0);
  endtask

  // A write while idle, in the wait for the first snapshot, in capture, in the lag and covariance phases and in
  // the solve, each with START in the first cycle that takes it and the restarted run checked in full. The write is
  // placed so that this START ends its address phase at the alignment point. The restart after the write in idle
  // follows HRESETn and gives the reference of the result sweeps, the restart after the write in the wait runs the
  // lag-255 case, and the later restarts carry the points of the word-44 sweep at which the word is still stored.
  task automatic register_phases(logic [31:0] ctrl);
    string names [6] = '{"while idle", "in the wait for the first snapshot", "in capture", "in the lag phase",
                         "in the covariance phase", "in the solve"};
    bit complete;
    for (int phase = 0; phase < 6; phase++) begin
      string when = {"in the run restarted after a CORE_RESET write ", names[phase]};
      int carry = CARRY_NONE;
      bit by_pin = 1'b0;
      int offset = 0;
      int unsigned start_edge;

      if (phase == 0) begin
        bus_reset_pulse(2);
        clear_previous();
        program_case(ctrl);
        carry = CARRY_REFERENCE;
      end else begin
        save_results();
        start_run(ctrl);
        case (phase)
          1: wait_ready(400, "before a CORE_RESET write in the wait for the first snapshot");
          2: send_partial(300);
          default: begin
            send_snapshot(0, complete);
            core_wait(phase == 3 ? 4000 : phase == 4 ? int'(solve_begin) - 3000 : int'(solve_begin) + solve_length / 2);
          end
        endcase
        if (phase == 1) begin
          load_case("lag255");
          program_case(ctrl);
        end else if (carried_pin.size() > 0) begin
          carry = CARRY_POINT;
          by_pin = carried_pin.pop_front();
          offset = carried_offset.pop_front();
        end
      end
      wait_for_alignment(start_first + 1);
      register_restart(ctrl, phase != 0, 0, names[phase], start_edge);
      if (start_edge % CLOCK_REPEAT_CYCLES != 0) fail($sformatf("START %s is off the alignment point", when));
      finish_after_register(ctrl, 0, carry, by_pin, offset, start_edge, when);
      read_results();
      check_results(1'b0);
      check_counters();
      check_report();
      if (phase == 0) plan_last_word_sweep();
      if (phase == 1) begin
        load_case("single");
        program_case(ctrl);
      end

      // START directly behind a write after a report, with DONE still set
      if (phase == 0) begin
        slot_count = 0;
        slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
        slot_add(SLOT_START);
        slot_add(SLOT_READ, ADDR_STATUS);
        bus_slots();
        if (!slot_error[1]) fail("START directly behind a CORE_RESET write after a report was taken");
        if ((slot_rdata[2] & (STATUS_RUN | STATUS_DONE | STATUS_ABORT | STATUS_REPORTING)) !== STATUS_DONE)
          fail($sformatf("STATUS is 0x%02h after START behind a CORE_RESET write after a report", slot_rdata[2]));
        wait_core_seen();
        expect_status(STATUS_DONE, 32'h1F, "after START refused behind a CORE_RESET write after a report");
      end
      clear_flags();
    end
  endtask

  // the write halfway through the handshake of word 10 restarts the run at once, and a write meets that run's report
  task automatic register_transfer_restart(logic [31:0] ctrl, int offset, bit stored);
    logic [31:0] report_copy [$];
    int refused;
    int unsigned start_edge;
    register_restart(ctrl, 1'b1, offset, "in the result transfer", start_edge);
    ready_mode = READY_HELD;
    rpt_ready = 1'b0;
    finish_after_register(ctrl, stored ? SWEEP_WORD + 1 : SWEEP_WORD, CARRY_NONE, 1'b0, 0, start_edge,
                          "in the run restarted after a CORE_RESET write in the result transfer");
    read_results();
    check_results(1'b0);
    check_counters();
    save_results();

    // the report goes on, START is refused until its last word, then taken
    hclk_wait(20);
    if (rpt_valid !== 1'b1) fail("rpt_valid is low with a report due");
    slot_count = 0;
    slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
    repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
    slot_add(SLOT_START);
    bus_slots();
    for (int d = 0; d < start_first - 2; d++)
      if ((slot_rdata[1 + d] & 32'h17) !== (STATUS_RUN | STATUS_DONE | STATUS_REPORTING) || slot_rdata[1 + d][3] !== reset_trace[d])
        fail($sformatf("STATUS is 0x%02h %0d cycles after a CORE_RESET write in a report", slot_rdata[1 + d], d));
    if (!slot_error[start_first - 1]) fail("START was taken in a report");
    wait_core_seen();
    expect_status(STATUS_RUN | STATUS_DONE | STATUS_REPORTING, 32'h1F, "after a CORE_RESET write in a held report");
    if (rpt_valid !== 1'b1) fail("rpt_valid fell after a CORE_RESET write in a held report");
    ready_mode = READY_RANDOM;
    fork
      begin
        while (report_words.size() < RESULT_WORDS) hclk_wait(1);
        report_copy = report_words;
        arm_run(ctrl);
      end
      start_until_taken(refused);
    join
    note($sformatf("START taken behind a report that a CORE_RESET write met, %0d refused", refused));
    for (int k = 0; k < RESULT_WORDS; k++)
      if (report_copy[k] !== results[k]) begin
        fail($sformatf("report word %0d is 0x%08h after a CORE_RESET write in the report, RESULT %0d is 0x%08h", k, report_copy[k], k, results[k]));
        break;
      end
    ready_mode = READY_ALWAYS;
    irq_low_expected = !ctrl[1];
    expect_status(STATUS_RUN, 32'h1F, "after START behind a report that a CORE_RESET write met");
    finish_after_register(ctrl, 0, CARRY_NONE, 1'b0, 0, 0, "in the run started behind a report that a CORE_RESET write met");
    check_run();
  endtask

  // word 10 swept by a write or rst_core_n over every cycle of its handshake, since the offsets span the longest
  // interval between two words, and then the points of the word-44 sweep that no restart carried
  task automatic register_result_sweep(logic [31:0] ctrl, bit by_write, bit by_pin);
    if (!reference_taken) begin
      measure_reference(ctrl);
      plan_last_word_sweep();
    end
    for (int source = by_write ? 0 : 1; source <= (by_pin ? 1 : 0); source++)
      for (int offset = 0; offset < word_period; offset++)
        result_sweep_run(ctrl, SWEEP_WORD, source, offset, source == 0 && offset == word_period / 2);
    foreach (last_pin[i])
      if (last_pin[i] ? by_pin : by_write) result_sweep_run(ctrl, LAST_WORD, last_pin[i], last_offset[i], 1'b0);
    foreach (carried_pin[i])
      if (carried_pin[i] ? by_pin : by_write) result_sweep_run(ctrl, LAST_WORD, carried_pin[i], carried_offset[i], 1'b0);
  endtask

  // a write or rst_core_n in each cycle of the START handshake aborts the run, and the dropped request starts none;
  // after rst_core_n STATUS is checked at every edge, RUN from the end of START's data phase and ABORT from the
  // second edge after the fall
  task automatic register_start_sweep(logic [31:0] ctrl);
    program_case(ctrl);
    for (int by_pin = 0; by_pin < 2; by_pin++)
      for (int offset = 0; offset < 12; offset++) begin
        string when = $sformatf("%0d cycles behind START", offset);
        int last;
        int unsigned start_edge;
        if (by_pin) when = {"with rst_core_n ", when};
        else when = {"with a CORE_RESET write ", when};
        wait_for_alignment(0);
        arm_run(ctrl);
        start_edge = hclk_edges + 1;
        slot_count = 0;
        slot_add(SLOT_START);
        if (by_pin) begin
          repeat (offset + 4) slot_add(SLOT_READ, ADDR_STATUS);
          fork
            core_pin_at(start_edge + offset, 2 * hclk_period);
          join_none
        end else begin
          repeat (offset) slot_add(SLOT_IDLE);
          slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
          repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
        end
        bus_slots();
        last = slot_count - 1;
        if (slot_error[0] || !by_pin && slot_error[offset + 1]) fail($sformatf("ERROR on START or on a CORE_RESET write %s", when));
        if (by_pin)
          for (int i = 1; i <= last; i++) begin
            int unsigned e = slot_edge[i];
            bit abort = e >= start_edge + offset + 2;
            logic [4:0] expected = {1'b0, e >= start_edge + offset + 1, abort, 1'b0, e >= start_edge + 1 && !abort};
            logic [4:0] mask = (e <= start_edge + offset + 2) ? 5'h1F : 5'h17;
            if ((slot_rdata[i][4:0] & mask) !== (expected & mask) || slot_irq[i] !== (abort && ctrl[1])) begin
              fail($sformatf("STATUS is 0x%02h and irq %0d %0d edges after START %s, 0x%02h expected under 0x%02h",
                             slot_rdata[i], slot_irq[i], int'(e - start_edge), when, expected, mask));
              break;
            end
          end
        if ((slot_rdata[last] & (STATUS_RUN | STATUS_DONE | STATUS_ABORT)) !== STATUS_ABORT || !slot_irq[last])
          fail($sformatf("STATUS is 0x%02h and irq %0d after START %s", slot_rdata[last], slot_irq[last], when));
        if (slot_ready[last] !== 1'b0) fail($sformatf("smp_ready is high after START %s", when));
        expect_capture_stopped(6);
        wait_core_seen();
        sample_wait(150);
        expect_status(STATUS_ABORT, 32'h1F, {"after START ", when});
        clear_flags();
        arm_run(ctrl);
        ahb_write(ADDR_START, 32'h1);
        expect_status(STATUS_RUN, 32'h1F, {"after START behind a core reset ", when});
        end_short_run({"begun after a core reset ", when});
      end
  endtask

  // HRESETn in each cycle of a request, in a run waiting for its first snapshot, with START tried from the first
  // cycle after HRESETn until it is taken
  task automatic register_with_bus_reset(logic [31:0] ctrl);
    for (int at = 0; at <= REQUEST_CYCLES; at++) begin
      string when = $sformatf("after HRESETn %0d cycles into a request", at);
      int unsigned load_edge;
      int first_start = at + 4;
      int taken;
      start_run(ctrl);
      wait_ready(400, {"before ", when});
      arm_run(CTRL_RPT_EN);
      slot_count = 0;
      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
      repeat (at + 3) slot_add(SLOT_IDLE);
      repeat (16) slot_add(SLOT_START);
      hclk_align();
      load_edge = hclk_edges + 2;
      fork
        bus_pin_at(load_edge + at, 2);
      join_none
      bus_slots();
      taken = first_start;
      while (taken < slot_count && slot_error[taken]) taken++;
      if (taken == slot_count) begin
        fail({"START is refused sixteen times ", when});
        return;
      end
      note($sformatf("START taken %0d cycles %s was released, %0d refused", slot_edge[taken] - slot_edge[first_start], when,
                     taken - first_start));
      if (slot_edge[first_start] != load_edge + at + 3) fail("START slot off its cycle");

      // HRESETn has cleared the request by its release, so the core is seen out of reset as after a request's end
      if (slot_edge[taken] - slot_edge[first_start] > start_first - REQUEST_CYCLES)
        fail($sformatf("START taken %0d cycles %s was released, the request is not cleared", slot_edge[taken] - slot_edge[first_start], when));
      expect_status(STATUS_RUN, 32'h1F, when);
      ahb_expect(ADDR_CTRL, 32'h4);
      check_result_registers(1'b1, when);
      end_short_run({"begun ", when});
    end
  endtask

  // rst_sample_n with a write, in capture and in the wait for the first snapshot
  task automatic register_with_sample_reset(logic [31:0] ctrl);
    for (int in_capture = 1; in_capture >= 0; in_capture--) begin
      string when = "with rst_sample_n in capture";
      if (!in_capture) when = "with rst_sample_n in the wait for the first snapshot";
      start_run(ctrl);
      if (in_capture) send_partial(200);
      else wait_ready(400, {"before a CORE_RESET write ", when});
      fork
        ahb_write(ADDR_CORE_RESET, random_next());
        begin
          if (!in_capture) hclk_wait(2);
          sample_reset_pulse(2);
        end
      join
      expect_capture_stopped(6);
      wait_core_seen();
      expect_status(STATUS_ABORT, 32'h1F, {"after a CORE_RESET write ", when});
      clear_flags();
      arm_run(ctrl);
      ahb_write(ADDR_START, 32'h1);
      expect_status(STATUS_RUN, 32'h1F, {"after START behind a CORE_RESET write ", when});
      end_short_run({"begun after a CORE_RESET write ", when});
    end
  endtask

  // parts for a shorter run while a case is studied, all by default
  string register_parts [$];

  function automatic bit register_part(string name);
    if (register_parts.size() == 0) return 1'b1;
    foreach (register_parts[i])
      if (register_parts[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  // Each part runs in a process of its own, because Verilator inlines every task into the process that calls
  // it, and a single process holding every part compiled for twenty minutes. The processes wait on an event,
  // since waits on a variable slowed every run of the bench by 40%.
  localparam int PART_ACCESS = 1;
  localparam int PART_TIMING = 2;
  localparam int PART_PHASES = 3;
  localparam int PART_START_SWEEP = 4;
  localparam int PART_RESETS = 5;
  localparam int PART_RESULTS = 6;
  int register_step = 0;
  event register_go;
  event register_done;
  logic [31:0] register_ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;

  task automatic register_run(int step);
    register_step = step;
    -> register_go;
    @(register_done);
  endtask

  initial forever begin
    @(register_go);
    if (register_step == PART_ACCESS) begin
      register_access();
      -> register_done;
    end
  end

  initial forever begin
    @(register_go);
    if (register_step == PART_TIMING) begin
      register_calibrate();
      register_start_offsets(register_ctrl);
      if (register_part("timing")) begin
        register_twice();
        register_with_core_pin();
        register_after_bus_reset();
        register_scan_mode(register_ctrl);
      end
      -> register_done;
    end
  end

  initial forever begin
    @(register_go);
    if (register_step == PART_PHASES) begin
      register_phases(register_ctrl);
      -> register_done;
    end
  end

  initial forever begin
    @(register_go);
    if (register_step == PART_START_SWEEP) begin
      register_start_sweep(register_ctrl);
      -> register_done;
    end
  end

  initial forever begin
    @(register_go);
    if (register_step == PART_RESETS) begin
      if (register_part("bus_reset")) register_with_bus_reset(register_ctrl);
      if (register_part("sample_reset")) register_with_sample_reset(register_ctrl);
      -> register_done;
    end
  end

  initial forever begin
    @(register_go);
    if (register_step == PART_RESULTS) begin
      register_result_sweep(register_ctrl, register_part("result_register"), register_part("result_pin"));
      -> register_done;
    end
  end

  task automatic test_core_reset_register(string single);
    string parts_text;
    if ($value$plusargs("register_parts=%s", parts_text)) split_names(parts_text, register_parts);
    load_case(single);
    ready_mode = READY_ALWAYS;
    if (register_part("access")) register_run(PART_ACCESS);
    if (register_part("timing") || register_part("phases") || register_part("start_sweep") || register_part("bus_reset") ||
        register_part("result_register"))
      register_run(PART_TIMING);
    if (register_part("phases")) register_run(PART_PHASES);
    if (register_part("start_sweep")) register_run(PART_START_SWEEP);
    if (register_part("bus_reset") || register_part("sample_reset")) register_run(PART_RESETS);
    if (register_part("result_register") || register_part("result_pin")) register_run(PART_RESULTS);
  endtask

  // plusargs
  function automatic void split_names(string text, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > from) names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // twice the simulated time of a passing run, and 1 ms more
  function automatic real watchdog_us(string name);
    case (name)
      "results": return 11500.0;
      "sweep_capture": return 8500.0;
      "sweep_release": return 14000.0;
      "core_reset": return 33300.0;
      "sample_reset": return 9900.0;
      "reset_all": return 6500.0;
      "bus_reset", "config": return 4500.0;
      default: return 4000.0;
    endcase
  endfunction

  // one test a run
  initial begin
    string cases_text;
    string names [$];
    int seed;
    real limit_us;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("cases=%s", cases_text)) split_names(cases_text, names);
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 32'h9E37_79B9);
    if ($test$plusargs("keep_going")) keep_going = 1'b1;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = watchdog_us(test_name);
    fork
      begin
        #(limit_us * 1000.0);
        keep_going = 1'b0;
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
      end
    join_none

    #0.5;
    if (test_name == "reset_all") begin
      // every reset at its minimum length, from the start state that the simulator gives
      all_resets_minimum();
      hclk_wait(1);
    end else begin
      release_all(8);
    end
    wait_core_seen();
    hclk_wait(4);
    checks_on = 1'b1;

    case (test_name)
      "results": test_results(names.size() > 0 ? names : '{"ds_p32_phase", "gain64", "gain100", "saturation", "ties", "faint"});
      "workload": test_workload(names.size() > 0 ? names[0] : "ds_p40");
      "sample_reset": test_sample_reset("single", "sample_restart", "gain64");
      "core_reset": test_core_reset("single");
      "bus_reset": test_bus_reset("single", "faint");
      "reset_all": test_reset_all("single", "zero");
      // each sweep ends at the first point after the handshake settles (full low, or smp_ready high again)
      "sweep_capture": test_sweep("single", 1'b0, -2, 4);
      "sweep_release": test_sweep("zero", 1'b1, -5, -1);
      "config": test_config("single", "gain64");
      "sample_errors": test_sample_errors("sparse");
      "bus_errors": test_bus_errors("single");
      "backpressure": test_backpressure("single");
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (failures == 0) $display("BENCH PASS");
    else $fatal(1, "%s ends with %0d failures", test_name, failures);
    $finish;
  end

endmodule
