// Shared-exponent normalization to 15 bits

module rti_normalize #(
  parameter int WIDTH       = 35,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       magnitude [3],
  output logic [SHIFT_WIDTH-1:0] shift,
  output logic [14:0]            result [3]
);

  logic [WIDTH-1:0] combined;

  // Shift by the leading one above bit 14
  assign combined = magnitude[0] | magnitude[1] | magnitude[2];

  rti_setup_leading_one #(
    .WIDTH       (WIDTH - 14),
    .INDEX_WIDTH (SHIFT_WIDTH)
  ) u_leading_one (
    .value (combined[WIDTH-1:14]),
    .index (shift)
  );

  for (genvar item = 0; item < 3; item++) begin : g_item
    logic [WIDTH-1:0] shifted;

    assign shifted = magnitude[item] >> shift;
    assign result[item] = shifted[14:0];
  end

endmodule
