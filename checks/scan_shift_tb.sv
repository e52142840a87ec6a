// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int ZEROS = 7;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // Shift mode, both clocks at 10 ns
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  kickapoo_rti dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(clk), .ring_rst_n(1'b1),
    .clu_valid(1'b0), .clu_ready(), .clu_data('0),
    .ray_valid(1'b0), .ray_ready(), .ray_data('0),
    .hit_valid(), .hit_ready(1'b0), .hit_data(),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  rti_tile dut (
    .clk(clk), .rst_n(1'b1), .clk_en(1'b0),
    .bcast_valid(1'b0), .bcast_swap(1'b0), .bcast_u('0), .bcast_v('0),
    .load_valid(1'b0), .load_data('0),
    .cand_valid(), .cand_hit(), .cand_depth(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  int cycles;
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] parity;
  logic [CHAINS-1:0] past;
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] history [$];

  // Drive the inputs after the falling edge and sample just before the
  // rising edge, so that a chain of N flops returns a bit N calls later.
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    scan_in = bits;
    #4;
    seen = scan_out;
  endtask

  // Every flop starts unknown, so each output stays unknown until the first
  // bit sent in arrives. That bit is a one, then come some zeros and then a
  // pseudo-random sequence, all compared with what comes out.
  initial begin
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: give +cycles=N");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      lfsr[chain] = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
    end

    $display("shift: %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = cycle == 0 ? 1'b1 : cycle <= ZEROS ? 1'b0 : lfsr[chain][0];
      end
      history.push_back(bits);
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(seen[chain])) begin
          length[chain] = cycle;
          parity[chain] = ~seen[chain];
        end
        if (length[chain] >= 0) begin
          past = history[cycle - length[chain]];
          checked[chain]++;
          if (seen[chain] !== (past[chain] ^ parity[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if (cycle % 1000 == 999) $display("shift: %0d cycles done", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d unknown for all %0d cycles", chain, cycles);
      end else begin
        $display("chain %0d length %0d parity %0d checked %0d errors %0d first_error %0d",
                 chain, length[chain], parity[chain], checked[chain], errors[chain], first_error[chain]);
      end
    end
    $display("scan_shift_tb done");
    $finish;
  end

endmodule
