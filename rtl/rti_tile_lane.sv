// Tile edge function lane

module rti_tile_lane (
  input  logic               clk,
  input  logic               load_products,
  input  logic               load_combined,
  input  logic               load_sum,
  input  logic signed [15:0] coefficient_a,
  input  logic signed [15:0] coefficient_b,
  input  logic signed [15:0] coefficient_c,
  input  logic signed [15:0] u,
  input  logic signed [15:0] v,
  output logic signed [32:0] sum
);

  logic [31:0]        a_sum_next;
  logic [31:0]        a_carry_next;
  logic [31:0]        b_sum_next;
  logic [31:0]        b_carry_next;
  logic [31:0]        a_sum;
  logic [31:0]        a_carry;
  logic [31:0]        b_sum;
  logic [31:0]        b_carry;
  logic signed [15:0] c_products;
  logic signed [31:0] a_product;
  logic signed [31:0] b_product;
  logic signed [15:0] c_combined;
  logic signed [32:0] sum_next;

  rti_tile_multiplier u_multiplier_a (
    .multiplicand (coefficient_a),
    .multiplier   (u),
    .sum          (a_sum_next),
    .carry        (a_carry_next)
  );

  rti_tile_multiplier u_multiplier_b (
    .multiplicand (coefficient_b),
    .multiplier   (v),
    .sum          (b_sum_next),
    .carry        (b_carry_next)
  );

  // Hold the products in carry-save form
  always_ff @(posedge clk) begin
    if (load_products) begin
      a_sum <= a_sum_next;
      a_carry <= a_carry_next;
      b_sum <= b_sum_next;
      b_carry <= b_carry_next;
      c_products <= coefficient_c;
    end
  end

  // Resolve the products. Both fit in 32 bits, so the carry out is dropped.
  always_ff @(posedge clk) begin
    if (load_combined) begin
      a_product <= a_sum + a_carry;
      b_product <= b_sum + b_carry;
      c_combined <= c_products;
    end
  end

  // Add the exact sum, within 33 bits
  assign sum_next = 33'(a_product) + 33'(b_product) + 33'($signed({c_combined, 12'b0}));

  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= sum_next;
    end
  end

endmodule
