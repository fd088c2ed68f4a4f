`timescale 1ns/10ps

module reset_known_tb;
  localparam int SCENARIOS = 7;
  localparam int SETTLE = 30;

  // functional clocks, started apart so that no two edges meet at first
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic hclk = 1'b0;
  initial begin
    #1.3;
    forever #4.35 clk_core = ~clk_core;
  end
  initial begin
    #2.9;
    forever #6.25 clk_sample = ~clk_sample;
  end
  initial begin
    #0.7;
    forever #10 hclk = ~hclk;
  end

  int finished;
  int failures;
  int unknown_at_start;

  for (genvar scenario = 0; scenario < SCENARIOS; scenario++) begin : run
    logic rst_sample_n = 1'b1;
    logic rst_core_n = 1'b1;
    logic hresetn = 1'b1;
    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = '0;
    wire smp_ready;
    wire hreadyout;
    wire hresp;
    wire irq;
    wire rpt_valid;
    wire [31:0] hrdata;
    wire [31:0] rpt_data;
    wire [7:0] scan_out;
    bit checking;
    int samples;
    int unknown;
    string name;

    gorgona_ifd dut (
      .clk_sample(clk_sample),
      .rst_sample_n(rst_sample_n),
      .smp_data(24'd0),
      .smp_valid(1'b0),
      .smp_start(1'b0),
      .smp_ready(smp_ready),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .HCLK(hclk),
      .HRESETn(hresetn),
      .HSEL(hsel),
      .HADDR(haddr),
      .HTRANS(htrans),
      .HWRITE(1'b0),
      .HSIZE(3'd2),
      .HWDATA(32'd0),
      .HREADY(1'b1),
      .HREADYOUT(hreadyout),
      .HRESP(hresp),
      .HRDATA(hrdata),
      .irq(irq),
      .rpt_data(rpt_data),
      .rpt_valid(rpt_valid),
      .rpt_ready(1'b1),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out)
    );

    function automatic void note(string output_name, logic [31:0] value);
      unknown++;
      if (unknown <= 5)
        $display("RESET unknown %s = %h in %s at %t", output_name, value, name, $realtime);
    endfunction

    // control outputs on every edge of their own clock
    always @(negedge clk_sample) begin
      if (checking) begin
        samples++;
        if ($isunknown(smp_ready))
          note("smp_ready", smp_ready);
      end
    end

    always @(negedge hclk) begin
      if (checking) begin
        samples++;
        if ($isunknown(hreadyout))
          note("HREADYOUT", hreadyout);
        if ($isunknown(hresp))
          note("HRESP", hresp);
        if ($isunknown(irq))
          note("irq", irq);
        if ($isunknown(rpt_valid))
          note("rpt_valid", rpt_valid);
        if (scan_out !== 8'd0)
          note("scan_out", scan_out);
      end
    end

    // minimum lengths, two clk_sample cycles for the sample reset and two HCLK cycles for the others
    task automatic pulse(string which);
      case (which)
        "sample": begin
          @(posedge clk_sample);
          #3 rst_sample_n = 1'b0;
          #25 rst_sample_n = 1'b1;
        end
        "core": begin
          @(posedge clk_core);
          #2 rst_core_n = 1'b0;
          #40 rst_core_n = 1'b1;
        end
        "fabric": begin
          @(posedge hclk);
          #1 hresetn = 1'b0;
          repeat (2) @(posedge hclk);
          #1 hresetn = 1'b1;
        end
        default: $fatal(1, "unknown reset %s", which);
      endcase
    endtask

    task automatic settle();
      repeat (SETTLE) @(posedge hclk);
    endtask

    // one read, address phase then data phase, HRDATA taken at the end of the data phase
    task automatic read(logic [11:0] address, logic [31:0] expected);
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      if (checking) begin
        samples++;
        if ($isunknown(hrdata) || hrdata !== expected) begin
          unknown++;
          $display("RESET HRDATA %h at 0x%03h, reset value %h, in %s at %t", hrdata, address, expected, name,
                   $realtime);
        end
      end
    endtask

    task automatic read_registers();
      read(12'h000, 32'h49464401);
      read(12'h004, 32'h00000004);
      read(12'h008, 32'h00000000);
      read(12'h00c, 32'h00000040);
      read(12'h010, 32'h00000000);
      read(12'h100, 32'h00000000);
      read(12'h1b0, 32'h00000000);
    endtask

    // scenario 0 applies all three resets together, the others each reset alone in one of six orders
    initial begin
      string orders [SCENARIOS][3] = '{'{"", "", ""},
                                       '{"sample", "core", "fabric"}, '{"sample", "fabric", "core"},
                                       '{"core", "sample", "fabric"}, '{"core", "fabric", "sample"},
                                       '{"fabric", "sample", "core"}, '{"fabric", "core", "sample"}};
      name = scenario == 0 ? "all together" :
             $sformatf("alone, %s then %s then %s", orders[scenario][0], orders[scenario][1], orders[scenario][2]);
      settle();
      if ($isunknown({smp_ready, hreadyout, hresp, irq, rpt_valid}))
        unknown_at_start++;
      if (scenario == 0) begin
        fork
          pulse("sample");
          pulse("core");
          pulse("fabric");
        join
      end else begin
        for (int step = 0; step < 3; step++) begin
          pulse(orders[scenario][step]);
          if (step < 2)
            settle();
        end
      end

      // from here on every checked output must be known, also through each lone reset
      checking = 1'b1;
      settle();
      read_registers();
      foreach (orders[1][step]) begin
        pulse(orders[1][step]);
        settle();
      end
      read_registers();
      checking = 1'b0;
      $display("RESET scenario %0d, %s: %0d samples, %0d unknown or wrong", scenario, name, samples, unknown);
      failures += unknown;
      if (samples == 0)
        failures++;
      finished++;
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("RESET outputs checked: smp_ready on clk_sample; HREADYOUT, HRESP, irq, rpt_valid, scan_out[7:0] on HCLK;",
             " HRDATA in the data phase of reads of ID, CTRL, STATUS, GAIN, RUNCFG, RESULT 0 and an unused address");
    $display("RESET not checked: rpt_data, which is defined only while rpt_valid is high");
    wait (finished == SCENARIOS);

    // a run that starts from X shows unknown outputs before the first reset
    $display("RESET before the first reset: control outputs unknown in %0d of %0d scenarios", unknown_at_start,
             SCENARIOS);
    if (unknown_at_start == 0)
      failures++;
    if (failures) begin
      $display("RESET FAIL");
      $error("outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end
endmodule
