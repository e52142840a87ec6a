// Edge-evaluator tile

module rti_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  input  logic         bcast_valid,
  input  logic         bcast_swap,
  input  logic [15:0]  bcast_u,
  input  logic [15:0]  bcast_v,
  input  logic         load_valid,
  input  logic [200:0] load_data,
  output logic         cand_valid,
  output logic         cand_hit,
  output logic [23:0]  cand_depth,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                     gated_clk;
  logic [9:4]               valid;
  logic signed [15:0]       u;
  logic signed [15:0]       v;
  logic [200:0]             active_word;
  logic [2:0]               zero_inside;
  logic [2:0]               zero_inside5;
  logic [2:0]               zero_inside6;
  logic [2:0]               zero_inside7;
  logic signed [7:0]        depth_exponent5;
  logic signed [7:0]        depth_exponent6;
  logic signed [7:0]        depth_exponent7;
  logic                     triangle_valid5;
  logic                     triangle_valid6;
  logic                     triangle_valid7;
  logic [3:0][32:0]         sums;
  logic [2:0]               edge_inside;
  logic                     plane_positive;
  logic [4:0]               position;
  logic signed [8:0]        exponent_next;
  logic                     candidate8;
  logic [31:0]              plane8;
  logic [4:0]               leading_zeros8;
  logic signed [8:0]        exponent8;
  logic [31:0]              normalized;
  logic                     hit_next;
  logic [23:0]              depth_code;

  rti_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // Track ray valid bits
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:4], bcast_valid};
    end
  end

  // Capture the broadcast ray
  always_ff @(posedge gated_clk) begin
    if (bcast_valid) begin
      u <= bcast_u;
      v <= bcast_v;
    end
  end

  rti_tile_bank u_bank (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .swap        (bcast_valid & bcast_swap),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .active_word (active_word)
  );

  // Evaluate three edges and the plane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rti_tile_lane u_lane (
      .clk           (gated_clk),
      .load_products (valid[4]),
      .load_combined (valid[5]),
      .load_sum      (valid[6]),
      .coefficient_a (active_word[48 * lane +: 16]),
      .coefficient_b (active_word[48 * lane + 16 +: 16]),
      .coefficient_c (active_word[48 * lane + 32 +: 16]),
      .u             (u),
      .v             (v),
      .sum           (sums[lane])
    );
  end

  // Pick the sign of the first nonzero coefficient. C is left out because an
  // edge with A and B both zero has a zero sum only when C is zero as well.
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_zero_rule
    logic [15:0] a;
    logic [15:0] b;

    assign a = active_word[48 * edge_index +: 16];
    assign b = active_word[48 * edge_index + 16 +: 16];
    assign zero_inside[edge_index] = (a != '0) ? ~a[15] : (b != '0) & ~b[15];
  end

  // Carry triangle fields to stage 8
  always_ff @(posedge gated_clk) begin
    if (valid[4]) begin
      zero_inside5 <= zero_inside;
      depth_exponent5 <= active_word[199:192];
      triangle_valid5 <= active_word[200];
    end
    if (valid[5]) begin
      zero_inside6 <= zero_inside5;
      depth_exponent6 <= depth_exponent5;
      triangle_valid6 <= triangle_valid5;
    end
    if (valid[6]) begin
      zero_inside7 <= zero_inside6;
      depth_exponent7 <= depth_exponent6;
      triangle_valid7 <= triangle_valid6;
    end
  end

  // Test each edge
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_inside
    logic is_zero;

    assign is_zero = (sums[edge_index] == '0);
    assign edge_inside[edge_index] = is_zero ? zero_inside7[edge_index] : ~sums[edge_index][32];
  end

  // Find the leading one of the plane sum. A positive sum stays below 2^32,
  // so bit 32 is never searched.
  assign plane_positive = ~sums[3][32] & (sums[3] != '0);

  always_comb begin
    position = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (sums[3][bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign exponent_next = $signed({4'b0, position}) + 9'(depth_exponent7);

  always_ff @(posedge gated_clk) begin
    if (valid[7]) begin
      candidate8 <= triangle_valid7 & (&edge_inside) & plane_positive;
      plane8 <= sums[3][31:0];
      leading_zeros8 <= 5'd31 - position;
      exponent8 <= exponent_next;
    end
  end

  // Form the depth code
  assign normalized = plane8 << leading_zeros8;
  assign hit_next = valid[8] & candidate8 & (exponent8 > 9'sd0);
  assign depth_code = (exponent8 >= 9'sd32) ? '1 : {exponent8[4:0], normalized[30:12]};

  // Keep both fields zero without a candidate, from the first reset edge on
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cand_hit <= 1'b0;
      cand_depth <= '0;
    end else begin
      cand_hit <= hit_next;
      cand_depth <= hit_next ? depth_code : '0;
    end
  end

  assign cand_valid = valid[9];

endmodule
