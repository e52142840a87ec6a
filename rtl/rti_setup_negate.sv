// Two's complement negation

module rti_setup_negate #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] negated
);

  // Bit i of -x is x[i] flipped when any lower bit is set. The lower-bit OR
  // is built as a prefix tree so that a wide negation stays shallow.
  localparam int LEVELS = $clog2(WIDTH);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] below;

    if (level == 0) begin : g_first
      assign below = {value[WIDTH-2:0], 1'b0};
    end else begin : g_merge
      localparam int SPAN = 1 << (level - 1);

      assign below = g_level[level-1].below | (g_level[level-1].below << SPAN);
    end
  end

  assign negated = value ^ g_level[LEVELS].below;

endmodule
