--- a/tb/gorgona_ifd_tb.sv
+++ b/tb/gorgona_ifd_tb.sv
@@ -1116,6 +1116,9 @@
     core_reset_seen(1'b0);
     start_when_taken(ctrl);
     finish_restarted_run(ctrl, 1'b0, "in the run started after a core reset in the solve");
+
+    // the same consequences from the CORE_RESET register of release 1.2
+    test_core_reset_register(single);
   endtask
 
   // HRESETn for two cycles, with a write and a read in the first cycle after it
@@ -1635,6 +1638,908 @@
     run_case(ctrl);
   endtask
 
+  // CORE_RESET register
+
+  localparam logic [11:0] ADDR_CORE_RESET = 12'h01C;
+  localparam int REQUEST_CYCLES = 4;
+  localparam int TRACE_READS = 16;
+  localparam int SWEEP_WORD = 10;
+
+  // the request as the bus sets it: loaded at the edge that ends the write's data phase and held for four
+  // cycles, cleared by HRESETn as sampled on HCLK, and kept off in scan mode
+  bit request_write = 1'b0;
+  bit request_bus_active = 1'b0;
+  int request_left = 0;
+
+  // The design's cycle stamps restart when the core leaves reset by either source, core_stamp only after
+  // rst_core_n, so the new checks count from the core_stamp at which the last request ended.
+  longint stamp_origin = 0;
+
+  always @(posedge HCLK) begin
+    bit held;
+    held = (request_left > 0);
+    if (!request_bus_active || scan_mode) request_left = 0;
+    else if (request_write && HREADY && HRESETn) request_left = REQUEST_CYCLES;
+    else if (request_left > 0) request_left--;
+    request_write = HRESETn && HSEL && HTRANS[1] && HREADY && HWRITE && HSIZE == 3'd2 && HADDR == ADDR_CORE_RESET;
+    request_bus_active = HRESETn;
+    if (!rst_core_n) stamp_origin = 0;
+    else if (held || request_left > 0) stamp_origin = core_stamp;
+  end
+
+  task automatic check_counters_since_release();
+    longint origin = stamp_origin;
+    longint solve_cycles = results[42];
+    longint issue_stamp = results[43];
+    longint write_stamp = results[44];
+    if (write_stamp - issue_stamp != RMW_CYCLES) fail($sformatf("RMW_WRITE - RMW_ISSUE is %0d, not %0d", write_stamp - issue_stamp, RMW_CYCLES));
+    if (solve_cycles < SOLVE_MIN_CYCLES || solve_cycles >= SOLVE_LIMIT_CYCLES)
+      fail($sformatf("SOLVE_CYCLES is %0d, outside %0d to %0d", solve_cycles, SOLVE_MIN_CYCLES, SOLVE_LIMIT_CYCLES - 1));
+    if (issue_stamp + 8 < capture_end_stamp - origin + MIN_LAG_CYCLES)
+      fail($sformatf("RMW_ISSUE %0d is too early for the last capture at stamp %0d from the core's release", issue_stamp,
+                     capture_end_stamp - origin));
+    if (write_stamp + solve_cycles > done_stamp - origin + 8)
+      fail($sformatf("RMW_WRITE %0d plus SOLVE_CYCLES %0d is past DONE at stamp %0d from the core's release", write_stamp,
+                     solve_cycles, done_stamp - origin));
+  endtask
+
+  task automatic check_run_since_release();
+    read_results();
+    check_results(1'b0);
+    check_counters_since_release();
+    check_report();
+    clear_flags();
+  endtask
+
+  // bus transfers from a list, one a cycle, each with the HCLK edge that ends its address phase
+  localparam int SLOT_IDLE = 0;
+  localparam int SLOT_READ = 1;
+  localparam int SLOT_WRITE = 2;
+  localparam int SLOT_START = 3;
+  localparam int SLOTS = 128;
+
+  int          slot_count = 0;
+  int          slot_kind [SLOTS];
+  logic [11:0] slot_addr [SLOTS];
+  logic [31:0] slot_wdata [SLOTS];
+  logic [31:0] slot_rdata [SLOTS];
+  bit          slot_error [SLOTS];
+  bit          slot_skipped [SLOTS];
+  bit          slot_irq [SLOTS];
+  logic        slot_ready [SLOTS];
+  int unsigned slot_edge [SLOTS];
+
+  function automatic void slot_add(int kind, logic [11:0] addr = 12'h0, logic [31:0] value = 32'h0);
+    if (slot_count == SLOTS) begin
+      fail("too many bus slots");
+      return;
+    end
+    slot_kind[slot_count] = kind;
+    slot_addr[slot_count] = (kind == SLOT_START) ? ADDR_START : addr;
+    slot_wdata[slot_count] = (kind == SLOT_START) ? 32'h1 : value;
+    slot_count++;
+  endfunction
+
+  // a START slot is left idle once an earlier START of the list was taken
+  task automatic bus_slots();
+    int issue = 0;
+    int data = -1;
+    int stall = 0;
+    bit start_taken = 1'b0;
+    hclk_align();
+    for (int i = 0; i < slot_count; i++) begin
+      slot_error[i] = 1'b0;
+      slot_skipped[i] = (slot_kind[i] == SLOT_IDLE);
+      slot_rdata[i] = 32'h0;
+    end
+    while (issue < slot_count || data >= 0) begin
+      if (data >= 0 && HRESP === 1'b1) slot_error[data] = 1'b1;
+      if (data >= 0 && slot_kind[data] == SLOT_START && !slot_skipped[data] && HREADYOUT === 1'b1 && HRESP === 1'b0)
+        start_taken = 1'b1;
+      if (issue < slot_count && slot_kind[issue] == SLOT_START && start_taken) slot_skipped[issue] = 1'b1;
+      if (issue < slot_count && !slot_skipped[issue]) begin
+        HSEL = 1'b1;
+        HTRANS = 2'b10;
+        HADDR = slot_addr[issue];
+        HWRITE = (slot_kind[issue] != SLOT_READ);
+        HSIZE = 3'd2;
+      end else begin
+        HSEL = 1'b0;
+        HTRANS = 2'b00;
+        HADDR = 12'hFFC;
+        HWRITE = 1'b0;
+      end
+      HWDATA = (data >= 0) ? slot_wdata[data] : random_next();
+      if (HREADYOUT === 1'b1) begin
+        if (data >= 0) begin
+          slot_rdata[data] = HRDATA;
+          slot_irq[data] = (irq === 1'b1);
+          slot_ready[data] = smp_ready;
+          if (slot_kind[data] == SLOT_READ && $isunknown(HRDATA)) fail($sformatf("HRDATA is unknown on a read of 0x%03h", slot_addr[data]));
+        end
+        data = (issue < slot_count) ? issue : -1;
+        if (issue < slot_count) begin
+          slot_edge[issue] = hclk_edges + 1;
+          issue++;
+        end
+        stall = 0;
+      end else begin
+        stall++;
+        if (stall > 2) begin
+          fail("HREADYOUT stays low");
+          break;
+        end
+      end
+      hclk_wait(1);
+    end
+    HSEL = 1'b0;
+    HTRANS = 2'b00;
+  endtask
+
+  // resets asserted 1 ns after a given HCLK edge
+  task automatic core_pin_at(int unsigned at_edge, realtime length_ns);
+    while (hclk_edges < at_edge) hclk_wait(1);
+    #0 rst_core_n = 1'b0;
+    #(length_ns);
+    #0 rst_core_n = 1'b1;
+  endtask
+
+  task automatic bus_pin_at(int unsigned at_edge, int cycles);
+    while (hclk_edges < at_edge) hclk_wait(1);
+    #0 HRESETn = 1'b0;
+    report_allowed = 1'b0;
+    hclk_wait(cycles);
+    #0 HRESETn = 1'b1;
+  endtask
+
+  function automatic string bits_text(bit trace [$]);
+    string text = "";
+    foreach (trace[i]) text = {text, trace[i] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // CORE_RESET of STATUS read in every cycle from the one in which a write's request loads, after a CORE_RESET
+  // write, after rst_core_n from pin_from cycles after that load for pin_cycles cycles, or after both
+  task automatic trace_reset(int lead, bit write, int pin_from, int pin_cycles, output bit trace [$]);
+    int unsigned load_edge;
+    slot_count = 0;
+    repeat (lead) slot_add(SLOT_IDLE);
+    slot_add(write ? SLOT_WRITE : SLOT_IDLE, ADDR_CORE_RESET, random_next());
+    repeat (TRACE_READS) slot_add(SLOT_READ, ADDR_STATUS);
+    hclk_align();
+    load_edge = hclk_edges + lead + 2;
+    if (pin_cycles > 0) fork
+      core_pin_at(load_edge + pin_from, pin_cycles * hclk_period);
+    join_none
+    bus_slots();
+    trace.delete();
+    for (int d = 0; d < TRACE_READS; d++) begin
+      trace.push_back(slot_rdata[lead + 1 + d][3]);
+      if (slot_error[lead + 1 + d]) fail("ERROR on a STATUS read after a core reset");
+    end
+    wait_core_seen();
+  endtask
+
+  bit reset_trace [$];
+  int reset_first = -1;
+  int start_first = 0;
+  int word_period = 0;
+
+  // a write in idle against rst_core_n alone for the same 80 ns, asserted in the cycle in which the request loads
+  task automatic register_calibrate();
+    bit by_write [$];
+    bit by_pin [$];
+    int last = -1;
+    trace_reset(4, 1'b1, 0, 0, by_write);
+    for (int d = 0; d < TRACE_READS; d++)
+      if ((slot_rdata[5 + d][4:0] & ~STATUS_CORE_RESET[4:0]) !== 5'h0)
+        fail($sformatf("STATUS is 0x%02h after a CORE_RESET write while idle", slot_rdata[5 + d]));
+    trace_reset(4, 1'b0, 0, REQUEST_CYCLES, by_pin);
+    note($sformatf("CORE_RESET in STATUS from the request's load on: %s after the write, %s after rst_core_n",
+                   bits_text(by_write), bits_text(by_pin)));
+    // rst_core_n comes 1 ns after the edge that loads the request, so only the read behind the write differs
+    if (!by_write[0] || by_pin[0] || bits_text(by_write[1:$]) != bits_text(by_pin[1:$]))
+      fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write and %s after rst_core_n for 80 ns",
+                     bits_text(by_write), bits_text(by_pin)));
+    reset_first = -1;
+    foreach (by_write[d])
+      if (by_write[d]) begin
+        if (reset_first < 0) reset_first = d;
+        last = d;
+      end
+    if (reset_first < 0 || reset_first > 1 || last - reset_first + 1 < REQUEST_CYCLES || last > TRACE_READS - 3)
+      fail($sformatf("CORE_RESET in STATUS reads %s in the cycles after a CORE_RESET write", bits_text(by_write)));
+    for (int d = reset_first; d <= last; d++)
+      if (!by_write[d]) fail($sformatf("CORE_RESET in STATUS falls and rises again after one write (%s)", bits_text(by_write)));
+    reset_trace = by_write;
+  endtask
+
+  // a run that has begun to capture, ended by a CORE_RESET write
+  task automatic end_short_run(string when);
+    wait_ready(400, when);
+    ahb_write(ADDR_CORE_RESET, random_next());
+    expect_capture_stopped(6);
+    wait_core_seen();
+    expect_status(STATUS_ABORT, 32'h1F, {"after a CORE_RESET write ended a run ", when});
+    clear_flags();
+  endtask
+
+  // START d cycles after the write's data phase: refused in that data phase, while the request is held and while
+  // the core is seen in reset. After rst_core_n alone, START in the cycle before it is still taken and then aborted.
+  task automatic register_start_offsets(logic [31:0] ctrl);
+    int first [2] = '{-1, -1};
+    program_case(ctrl);
+    for (int by_pin = 0; by_pin < 2; by_pin++)
+      for (int d = 0; d < 16; d++) begin
+        string source = "a CORE_RESET write";
+        int unsigned load_edge;
+        if (by_pin) source = "rst_core_n";
+        arm_run(ctrl);
+        slot_count = 0;
+        slot_add(by_pin ? SLOT_IDLE : SLOT_WRITE, ADDR_CORE_RESET, 32'h0);
+        repeat (d) slot_add(SLOT_IDLE);
+        slot_add(SLOT_START);
+        slot_add(SLOT_IDLE);
+        hclk_align();
+        load_edge = hclk_edges + 2;
+        if (by_pin) fork
+          core_pin_at(load_edge, REQUEST_CYCLES * hclk_period);
+        join_none
+        bus_slots();
+        if (slot_edge[d + 1] != load_edge + d) fail("START slot off its cycle");
+        wait_core_seen();
+        if (slot_error[d + 1]) begin
+          ready_low_expected = 1'b1;
+          report_allowed = 1'b0;
+          if (first[by_pin] >= 0) fail($sformatf("START %0d cycles after %s is refused, though it was taken after %0d", d, source, first[by_pin]));
+          expect_status(32'h0, 32'h1F, $sformatf("after START refused %0d cycles after %s", d, source));
+        end else if (by_pin && d == 0) begin
+          ready_low_expected = 1'b1;
+          report_allowed = 1'b0;
+          expect_status(STATUS_ABORT, 32'h1F, "after START taken in the cycle before rst_core_n");
+          clear_flags();
+        end else begin
+          if (!by_pin && d <= REQUEST_CYCLES)
+            fail($sformatf("START %0d cycles after the data phase of a CORE_RESET write was taken, in that data phase or while the request is held", d));
+          if (first[by_pin] < 0) first[by_pin] = d;
+          expect_status(STATUS_RUN, 32'h1F, $sformatf("after START taken %0d cycles after %s", d, source));
+          end_short_run($sformatf("that START took %0d cycles after %s", d, source));
+          if (d > first[by_pin]) break;
+        end
+      end
+    note($sformatf("START is first taken %0d cycles after the data phase of a CORE_RESET write, %0d after rst_core_n", first[0], first[1]));
+    if (first[0] < 0 || first[1] < 0) fail("START is never taken after a core reset");
+    if (first[0] <= REQUEST_CYCLES) fail($sformatf("START %0d cycles after a CORE_RESET write is taken while the request is held", first[0]));
+    if (first[0] != first[1])
+      fail($sformatf("START is first taken %0d cycles after a CORE_RESET write, %0d after rst_core_n", first[0], first[1]));
+    start_first = first[0];
+  endtask
+
+  // a second write while the request is held, or directly behind the first, restarts its count
+  task automatic register_twice();
+    for (int gap = 0; gap <= REQUEST_CYCLES; gap++) begin
+      string seen = "";
+      string expected = "";
+      slot_count = 0;
+      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+      repeat (gap) slot_add(SLOT_READ, ADDR_STATUS);
+      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+      repeat (TRACE_READS) slot_add(SLOT_READ, ADDR_STATUS);
+      bus_slots();
+      for (int d = 0; d < gap; d++) begin
+        seen = {seen, slot_rdata[1 + d][3] ? "1" : "0"};
+        expected = {expected, reset_trace[d] ? "1" : "0"};
+      end
+      seen = {seen, "|"};
+      expected = {expected, "|"};
+      for (int d = 0; d < TRACE_READS; d++) begin
+        seen = {seen, slot_rdata[gap + 2 + d][3] ? "1" : "0"};
+        expected = {expected, (reset_trace[d] || d < reset_first) ? "1" : "0"};
+      end
+      if (seen != expected)
+        fail($sformatf("CORE_RESET in STATUS around a second write %0d cycles behind the first reads %s, %s expected", gap, seen, expected));
+      wait_core_seen();
+    end
+  endtask
+
+  // rst_core_n with a CORE_RESET write holds the core in reset for the union of the two, as rst_core_n alone would
+  task automatic register_with_core_pin();
+    int from [4] = '{0, -3, 2, -4};
+    int cycles [4] = '{2, 4, 6, 12};
+    for (int i = 0; i < 4; i++) begin
+      bit both [$];
+      bit alone [$];
+      int union_from = (from[i] < 0) ? from[i] : 0;
+      int union_end = (from[i] + cycles[i] > REQUEST_CYCLES) ? from[i] + cycles[i] : REQUEST_CYCLES;
+      trace_reset(4, 1'b1, from[i], cycles[i], both);
+      trace_reset(4, 1'b0, union_from, union_end - union_from, alone);
+      if (!both[0] || bits_text(both[1:$]) != bits_text(alone[1:$]) || both[TRACE_READS - 1])
+        fail($sformatf("CORE_RESET in STATUS reads %s with rst_core_n from cycle %0d for %0d cycles of a request, %s after rst_core_n alone",
+                       bits_text(both), from[i], cycles[i], bits_text(alone)));
+    end
+  endtask
+
+  // the first transfer after HRESETn, and a write in scan mode, which starts no request
+  task automatic register_after_bus_reset();
+    bit trace [$];
+    bus_reset_pulse(2);
+    trace_reset(0, 1'b1, 0, 0, trace);
+    if (bits_text(trace) != bits_text(reset_trace))
+      fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write in the first cycle after HRESETn, %s expected",
+                     bits_text(trace), bits_text(reset_trace)));
+  endtask
+
+  task automatic register_scan_mode(logic [31:0] ctrl);
+    bit trace [$];
+    scan_mode = 1'b1;
+    hclk_wait(2);
+    trace_reset(4, 1'b1, 0, 0, trace);
+    foreach (trace[d])
+      if (trace[d]) begin
+        fail($sformatf("CORE_RESET in STATUS reads %s after a CORE_RESET write in scan mode", bits_text(trace)));
+        break;
+      end
+    start_run(ctrl);
+    wait_ready(400, "in scan mode");
+    ahb_write(ADDR_CORE_RESET, random_next());
+    sample_wait(12);
+    if (smp_ready !== 1'b1) fail("smp_ready fell after a CORE_RESET write in scan mode");
+    expect_status(STATUS_RUN, 32'h1F, "after a CORE_RESET write in a run in scan mode");
+    scan_mode = 1'b0;
+    hclk_wait(2);
+    end_short_run("after scan mode");
+  endtask
+
+  // the write, STATUS in the cycles after it, then START two cycles before the first cycle that can take it and
+  // in that cycle, with the restarted run armed
+  task automatic register_restart(logic [31:0] ctrl, bit in_run, int idle_before, string when);
+    int write_slot = idle_before;
+    int last_read = idle_before + start_first - 2;
+    logic [31:0] status;
+    arm_run(ctrl);
+    slot_count = 0;
+    repeat (idle_before) slot_add(SLOT_IDLE);
+    slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+    repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
+    slot_add(SLOT_START);
+    slot_add(SLOT_START);
+    bus_slots();
+    for (int d = 0; d < start_first - 2; d++) begin
+      status = slot_rdata[write_slot + 1 + d];
+      if (status[3] !== reset_trace[d] || status[1] || status[4])
+        fail($sformatf("STATUS is 0x%02h %0d cycles after a CORE_RESET write %s", status, d, when));
+    end
+    status = slot_rdata[last_read];
+    if ((status & (STATUS_RUN | STATUS_ABORT)) !== (in_run ? STATUS_ABORT : 32'h0))
+      fail($sformatf("STATUS is 0x%02h after a CORE_RESET write %s, with ABORT %0d and RUN 0 expected", status, when, in_run));
+    if (slot_irq[last_read + 1] !== (in_run && ctrl[1])) fail($sformatf("irq is %0d after a CORE_RESET write %s", slot_irq[last_read + 1], when));
+    if (slot_ready[last_read] !== 1'b0) fail($sformatf("smp_ready is high after a CORE_RESET write %s", when));
+    if (slot_error[write_slot]) fail("ERROR on a CORE_RESET write");
+    if (!slot_error[last_read + 1]) fail($sformatf("START %0d cycles after a CORE_RESET write %s was taken", start_first - 2, when));
+    if (slot_error[last_read + 2]) fail($sformatf("START %0d cycles after a CORE_RESET write %s was refused", start_first, when));
+    if (slot_edge[last_read + 2] != slot_edge[write_slot] + 1 + start_first) fail("START slot off its cycle");
+    irq_low_expected = !ctrl[1];
+    expect_status(STATUS_RUN, 32'h1F, {"after START behind a CORE_RESET write ", when});
+  endtask
+
+  // every result register holds its earlier word or the run's word: the run's words below a first earlier word
+  // that lies from first_old_low to first_old_high, the earlier words from it on
+  task automatic check_kept_results(int first_old_low, int first_old_high, string when);
+    logic [31:0] word [RESULT_WORDS];
+    bit earlier_seen = 1'b0;
+    for (int k = 0; k < RESULT_WORDS; k++) ahb_read(ADDR_RESULT + 12'(4 * k), word[k]);
+    for (int k = 0; k < RESULT_WORDS; k++) begin
+      bit is_new = (k < MODEL_WORDS) && (word[k] === expected_word(k));
+      bit is_old = (word[k] === previous_results[k]);
+      if (k < first_old_low && !is_new) begin
+        fail($sformatf("RESULT %0d is 0x%08h %s, the run's word 0x%08h expected", k, word[k], when, expected_word(k)));
+        return;
+      end
+      if (k >= first_old_high && !is_old) begin
+        fail($sformatf("RESULT %0d is 0x%08h %s, the earlier word 0x%08h expected", k, word[k], when, previous_results[k]));
+        return;
+      end
+      if (!is_new && !is_old) begin
+        fail($sformatf("RESULT %0d is 0x%08h %s, neither the run's word 0x%08h nor the earlier 0x%08h", k, word[k], when,
+                       expected_word(k), previous_results[k]));
+        return;
+      end
+      if (is_new && !is_old && earlier_seen) begin
+        fail($sformatf("RESULT %0d holds the run's word %s behind an earlier word", k, when));
+        return;
+      end
+      if (is_old && !is_new) earlier_seen = 1'b1;
+    end
+  endtask
+
+  // RESULT k read in every cycle until it shows the run's word, which it must not show at the first read; the
+  // edge returned begins the data phase of the read that saw it
+  task automatic poll_word(int k, int limit_cycles, output int unsigned seen_edge);
+    bit reading = 1'b0;
+    int polls = 0;
+    seen_edge = 0;
+    hclk_align();
+    forever begin
+      if (reading && HREADYOUT === 1'b1 && HRDATA !== previous_results[k]) begin
+        if (polls == 1) fail($sformatf("RESULT %0d holds its new word at the first read", k));
+        if (HRDATA !== expected_word(k))
+          fail($sformatf("RESULT %0d changed to 0x%08h in the transfer, 0x%08h expected", k, HRDATA, expected_word(k)));
+        seen_edge = hclk_edges;
+        break;
+      end
+      if (polls++ > limit_cycles) begin
+        fail($sformatf("RESULT %0d did not change within %0d HCLK cycles", k, limit_cycles));
+        break;
+      end
+      HSEL = 1'b1;
+      HTRANS = 2'b10;
+      HADDR = ADDR_RESULT + 12'(4 * k);
+      HWRITE = 1'b0;
+      HSIZE = 3'd2;
+      reading = 1'b1;
+      hclk_wait(1);
+    end
+    HSEL = 1'b0;
+    HTRANS = 2'b00;
+  endtask
+
+  // result words timed as they arrive, for the length of one word's handshake
+  task automatic follow_words();
+    int unsigned seen [$];
+    int unsigned arrival;
+    string text = "";
+    while (snapshots_captured < case_snapshots) sample_wait(1);
+    if (core_edges < capture_end_edges + solve_begin + solve_length - 500)
+      core_wait(int'(capture_end_edges + solve_begin + solve_length - 500 - core_edges));
+    poll_word(0, 4000, arrival);
+    for (int k = SWEEP_WORD - 1; k <= SWEEP_WORD + 3; k++) begin
+      poll_word(k, 200, arrival);
+      seen.push_back(arrival);
+    end
+    word_period = 0;
+    for (int i = 1; i < seen.size(); i++) begin
+      text = {text, $sformatf(" %0d", seen[i] - seen[i - 1])};
+      if (seen[i] - seen[i - 1] > word_period) word_period = seen[i] - seen[i - 1];
+    end
+    note($sformatf("result words %0d to %0d arrive at intervals of%s HCLK cycles", SWEEP_WORD - 1, SWEEP_WORD + 3, text));
+    if (word_period < 2 || word_period > 40) fail($sformatf("a result word takes %0d HCLK cycles", word_period));
+  endtask
+
+  // the restarted run, with its result registers checked in its lag phase
+  task automatic finish_after_register(logic [31:0] ctrl, int first_old_low, int first_old_high, bit follow, string when);
+    fork
+      feed_run();
+      begin
+        core_wait(solve_length + 2000);
+        expect_status(STATUS_RUN, 32'h1F, when);
+        if (irq !== 1'b0) fail($sformatf("irq is high %s", when));
+        check_kept_results(first_old_low, first_old_high, when);
+        if (follow) follow_words();
+        wait_done(ctrl, case_snapshots);
+      end
+    join
+  endtask
+
+  task automatic clear_previous();
+    for (int k = 0; k < RESULT_WORDS; k++) previous_results[k] = 32'h0;
+  endtask
+
+  task automatic start_until_taken(output int refused);
+    slot_count = 0;
+    repeat (100) slot_add(SLOT_START);
+    bus_slots();
+    refused = 0;
+    while (refused < slot_count && slot_error[refused]) refused++;
+    if (refused == slot_count) fail("START was refused 100 times");
+  endtask
+
+  // reads of the register, refused writes and the unmapped word below it
+  task automatic register_access();
+    logic [31:0] value;
+    ahb_expect(ADDR_CORE_RESET, 32'h0);
+    slot_count = 0;
+    slot_add(SLOT_WRITE, ADDR_CORE_RESET, 32'hFFFF_FFFF);
+    slot_add(SLOT_READ, ADDR_CORE_RESET);
+    slot_add(SLOT_READ, ADDR_CORE_RESET);
+    slot_add(SLOT_READ, ADDR_STATUS);
+    slot_add(SLOT_READ, ADDR_STATUS);
+    bus_slots();
+    for (int i = 0; i < 5; i++)
+      if (slot_error[i]) fail("ERROR on a CORE_RESET write or on the reads behind it");
+    if (slot_rdata[1] !== 32'h0 || slot_rdata[2] !== 32'h0)
+      fail($sformatf("CORE_RESET reads 0x%08h and 0x%08h behind a write, 0 expected", slot_rdata[1], slot_rdata[2]));
+    if (!slot_rdata[4][3]) fail("CORE_RESET in STATUS is 0 two cycles after a CORE_RESET write");
+    wait_core_seen();
+    for (int size = 0; size < 4; size++) begin
+      if (size == 2) continue;
+      ahb_write(ADDR_CORE_RESET, 32'h1, 1'b1, 3'(size));
+      expect_status(32'h0, STATUS_CORE_RESET, $sformatf("after a CORE_RESET write of HSIZE %0d", size));
+      ahb_read(ADDR_CORE_RESET, value, 1'b1, 3'(size));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      ahb_write(ADDR_CORE_RESET + 12'(offset), 32'h1, 1'b1);
+      expect_status(32'h0, STATUS_CORE_RESET, $sformatf("after a write to 0x%03h", ADDR_CORE_RESET + 12'(offset)));
+    end
+    ahb_write(12'h018, 32'hFFFF_FFFF);
+    expect_status(32'h0, STATUS_CORE_RESET, "after a write to 0x018");
+    ahb_expect(12'h018, 32'h0);
+  endtask
+
+  // a write while idle, in the wait for the first snapshot, in capture, in the lag and covariance phases and in
+  // the solve, each with START in the first cycle that takes it and the restarted run checked in full
+  task automatic register_phases(logic [31:0] ctrl);
+    string names [6] = '{"while idle", "in the wait for the first snapshot", "in capture", "in the lag phase",
+                         "in the covariance phase", "in the solve"};
+    bit complete;
+    for (int phase = 0; phase < 6; phase++) begin
+      string when = {"in the run restarted after a CORE_RESET write ", names[phase]};
+
+      // idle follows HRESETn, so that the restarted run's result words can be timed as they arrive
+      if (phase == 0) begin
+        bus_reset_pulse(2);
+        clear_previous();
+        program_case(ctrl);
+      end else begin
+        save_results();
+        start_run(ctrl);
+        case (phase)
+          1: wait_ready(400, "before a CORE_RESET write in the wait for the first snapshot");
+          2: send_partial(300);
+          default: begin
+            send_snapshot(0, complete);
+            core_wait(phase == 3 ? 4000 : phase == 4 ? int'(solve_begin) - 3000 : int'(solve_begin) + solve_length / 2);
+          end
+        endcase
+      end
+      register_restart(ctrl, phase != 0, 0, names[phase]);
+      finish_after_register(ctrl, 0, 0, phase == 0, when);
+      read_results();
+      check_results(1'b0);
+      check_counters_since_release();
+      check_report();
+
+      // START directly behind a write after a report, with DONE still set
+      if (phase == 0) begin
+        slot_count = 0;
+        slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+        slot_add(SLOT_START);
+        slot_add(SLOT_READ, ADDR_STATUS);
+        bus_slots();
+        if (!slot_error[1]) fail("START directly behind a CORE_RESET write after a report was taken");
+        if ((slot_rdata[2] & (STATUS_RUN | STATUS_DONE | STATUS_ABORT | STATUS_REPORTING)) !== STATUS_DONE)
+          fail($sformatf("STATUS is 0x%02h after START behind a CORE_RESET write after a report", slot_rdata[2]));
+        wait_core_seen();
+        expect_status(STATUS_DONE, 32'h1F, "after START refused behind a CORE_RESET write after a report");
+      end
+      clear_flags();
+    end
+  endtask
+
+  // a write in each cycle of the START handshake aborts the run, and the dropped request starts none
+  task automatic register_start_sweep(logic [31:0] ctrl);
+    program_case(ctrl);
+    for (int offset = 0; offset < 12; offset++) begin
+      string when = $sformatf("%0d cycles behind START", offset);
+      int last;
+      align_to_clocks();
+      arm_run(ctrl);
+      slot_count = 0;
+      slot_add(SLOT_START);
+      repeat (offset) slot_add(SLOT_IDLE);
+      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+      repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
+      bus_slots();
+      last = slot_count - 1;
+      if (slot_error[0] || slot_error[offset + 1]) fail($sformatf("ERROR on START or on a CORE_RESET write %s", when));
+      if ((slot_rdata[last] & (STATUS_RUN | STATUS_DONE | STATUS_ABORT)) !== STATUS_ABORT || !slot_irq[last])
+        fail($sformatf("STATUS is 0x%02h and irq %0d after a CORE_RESET write %s", slot_rdata[last], slot_irq[last], when));
+      if (slot_ready[last] !== 1'b0) fail($sformatf("smp_ready is high after a CORE_RESET write %s", when));
+      expect_capture_stopped(6);
+      wait_core_seen();
+      sample_wait(150);
+      expect_status(STATUS_ABORT, 32'h1F, {"after a CORE_RESET write ", when});
+      clear_flags();
+      arm_run(ctrl);
+      ahb_write(ADDR_START, 32'h1);
+      expect_status(STATUS_RUN, 32'h1F, {"after START behind a CORE_RESET write ", when});
+      end_short_run({"begun after a CORE_RESET write ", when});
+    end
+  endtask
+
+  // HRESETn in each cycle of a request, in a run waiting for its first snapshot, with START tried from the first
+  // cycle after HRESETn until it is taken
+  task automatic register_with_bus_reset(logic [31:0] ctrl);
+    for (int at = 0; at <= REQUEST_CYCLES; at++) begin
+      string when = $sformatf("after HRESETn %0d cycles into a request", at);
+      int unsigned load_edge;
+      int first_start = at + 4;
+      int taken;
+      start_run(ctrl);
+      wait_ready(400, {"before ", when});
+      arm_run(CTRL_RPT_EN);
+      slot_count = 0;
+      slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+      repeat (at + 3) slot_add(SLOT_IDLE);
+      repeat (16) slot_add(SLOT_START);
+      hclk_align();
+      load_edge = hclk_edges + 2;
+      fork
+        bus_pin_at(load_edge + at, 2);
+      join_none
+      bus_slots();
+      taken = first_start;
+      while (taken < slot_count && slot_error[taken]) taken++;
+      if (taken == slot_count) begin
+        fail({"START is refused sixteen times ", when});
+        return;
+      end
+      note($sformatf("START taken %0d cycles %s was released, %0d refused", slot_edge[taken] - slot_edge[first_start], when,
+                     taken - first_start));
+      if (slot_edge[first_start] != load_edge + at + 3) fail("START slot off its cycle");
+
+      // HRESETn has cleared the request by its release, so the core is seen out of reset as after a request's end
+      if (slot_edge[taken] - slot_edge[first_start] > start_first - REQUEST_CYCLES)
+        fail($sformatf("START taken %0d cycles %s was released, the request is not cleared", slot_edge[taken] - slot_edge[first_start], when));
+      expect_status(STATUS_RUN, 32'h1F, when);
+      ahb_expect(ADDR_CTRL, 32'h4);
+      check_result_registers(1'b1, when);
+      end_short_run({"begun ", when});
+    end
+  endtask
+
+  // rst_sample_n with a write, in capture and in the wait for the first snapshot
+  task automatic register_with_sample_reset(logic [31:0] ctrl);
+    for (int in_capture = 1; in_capture >= 0; in_capture--) begin
+      string when = "with rst_sample_n in capture";
+      if (!in_capture) when = "with rst_sample_n in the wait for the first snapshot";
+      start_run(ctrl);
+      if (in_capture) send_partial(200);
+      else wait_ready(400, {"before a CORE_RESET write ", when});
+      fork
+        ahb_write(ADDR_CORE_RESET, random_next());
+        begin
+          if (!in_capture) hclk_wait(2);
+          sample_reset_pulse(2);
+        end
+      join
+      expect_capture_stopped(6);
+      wait_core_seen();
+      expect_status(STATUS_ABORT, 32'h1F, {"after a CORE_RESET write ", when});
+      clear_flags();
+      arm_run(ctrl);
+      ahb_write(ADDR_START, 32'h1);
+      expect_status(STATUS_RUN, 32'h1F, {"after START behind a CORE_RESET write ", when});
+      end_short_run({"begun after a CORE_RESET write ", when});
+    end
+  endtask
+
+  task automatic measure_word_period(logic [31:0] ctrl);
+    bus_reset_pulse(2);
+    clear_previous();
+    start_run(ctrl);
+    fork
+      feed_run();
+      begin
+        follow_words();
+        wait_done(ctrl, case_snapshots);
+      end
+    join
+    check_run_since_release();
+  endtask
+
+  // the transfer case restarts the run at once, and a write meets that run's report
+  task automatic register_transfer_restart(logic [31:0] ctrl, int offset);
+    logic [31:0] report_copy [$];
+    int refused;
+    register_restart(ctrl, 1'b1, offset, "in the result transfer");
+    ready_mode = READY_HELD;
+    rpt_ready = 1'b0;
+    finish_after_register(ctrl, SWEEP_WORD, SWEEP_WORD + 1, 1'b0, "in the run restarted after a CORE_RESET write in the result transfer");
+    read_results();
+    check_results(1'b0);
+    check_counters_since_release();
+    save_results();
+
+    // the report goes on, START is refused until its last word, then taken
+    hclk_wait(20);
+    if (rpt_valid !== 1'b1) fail("rpt_valid is low with a report due");
+    slot_count = 0;
+    slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+    repeat (start_first - 2) slot_add(SLOT_READ, ADDR_STATUS);
+    slot_add(SLOT_START);
+    bus_slots();
+    for (int d = 0; d < start_first - 2; d++)
+      if ((slot_rdata[1 + d] & 32'h17) !== (STATUS_RUN | STATUS_DONE | STATUS_REPORTING) || slot_rdata[1 + d][3] !== reset_trace[d])
+        fail($sformatf("STATUS is 0x%02h %0d cycles after a CORE_RESET write in a report", slot_rdata[1 + d], d));
+    if (!slot_error[start_first - 1]) fail("START was taken in a report");
+    wait_core_seen();
+    expect_status(STATUS_RUN | STATUS_DONE | STATUS_REPORTING, 32'h1F, "after a CORE_RESET write in a held report");
+    if (rpt_valid !== 1'b1) fail("rpt_valid fell after a CORE_RESET write in a held report");
+    ready_mode = READY_RANDOM;
+    fork
+      begin
+        while (report_words.size() < RESULT_WORDS) hclk_wait(1);
+        report_copy = report_words;
+        arm_run(ctrl);
+      end
+      start_until_taken(refused);
+    join
+    note($sformatf("START taken behind a report that a CORE_RESET write met, %0d refused", refused));
+    for (int k = 0; k < RESULT_WORDS; k++)
+      if (report_copy[k] !== results[k]) begin
+        fail($sformatf("report word %0d is 0x%08h after a CORE_RESET write in the report, RESULT %0d is 0x%08h", k, report_copy[k], k, results[k]));
+        break;
+      end
+    ready_mode = READY_ALWAYS;
+    irq_low_expected = !ctrl[1];
+    expect_status(STATUS_RUN, 32'h1F, "after START behind a report that a CORE_RESET write met");
+    finish_after_register(ctrl, 0, 0, 1'b0, "in the run started behind a report that a CORE_RESET write met");
+    check_run_since_release();
+  endtask
+
+  // The three clocks come back to the same phases every 8.7 us (435 HCLK cycles). A run started at the same
+  // point of that period repeats cycle for cycle, so each offset of a sweep meets the same cycle of a handshake,
+  // where runs started at other points move the handshake by a cycle against the bus.
+  localparam int CLOCK_REPEAT_CYCLES = 435;
+
+  task automatic align_to_clocks();
+    hclk_wait(20);
+    while (hclk_edges % CLOCK_REPEAT_CYCLES != 0) hclk_wait(1);
+  endtask
+
+  // a write or rst_core_n in each cycle of the handshake of result word 10, with the result registers read back;
+  // the offsets span the longest interval between two words, so they meet every cycle of one handshake
+  task automatic register_result_sweep(logic [31:0] ctrl, bit by_write, bit by_pin);
+    int unsigned transfer_at = 0;
+    if (word_period == 0) measure_word_period(ctrl);
+    for (int source = by_write ? 0 : 1; source <= (by_pin ? 1 : 0); source++)
+      for (int offset = 0; offset < word_period; offset++) begin
+        string source_name = "a CORE_RESET write";
+        string when;
+        int unsigned seen;
+        int unsigned start_edge;
+        bit complete;
+        if (source) source_name = "rst_core_n";
+        when = $sformatf("after %s %0d cycles into the handshake of result word %0d", source_name, offset, SWEEP_WORD);
+        bus_reset_pulse(2);
+        clear_previous();
+        align_to_clocks();
+        start_edge = hclk_edges;
+        start_run(ctrl);
+        send_snapshot(0, complete);
+        core_wait(int'(solve_begin) + solve_length - 500);
+        poll_word(0, 4000, seen);
+        poll_word(SWEEP_WORD - 1, 200, seen);
+        if (transfer_at == 0) transfer_at = seen - start_edge;
+        if (seen - start_edge != transfer_at)
+          fail($sformatf("RESULT %0d arrived %0d HCLK cycles after START, %0d in the first run of the sweep", SWEEP_WORD - 1,
+                         seen - start_edge, transfer_at));
+        if (source == 0 && offset == word_period / 2) begin
+          register_transfer_restart(ctrl, offset);
+          continue;
+        end
+        if (source) begin
+          fork
+            core_pin_at(seen + 2 + offset, 2 * hclk_period);
+          join_none
+          while (hclk_edges < seen + 5 + offset) hclk_wait(1);
+        end else begin
+          slot_count = 0;
+          repeat (offset) slot_add(SLOT_IDLE);
+          slot_add(SLOT_WRITE, ADDR_CORE_RESET, random_next());
+          bus_slots();
+          if (slot_edge[offset] != seen + 1 + offset) fail("CORE_RESET slot off its cycle");
+        end
+        report_allowed = 1'b0;
+        wait_core_seen();
+        expect_status(STATUS_ABORT, 32'h1F, when);
+        if (irq !== 1'b1) fail($sformatf("irq is low %s", when));
+        check_kept_results(SWEEP_WORD, SWEEP_WORD + 1, when);
+        clear_flags();
+      end
+  endtask
+
+  // parts for a shorter run while a case is studied, all by default
+  string register_parts [$];
+
+  function automatic bit register_part(string name);
+    if (register_parts.size() == 0) return 1'b1;
+    foreach (register_parts[i])
+      if (register_parts[i] == name) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Each part runs in a process of its own, because Verilator inlines every task into the process that calls
+  // it, and a single process holding every part compiled for twenty minutes. The processes wait on an event,
+  // since waits on a variable slowed every run of the bench by 40%.
+  localparam int PART_ACCESS = 1;
+  localparam int PART_TIMING = 2;
+  localparam int PART_PHASES = 3;
+  localparam int PART_START_SWEEP = 4;
+  localparam int PART_RESETS = 5;
+  localparam int PART_RESULTS = 6;
+  int register_step = 0;
+  event register_go;
+  event register_done;
+  logic [31:0] register_ctrl = CTRL_IRQ_EN | CTRL_RPT_EN;
+
+  task automatic register_run(int step);
+    register_step = step;
+    -> register_go;
+    @(register_done);
+  endtask
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_ACCESS) begin
+      register_access();
+      -> register_done;
+    end
+  end
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_TIMING) begin
+      register_calibrate();
+      register_start_offsets(register_ctrl);
+      if (register_part("timing")) begin
+        register_twice();
+        register_with_core_pin();
+        register_after_bus_reset();
+        register_scan_mode(register_ctrl);
+      end
+      -> register_done;
+    end
+  end
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_PHASES) begin
+      register_phases(register_ctrl);
+      -> register_done;
+    end
+  end
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_START_SWEEP) begin
+      register_start_sweep(register_ctrl);
+      -> register_done;
+    end
+  end
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_RESETS) begin
+      if (register_part("bus_reset")) register_with_bus_reset(register_ctrl);
+      if (register_part("sample_reset")) register_with_sample_reset(register_ctrl);
+      -> register_done;
+    end
+  end
+
+  initial forever begin
+    @(register_go);
+    if (register_step == PART_RESULTS) begin
+      register_result_sweep(register_ctrl, register_part("result_register"), register_part("result_pin"));
+      -> register_done;
+    end
+  end
+
+  task automatic test_core_reset_register(string single);
+    string parts_text;
+    if ($value$plusargs("register_parts=%s", parts_text)) split_names(parts_text, register_parts);
+    load_case(single);
+    ready_mode = READY_ALWAYS;
+    if (register_part("access")) register_run(PART_ACCESS);
+    if (register_part("timing") || register_part("phases") || register_part("start_sweep") || register_part("bus_reset") ||
+        register_part("result_register"))
+      register_run(PART_TIMING);
+    if (register_part("phases")) register_run(PART_PHASES);
+    if (register_part("start_sweep")) register_run(PART_START_SWEEP);
+    if (register_part("bus_reset") || register_part("sample_reset")) register_run(PART_RESETS);
+    if (register_part("result_register") || register_part("result_pin")) register_run(PART_RESULTS);
+  endtask
+
   // plusargs
   function automatic void split_names(string text, ref string names [$]);
     int from = 0;
