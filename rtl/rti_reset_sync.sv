// Reset synchronizer

module rti_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_n
);

  logic pin_synced_n;

  // Sample the raw pin with plain flops, because the ASAP7 scan flops have
  // no asynchronous reset.
  rti_sync u_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_pin_n),
    .q     (pin_synced_n)
  );

  // Register the synchronized reset
  always_ff @(posedge clk) begin
    rst_n <= pin_synced_n;
  end

endmodule
