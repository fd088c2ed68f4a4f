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

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
    if (!keep_going) $finish;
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

  // core cycles, in all and since rst_core_n was released
  longint core_edges = 0;
  longint core_stamp = 0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    core_stamp = rst_core_n ? core_stamp + 1 : 0;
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

  task automatic check_counters();
    longint solve_cycles = results[42];
    longint issue_stamp = results[43];
    longint write_stamp = results[44];
    if (write_stamp - issue_stamp != RMW_CYCLES) fail($sformatf("RMW_WRITE - RMW_ISSUE is %0d, not %0d", write_stamp - issue_stamp, RMW_CYCLES));
    if (solve_cycles < SOLVE_MIN_CYCLES || solve_cycles >= SOLVE_LIMIT_CYCLES)
      fail($sformatf("SOLVE_CYCLES is %0d, outside %0d to %0d", solve_cycles, SOLVE_MIN_CYCLES, SOLVE_LIMIT_CYCLES - 1));
    if (issue_stamp + 8 < capture_end_stamp + MIN_LAG_CYCLES)
      fail($sformatf("RMW_ISSUE %0d is too early for the last capture at stamp %0d", issue_stamp, capture_end_stamp));
    if (write_stamp + solve_cycles > done_stamp + 8)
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

  task automatic test_sample_reset(string single, string pair);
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
  endtask

  // core reset held while the bus looks at it, then START in the first cycle after its release
  task automatic core_reset_with_access(bit in_report);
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
    if (!in_report) begin
      ahb_write(ADDR_START, 32'h1, 1'b1);
      expect_status(STATUS_ABORT, 32'h1F & ~STATUS_CORE_RESET, "after START was refused");
    end
    wait_core_seen();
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
  task automatic resume_into_run(logic [31:0] ctrl, int remaining);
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
    read_results();
    check_results();
    if (ctrl[2]) check_report();
    clear_flags();
  endtask

  // an undisturbed run gives the core cycles from the end of capture to DONE and those of the solve
  longint run_length;
  int solve_length;

  task automatic reference_run(string name, logic [31:0] ctrl);
    load_case(name);
    run_case(ctrl);
    run_length = done_stamp - capture_end_stamp;
    solve_length = results[42];
  endtask

  // a run of one snapshot, left halfway through its solve
  task automatic run_into_solve(logic [31:0] ctrl);
    bit complete;
    start_run(ctrl);
    send_snapshot(0, complete);
    core_wait(int'(run_length) - solve_length / 2 - 200);
  endtask

  task automatic test_core_reset(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
    bit complete;

    reference_run(single, ctrl);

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
    core_wait(5000);
    core_reset_with_access(1'b0);
    clear_flags();
    run_case(ctrl);

    // during the solve: nothing of the run reaches the result registers
    run_into_solve(ctrl);
    save_results();
    core_reset_with_access(1'b0);
    hclk_wait(400);
    for (int k = 0; k < RESULT_WORDS; k++) ahb_expect(ADDR_RESULT + 12'(4 * k), previous_results[k]);
    clear_flags();
    run_case(ctrl);

    // during the report, which goes on
    run_report_held(ctrl);
    read_results();
    check_results();
    core_reset_with_access(1'b1);
    ready_mode = READY_RANDOM;
    check_report();
    expect_status(STATUS_DONE, 32'h1F, "after a report that a core reset met");
    clear_flags();
    ready_mode = READY_ALWAYS;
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

  task automatic check_results_cleared(string when);
    for (int k = 0; k < RESULT_WORDS; k++) begin
      logic [31:0] word;
      ahb_read(ADDR_RESULT + 12'(4 * k), word);
      if (word !== 32'h0) begin
        fail($sformatf("RESULT %0d is 0x%08h %s", k, word, when));
        break;
      end
    end
  endtask

  task automatic test_bus_reset(string single);
    logic [31:0] ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;

    reference_run(single, ctrl);

    // during capture
    start_run(ctrl);
    send_partial(250);
    fork
      bus_reset_with_access(case_gain);
      expect_capture_stopped(10);
    join
    check_results_cleared("after HRESETn");
    hclk_wait(200);
    resume_into_run(ctrl, SAMPLES - 250);

    // during the solve: the run is aborted and no results arrive
    run_into_solve(ctrl);
    bus_reset_with_access(case_gain);
    ready_low_expected = 1'b1;
    report_allowed = 1'b0;
    core_wait(solve_length + 2000);
    expect_status(32'h0, 32'h1F, "after HRESETn met a run");
    check_results_cleared("after HRESETn met a run");
    start_run(ctrl);
    finish_run(ctrl, 1);
    check_run();

    // during the report: rpt_valid falls and the report ends
    run_report_held(ctrl);
    hclk_wait(30);
    if (rpt_valid !== 1'b1) fail("rpt_valid is low with a report due");
    bus_reset_with_access(case_gain);
    rpt_ready = 1'b1;
    hclk_wait(100);
    if (report_words.size() != 0) fail("report words were sent after HRESETn");
    check_results_cleared("after HRESETn in a report");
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
    run_case(ctrl);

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
    hclk_align();
    #0 rst_core_n = 1'b0;
    expect_capture_stopped(6);
    ready_check_on = 1'b1;
    hclk_wait(2);
    #0 rst_core_n = 1'b1;
    wait_core_seen();
    clear_flags();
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
      fork
        begin
          send_snapshot(0, complete);
          end_sample = sample_edges;
          wait_ready(40000, "for the second snapshot");
          release_delay = sample_edges - end_sample;
          send_snapshot(1, complete);
        end
        wait_done(ctrl, 2);
      join
      check_run();
      note($sformatf("the buffer comes back %0d sample cycles after capture", release_delay));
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
      "sweep_capture": return 12000.0;
      "sweep_release": return 21000.0;
      "core_reset", "reset_all": return 7500.0;
      "bus_reset", "config": return 6000.0;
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
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        $finish;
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
      "sample_reset": test_sample_reset("single", "sample_restart");
      "core_reset": test_core_reset("single");
      "bus_reset": test_bus_reset("single");
      "reset_all": test_reset_all("single", "zero");
      "sweep_capture": test_sweep("single", 1'b0, -2, 8);
      "sweep_release": test_sweep("zero", 1'b1, -5, 2);
      "config": test_config("gain64", "single");
      "sample_errors": test_sample_errors("sparse");
      "bus_errors": test_bus_errors("single");
      "backpressure": test_backpressure("single");
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
