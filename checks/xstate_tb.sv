// Four-state reset testbench

`timescale 1ns/1ps

module xstate_tb;

  localparam int RESET_CYCLES = 40;
  localparam int GRACE_CYCLES = 40;
  localparam int QUIET_CYCLES = 300;
  localparam int OFFER_CYCLES = 200;

  logic clk = 1'b0;
  int cycle = 0;
  bit judging = 1'b0;

  // Functional clocks: clk at 943 ps
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

`ifdef XSTATE_TOP
  localparam int CONTROLS = 4;
  localparam string NAMES = "clu_ready ray_ready hit_valid ring_out_valid";

  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic hit_ready = 1'b0;
  wire clu_ready;
  wire ray_ready;
  wire hit_valid;
  wire ring_out_valid;
  wire [63:0] hit_data;
  wire [47:0] ring_out_data;
  wire [8:0] scan_out;

  // ring_clk at 4 ns, unrelated in phase
  initial begin
    #1.3;
    forever #2 ring_clk = ~ring_clk;
  end

  // Data inputs stay unknown while their valid is low
  kickapoo_rti dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .clu_valid(1'b0), .clu_ready(clu_ready), .clu_data('x),
    .ray_valid(1'b0), .ray_ready(ray_ready), .ray_data('x),
    .hit_valid(hit_valid), .hit_ready(hit_ready), .hit_data(hit_data),
    .ring_in_valid(1'b0), .ring_in_data('x), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {ring_out_valid, hit_valid, ray_ready, clu_ready};
  wire [CONTROLS-1:0] on_ring = 4'b1000;
  wire [64+48+9-1:0] others = {hit_data, ring_out_data, scan_out};
`else
  localparam int CONTROLS = 1;
  localparam string NAMES = "cand_valid";

  logic rst_n = 1'b0;
  logic clk_en = 1'b1;
  wire cand_valid;
  wire cand_hit;
  wire [23:0] cand_depth;
  wire [3:0] scan_out;

  rti_tile dut (
    .clk(clk), .rst_n(rst_n), .clk_en(clk_en),
    .bcast_valid(1'b0), .bcast_swap('x), .bcast_u('x), .bcast_v('x),
    .load_valid(1'b0), .load_data('x),
    .cand_valid(cand_valid), .cand_hit(cand_hit), .cand_depth(cand_depth),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = cand_valid;
  wire [CONTROLS-1:0] on_ring = '0;
  wire [1+24+4-1:0] others = {cand_hit, cand_depth, scan_out};
`endif

  int samples [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int known_from [CONTROLS];
  int other_samples = 0;
  int other_unknown = 0;

  // Sample each control output before the rising edge of its own clock
  task automatic sample(input bit ring);
    for (int index = 0; index < CONTROLS; index++) begin
      if (on_ring[index] != ring) continue;
      if ($isunknown(controls[index])) begin
        known_from[index] = -1;
        if (judging) begin
          unknown[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end else if (known_from[index] < 0) begin
        known_from[index] = cycle;
      end
      if (judging) samples[index]++;
    end
  endtask

  always @(negedge clk) begin
    #0.4;
    sample(1'b0);
    if (judging) begin
      other_samples++;
      if ($isunknown(others)) other_unknown++;
    end
  end

`ifdef XSTATE_TOP
  always @(negedge ring_clk) begin
    #1.9;
    sample(1'b1);
  end
`endif

  initial begin
    int release_cycle;
    int first_judged;

    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
      known_from[index] = -1;
    end

    // Hold both resets over some cycles of both clocks
    $display("reset: %0d cycles of clk", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
`ifdef XSTATE_TOP
    ring_rst_n = 1'b1;
`endif
    release_cycle = cycle;

`ifndef XSTATE_TOP
    // The top leaves a tile's clock enabled through reset only
    clk_en = 1'b0;
`endif

    $display("release at cycle %0d, %0d cycles of grace", release_cycle, GRACE_CYCLES);
    repeat (GRACE_CYCLES) @(negedge clk);
    judging = 1'b1;
    first_judged = cycle;

    // Stay idle with the handshakes closed
    $display("idle: %0d cycles", QUIET_CYCLES);
    repeat (QUIET_CYCLES) @(negedge clk);

    // Offer idle handshakes
`ifdef XSTATE_TOP
    hit_ready = 1'b1;
    $display("idle with hit_ready high: %0d cycles", OFFER_CYCLES);
`else
    clk_en = 1'b1;
    $display("idle with the clock enabled: %0d cycles", OFFER_CYCLES);
`endif
    repeat (OFFER_CYCLES) @(negedge clk);
    judging = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      $display("control %0d samples %0d unknown %0d first_unknown %0d known_from %0d release %0d", index,
               samples[index], unknown[index], first_unknown[index], known_from[index], release_cycle);
    end
    $display("controls %s", NAMES);
    $display("judged from cycle %0d to %0d", first_judged, cycle);
    $display("others samples %0d unknown %0d", other_samples, other_unknown);
    $display("xstate_tb done");
    $finish;
  end

endmodule
