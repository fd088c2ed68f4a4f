module ifd_cov_store
  import ifd_pkg::chain_lane;
#(
  parameter int LANES = ifd_pkg::LANES
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    abort,
  input  logic                    cov_start,
  input  logic                    first_snapshot,
  input  logic                    hold_ready,
  input  logic [63:0]             hold_word,
  output logic                    hold_shift,
  output logic                    rmw_busy,
  input  logic [31:0]             cycle_count,
  output logic [31:0]             rmw_issue_stamp,
  output logic [31:0]             rmw_write_stamp,
  output logic [4:0]              exponent,
  input  logic                    eigen_read,
  input  logic [8:0]              eigen_addr,
  input  logic                    eigen_odd,
  output logic [31:0]             mantissa_even,
  output logic [31:0]             mantissa_odd
);

  // row and column set of the sums in the holding chain
  logic [4:0] row;
  logic [5:0] column_base;
  logic       first_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      row         <= '0;
      column_base <= '0;
      first_q     <= 1'b0;
    end else if (cov_start) begin
      row         <= '0;
      column_base <= '0;
      first_q     <= first_snapshot;
    end else if (hold_ready) begin
      // counters move when a row's sums arrive, so they name the sums being issued
      row <= row + 5'd1;
      if (row == 5'd31) begin
        column_base <= column_base + 6'(LANES);
      end
    end
  end

  // issue one read-modify-write a cycle, in chain order
  logic [2:0] issue_count;
  logic       issuing;
  logic [4:0] issue_row;
  logic [5:0] issue_base;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      issuing     <= 1'b0;
      issue_row   <= '0;
      issue_base  <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
    end else if (hold_ready) begin
      issuing     <= 1'b1;
      issue_count <= 3'd1;
      issue_row   <= row;
      issue_base  <= column_base;
    end else if (issuing) begin
      issue_count <= issue_count + 3'd1;
      if (issue_count == 3'(LANES - 1)) begin
        issuing <= 1'b0;
      end
    end
  end

  logic       issue_active;
  logic [2:0] issue_position;
  logic [2:0] issue_lane;
  logic [5:0] issue_column;
  logic       issue_valid;
  logic       issue_bank;
  logic [8:0] issue_addr;

  assign issue_active = hold_ready | issuing;
  assign issue_position = hold_ready ? 3'd0 : issue_count;
  assign issue_column = (hold_ready ? column_base : issue_base) + 6'(issue_lane);
  assign issue_valid = issue_active && (issue_column <= 6'd31);
  assign issue_bank = issue_column[0] ^ (hold_ready ? row[0] : issue_row[0]);
  assign issue_addr = {(hold_ready ? row : issue_row), issue_column[4:1]};

  always_comb begin
    issue_lane = '0;
    for (int p = 0; p < LANES; p++) begin
      if (issue_position == 3'(p)) begin
        issue_lane = 3'(chain_lane(p, LANES));
      end
    end
  end

  // pipeline: edge 0 address, edge 1 macro read, edge 2 data-out register, edge 3 add, edge 4 write-back
  logic [2:0]      stage_active;
  logic [2:0]      stage_valid;
  logic [2:0]      stage_bank;
  logic [2:0][8:0] stage_addr;
  logic            write_pending;
  logic            stage_shift;
  logic            stage_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage_active  <= '0;
      stage_valid   <= '0;
      write_pending <= 1'b0;
    end else if (abort) begin
      stage_active  <= '0;
      stage_valid   <= '0;
      write_pending <= 1'b0;
    end else begin
      stage_active  <= {stage_active[1:0], issue_active};
      stage_valid   <= {stage_valid[1:0], issue_valid};
      write_pending <= stage_valid[2];
    end
  end

  // stage addresses and banks hold while the pipe is empty
  assign stage_shift = !abort && (issue_active || stage_active[0] || stage_active[1]);

  ifd_clock_gate u_stage_gate (
    .clk     (clk_core),
    .enable  (stage_shift),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bank <= '0;
      stage_addr <= '0;
    end else begin
      stage_bank <= {stage_bank[1:0], issue_bank};
      stage_addr <= {stage_addr[1:0], issue_addr};
    end
  end

  // the add stage takes the chain head, so the chain moves after each add
  assign hold_shift = stage_active[2];
  assign rmw_busy = issue_active | (|stage_active) | write_pending;

  // bank select and saturating adds
  logic [31:0]        bank_re [2];
  logic [31:0]        bank_im [2];
  logic signed [31:0] old_re;
  logic signed [31:0] old_im;
  logic signed [31:0] delta_re;
  logic signed [31:0] delta_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic [31:0]        new_re;
  logic [31:0]        new_im;

  assign old_re = first_q ? 32'sd0 : bank_re[stage_bank[2]];
  assign old_im = first_q ? 32'sd0 : bank_im[stage_bank[2]];
  assign delta_re = hold_word[63:32];
  assign delta_im = hold_word[31:0];
  assign sum_re = 33'(old_re) + 33'(delta_re);
  assign sum_im = 33'(old_im) + 33'(delta_im);

  always_comb begin
    new_re = sum_re[31:0];
    new_im = sum_im[31:0];
    if (sum_re[32] != sum_re[31]) begin
      new_re = sum_re[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (sum_im[32] != sum_im[31]) begin
      new_im = sum_im[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  // macro command registers, one write data register serves both banks
  logic [1:0]      command_en;
  logic [1:0]      command_we;
  logic [1:0][8:0] command_addr;
  logic [31:0]     write_re;
  logic [31:0]     write_im;
  logic            add_write;

  assign add_write = stage_valid[2];

  logic [1:0] address_load;
  logic [1:0] address_clk;
  logic       write_clk;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      address_load[b] = !abort && ((issue_valid && (issue_bank == b[0])) || (add_write && (stage_bank[2] == b[0])) || eigen_read);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      command_en <= '0;
      command_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        command_en[b] <= 1'b0;
        command_we[b] <= 1'b0;
        if (!abort) begin
          if (issue_valid && (issue_bank == b[0])) begin
            command_en[b] <= 1'b1;
          end else if (add_write && (stage_bank[2] == b[0])) begin
            command_en[b] <= 1'b1;
            command_we[b] <= 1'b1;
          end else if (eigen_read) begin
            command_en[b] <= 1'b1;
          end
        end
      end
    end
  end

  // bank addresses
  for (genvar b = 0; b < 2; b++) begin : g_address
    ifd_clock_gate u_address_gate (
      .clk     (clk_core),
      .enable  (address_load[b]),
      .scan_en (scan_en),
      .gclk    (address_clk[b])
    );

    always_ff @(posedge address_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        command_addr[b] <= '0;
      end else if (issue_valid && (issue_bank == 1'(b))) begin
        command_addr[b] <= issue_addr;
      end else if (add_write && (stage_bank[2] == 1'(b))) begin
        command_addr[b] <= stage_addr[2];
      end else begin
        command_addr[b] <= eigen_addr;
      end
    end
  end

  // each bank's data-out registers load in the cycle after its read
  logic [1:0] bank_read;
  logic [1:0] rdata_load;

  assign bank_read = command_en & ~command_we;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rdata_load <= '0;
    end else begin
      rdata_load <= bank_read;
    end
  end

  // write data
  ifd_clock_gate u_write_gate (
    .clk     (clk_core),
    .enable  (add_write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_re <= new_re;
    write_im <= new_im;
  end

  ifd_sram_1p512x32 u_cov_re0 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en[0]),
    .we         (command_we[0]),
    .addr       (command_addr[0]),
    .wdata      (write_re),
    .rdata_load (rdata_load[0]),
    .rdata      (bank_re[0])
  );

  ifd_sram_1p512x32 u_cov_im0 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en[0]),
    .we         (command_we[0]),
    .addr       (command_addr[0]),
    .wdata      (write_im),
    .rdata_load (rdata_load[0]),
    .rdata      (bank_im[0])
  );

  ifd_sram_1p512x32 u_cov_re1 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en[1]),
    .we         (command_we[1]),
    .addr       (command_addr[1]),
    .wdata      (write_re),
    .rdata_load (rdata_load[1]),
    .rdata      (bank_re[1])
  );

  ifd_sram_1p512x32 u_cov_im1 (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .en         (command_en[1]),
    .we         (command_we[1]),
    .addr       (command_addr[1]),
    .wdata      (write_im),
    .rdata_load (rdata_load[1]),
    .rdata      (bank_im[1])
  );

  // cycle stamps of the last read-modify-write
  logic issue_stamp_load;
  logic issue_stamp_clk;
  logic write_stamp_clk;

  assign issue_stamp_load = issue_valid && !abort;

  ifd_clock_gate u_issue_stamp_gate (
    .clk     (clk_core),
    .enable  (issue_stamp_load),
    .scan_en (scan_en),
    .gclk    (issue_stamp_clk)
  );

  ifd_clock_gate u_write_stamp_gate (
    .clk     (clk_core),
    .enable  (write_pending),
    .scan_en (scan_en),
    .gclk    (write_stamp_clk)
  );

  always_ff @(posedge issue_stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_issue_stamp <= '0;
    end else begin
      rmw_issue_stamp <= cycle_count;
    end
  end

  always_ff @(posedge write_stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_write_stamp <= '0;
    end else begin
      rmw_write_stamp <= cycle_count;
    end
  end

  // store exponent from the bits used by every written part
  logic [30:0] magnitude_bits;
  logic [5:0]  top_length;
  logic        magnitude_clear;
  logic        magnitude_clk;

  assign magnitude_clear = cov_start && first_snapshot;

  ifd_clock_gate u_magnitude_gate (
    .clk     (clk_core),
    .enable  (magnitude_clear | write_pending),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_bits <= '0;
    end else if (magnitude_clear) begin
      magnitude_bits <= '0;
    end else begin
      magnitude_bits <= magnitude_bits | (write_re[30:0] ^ {31{write_re[31]}}) | (write_im[30:0] ^ {31{write_im[31]}});
    end
  end

  always_comb begin
    top_length = '0;
    for (int n = 0; n < 31; n++) begin
      if (magnitude_bits[n]) begin
        top_length = 6'(n + 1);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else begin
      exponent <= (top_length > 6'd15) ? 5'(top_length - 6'd15) : 5'd0;
    end
  end

  // eigen reads, lane 0 takes row i from bank j mod 2 and lane 2 row i+1 from the other
  logic [2:0] eigen_pipe;
  logic [2:0] odd_pipe;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      eigen_pipe <= '0;
      odd_pipe   <= '0;
    end else begin
      eigen_pipe <= {eigen_pipe[1:0], eigen_read & ~abort};
      odd_pipe   <= {odd_pipe[1:0], eigen_odd};
    end
  end

  // every part fits 16 bits under the store exponent
  logic [15:0] even_re;
  logic [15:0] even_im;
  logic [15:0] odd_re;
  logic [15:0] odd_im;

  assign even_re = 16'($signed(bank_re[odd_pipe[2]]) >>> exponent);
  assign even_im = 16'($signed(bank_im[odd_pipe[2]]) >>> exponent);
  assign odd_re = 16'($signed(bank_re[~odd_pipe[2]]) >>> exponent);
  assign odd_im = 16'($signed(bank_im[~odd_pipe[2]]) >>> exponent);

  logic mantissa_load;
  logic mantissa_clk;

  assign mantissa_load = eigen_pipe[2];

  ifd_clock_gate u_mantissa_gate (
    .clk     (clk_core),
    .enable  (mantissa_load),
    .scan_en (scan_en),
    .gclk    (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    mantissa_even <= {even_re, even_im};
    mantissa_odd  <= {odd_re, odd_im};
  end

  // held registers are never consumed
  add_data_read: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    add_write && !first_q && $past(issue_valid, 3) |-> $past(rdata_load[stage_bank[1]]))
    else $error("the add stage took a bank data-out register that its read had not loaded (specification, Covariance store pipeline)");

  add_stage_loaded: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    add_write && $past(issue_valid, 3) |-> $past(stage_shift, 1) && $past(stage_shift, 2) && $past(stage_shift, 3))
    else $error("a write-back took a stage address that held while its command moved (specification, Covariance store pipeline)");

  eigen_data_read: assert property (@(posedge clk_core) disable iff (!rst_n || abort)
    mantissa_load && $past(eigen_read && !abort, 3) |-> $past(rdata_load == 2'b11))
    else $error("the eigen read pipe took a bank data-out register that its read had not loaded (specification, Eigen schedule)");

endmodule
