// Clock gate model for shift simulation

// Yosys writes no model for the ICG cells from Liberty, because their
// function is a statetable. This one follows that table: ENA | SE is latched
// while CLK is low, and GCLK = CLK & latch.
module scan_clock_gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
