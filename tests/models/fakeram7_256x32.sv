// Simulation model of fakeram7_256x32

// The kit's behavioral model ORs write data into the old word. This model
// replaces the word, as the macro does, and keeps the rest of the kit model's
// behavior: a write returns the old word, and an idle cycle leaves rd_out
// unknown.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
