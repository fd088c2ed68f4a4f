`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;

  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][$];
  int longest;
  int marker;
  int measured [CHAINS];
  int errors [CHAINS];
  int failures;

  // shift clock on all three clock ports in phase
  logic clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [31:0] hrdata;
  wire [31:0] rpt_data;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire rpt_valid;
  wire smp_ready;

  gorgona_ifd dut (
    .clk_sample(clock),
    .rst_sample_n(1'b1),
    .smp_data(24'd0),
    .smp_valid(1'b0),
    .smp_start(1'b0),
    .smp_ready(smp_ready),
    .clk_core(clock),
    .rst_core_n(1'b1),
    .HCLK(clock),
    .HRESETn(1'b1),
    .HSEL(1'b0),
    .HADDR(12'd0),
    .HTRANS(2'd0),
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
    .rpt_ready(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // flush 0011, zero fill, one marker bit, a pseudo-random run of its own per chain, zero fill
  task automatic build_stream(int chain);
    logic [15:0] lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
    for (int n = 0; n < longest + 4; n++)
      stream[chain].push_back(n[1]);
    for (int n = 0; n < longest + 4; n++)
      stream[chain].push_back(1'b0);
    stream[chain].push_back(1'b1);
    for (int n = 0; n < longest + 4; n++) begin
      stream[chain].push_back(lfsr[0]);
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
    end
    for (int n = 0; n < longest; n++)
      stream[chain].push_back(1'b0);
  endtask

  task automatic check(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen = scan_out[chain];
      int position = cycle - length[chain];
      if (cycle >= marker && measured[chain] < 0 && seen === (1'b1 ^ invert[chain]))
        measured[chain] = cycle - marker;
      if (position < 0 || position >= stream[chain].size())
        continue;
      if (seen !== (stream[chain][position] ^ invert[chain])) begin
        errors[chain]++;
        if (errors[chain] <= 3)
          $display("SCAN mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen,
                   stream[chain][position] ^ invert[chain]);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no +length%0d or +invert%0d", chain, chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      measured[chain] = -1;
    end
    marker = 2 * (longest + 4);
    for (int chain = 0; chain < CHAINS; chain++)
      build_stream(chain);
    $display("SCAN shifting %0d cycles of %t, longest chain %0d", stream[0].size() + longest, PERIOD, longest);

    // input bit n is set up before rising edge n and leaves the chain before edge n + length
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int cycle = 1; cycle < stream[0].size() + longest; cycle++) begin
      @(negedge clock);
      check(cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != length[chain])
        failures++;
      failures += errors[chain];
      if (measured[chain] < 0)
        $display("SCAN chain %0d length none errors %0d, traced %0d", chain, errors[chain], length[chain]);
      else
        $display("SCAN chain %0d length %0d errors %0d, traced %0d", chain, measured[chain], errors[chain],
                 length[chain]);
    end
    if (failures) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
