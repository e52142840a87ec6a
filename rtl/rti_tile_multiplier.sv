// Tile Booth multiplier

module rti_tile_multiplier (
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic [31:0]        sum,
  output logic [31:0]        carry
);

  // Sign extension of the eight partial products, folded into one constant
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  logic [16:0] recoded;
  logic [17:0] once;
  logic [17:0] twice;
  logic [31:0] rows [8];
  logic [31:0] correction;
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [2];

  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second,
                                           input logic [31:0] third);
    logic [30:0] majority;

    majority = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) |
               (second[30:0] & third[30:0]);
    return {majority, 1'b0, first ^ second ^ third};
  endfunction

  assign recoded = {multiplier, 1'b0};
  assign once = {{2{multiplicand[15]}}, multiplicand};
  assign twice = {multiplicand[15], multiplicand, 1'b0};

  // Select radix-4 partial products. A negative digit takes the inverted
  // magnitude here and its +1 in the correction row.
  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]  triple;
    logic [17:0] magnitude;
    logic [17:0] product;

    assign triple = recoded[2 * digit +: 3];

    always_comb begin
      case (triple)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = once;
        3'b011, 3'b100: magnitude = twice;
        default: magnitude = '0;
      endcase
    end

    assign product = triple[2] ? ~magnitude : magnitude;
    assign rows[digit] = 32'({~product[17], product[16:0]}) << (2 * digit);
  end

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int digit = 0; digit < 8; digit++) begin
      correction[2 * digit] = recoded[2 * digit + 2];
    end
  end

  // Reduce nine rows to two
  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], correction);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {carry, sum} = compress(level3[0], level3[1], level2[3]);

endmodule
