// Triangle setup lane

module rti_setup_lane #(
  parameter int         LANES       = 1,
  parameter logic [1:0] START_PHASE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // triangle intake
  output logic         ready,
  input  logic         take,
  input  logic [50:0]  vertex [3],
  input  logic         in_range,
  input  logic         shared,
  input  logic         shadow,
  input  logic [7:0]   bias_constant,
  input  logic [3:0]   bias_slope,
  input  logic [104:0] previous_edge,
  output logic [104:0] edge_hold,

  // result
  output logic         result_valid,
  output logic [200:0] result,
  output logic         due_next,
  output logic         active
);

  // A triangle is taken in phase 3 and stays for the 24 cycles T0 to T23
  // after it. Each register is written in one fixed phase, which lets a new
  // triangle follow every four cycles.

  typedef struct packed {
    logic        in_range;
    logic        shadow;
    logic [7:0]  bias_constant;
    logic [3:0]  bias_slope;
  } early_t;

  typedef struct packed {
    logic        valid;
    logic        negative;
    logic [5:0]  exponent;
    logic        shadow;
    logic [7:0]  bias_constant;
    logic [3:0]  bias_slope;
  } late_t;

  logic [3:0] phase;
  logic in_live;
  logic in_range_q;
  logic in_shared;
  logic in_shadow;
  logic [7:0] in_bias_constant;
  logic [3:0] in_bias_slope;
  logic [16:0] point [3][3];
  logic [16:0] depth_point;

  // Advance the one-hot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'b0001 << START_PHASE;
    end else if (run) begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  assign ready = run & phase[3];

  // Capture the triangle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_live <= 1'b0;
    end else if (run && phase[3]) begin
      in_live <= take;
    end
  end

  // The vertices enter as V1, V2, V0 and rotate after T0 and T1, so the
  // multipliers always read point[0] and point[1] without a multiplexer.
  always_ff @(posedge clk) begin
    if (run && phase[3] && take) begin
      in_range_q <= in_range;
      in_shared <= shared;
      in_shadow <= shadow;
      in_bias_constant <= bias_constant;
      in_bias_slope <= bias_slope;
      for (int corner = 0; corner < 3; corner++) begin
        point[corner][0] <= vertex[(corner+1)%3][16:0];
        point[corner][1] <= vertex[(corner+1)%3][33:17];
        point[corner][2] <= vertex[(corner+1)%3][50:34];
      end
    end else if (run && (phase[0] || phase[1])) begin
      for (int axis = 0; axis < 3; axis++) begin
        point[0][axis] <= point[1][axis];
        point[1][axis] <= point[2][axis];
        point[2][axis] <= point[0][axis];
      end
    end
  end

  // Present V0.a, V0.b and V0.c to the determinant in T2, T3 and T4
  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[1]) depth_point <= point[1][0];
      if (phase[2]) depth_point <= point[0][1];
      if (phase[3]) depth_point <= point[0][2];
    end
  end

  // Multiply V1 x V2, V2 x V0 and V0 x V1 in T0 to T2

  logic [34:0] product_sum [6];
  logic [34:0] product_carry [6];
  logic [34:0] edge_next [3];
  logic [34:0] edge_value [3];
  logic share;
  logic [104:0] edge_previous;

  // Form component i as P[i+1] * Q[i+2] - P[i+2] * Q[i+1], with P and Q in
  // point[0] and point[1]
  for (genvar axis = 0; axis < 3; axis++) begin : g_cross
    localparam int NEXT = (axis + 1) % 3;
    localparam int LAST = (axis + 2) % 3;

    logic [34:0] unused [1];
    logic [34:0] pair_rows [4];
    logic [34:0] pair_sum;
    logic [34:0] pair_carry;

    assign unused[0] = '0;

    rti_setup_multiplier #(.A_WIDTH(17), .B_WIDTH(18), .WIDTH(35)) u_plus (
      .a      (point[0][NEXT]),
      .b      ({point[1][LAST][16], point[1][LAST]}),
      .addend (unused),
      .sum    (product_sum[2*axis]),
      .carry  (product_carry[2*axis])
    );

    rti_setup_multiplier #(.A_WIDTH(17), .B_WIDTH(18), .WIDTH(35), .NEGATE(1'b1)) u_minus (
      .a      (point[0][LAST]),
      .b      ({point[1][NEXT][16], point[1][NEXT]}),
      .addend (unused),
      .sum    (product_sum[2*axis+1]),
      .carry  (product_carry[2*axis+1])
    );

    logic [34:0] held_sum [2];
    logic [34:0] held_carry [2];

    always_ff @(posedge clk) begin
      if (run) begin
        held_sum[0] <= product_sum[2*axis];
        held_carry[0] <= product_carry[2*axis];
        held_sum[1] <= product_sum[2*axis+1];
        held_carry[1] <= product_carry[2*axis+1];
      end
    end

    assign pair_rows[0] = held_sum[0];
    assign pair_rows[1] = held_carry[0];
    assign pair_rows[2] = held_sum[1];
    assign pair_rows[3] = held_carry[1];

    rti_setup_compressor #(.ROWS(4), .WIDTH(35)) u_pair (
      .rows  (pair_rows),
      .sum   (pair_sum),
      .carry (pair_carry)
    );

    // Take a shared edge as the exact negation of the previous e0
    logic [34:0] addend;
    logic [34:0] augend;

    assign augend = share ? ~edge_previous[35*axis +: 35] : pair_sum;
    assign addend = share ? '0 : pair_carry;
    assign edge_next[axis] = augend + addend + 35'(share);
  end

  assign share = phase[3] & in_shared;

  // Hold e0, e1 and e2 in T2, T3 and T4
  always_ff @(posedge clk) begin
    if (run && !phase[0]) begin
      for (int axis = 0; axis < 3; axis++) edge_value[axis] <= edge_next[axis];
    end
  end

  // Keep e0 for the determinant and the next shared edge
  always_ff @(posedge clk) begin
    if (run && phase[2] && in_live) begin
      edge_hold <= {edge_value[2], edge_value[1], edge_value[0]};
    end
  end

  // Keep the e0 before it in a single lane
  if (LANES == 1) begin : g_single
    logic [104:0] edge_before;

    always_ff @(posedge clk) begin
      if (run && phase[2] && in_live) begin
        edge_before <= previous_edge;
      end
    end

    assign edge_previous = edge_before;
  end else begin : g_paired
    assign edge_previous = previous_edge;
  end

  // Accumulate det = V0 . e0 over T2 to T4

  early_t early;
  logic [34:0] depth_edge;
  logic [34:0] depth_edge_next;
  logic depth_first;
  logic [52:0] depth_rows [2];
  logic [52:0] depth_sum_next;
  logic [52:0] depth_carry_next;
  logic [52:0] depth_sum;
  logic [52:0] depth_carry;

  // Select the operand with a private copy of phase 2, which keeps the
  // heavily loaded phase register out of this stage. It has no reset and
  // may disagree with phase 2 for one cycle after reset, when no triangle
  // is in the lane.
  always_ff @(posedge clk) begin
    depth_first <= run ? phase[1] : phase[2];
    if (run && phase[2]) depth_edge_next <= edge_value[1];
    if (run && phase[3]) depth_edge_next <= edge_hold[104:70];
  end

  assign depth_edge = depth_first ? edge_value[0] : depth_edge_next;

  assign depth_rows[0] = depth_first ? '0 : depth_sum;
  assign depth_rows[1] = depth_first ? '0 : depth_carry;

  rti_setup_multiplier #(.A_WIDTH(35), .B_WIDTH(18), .WIDTH(53), .ADDENDS(2)) u_depth (
    .a      (depth_edge),
    .b      ({depth_point[16], depth_point}),
    .addend (depth_rows),
    .sum    (depth_sum_next),
    .carry  (depth_carry_next)
  );

  always_ff @(posedge clk) begin
    if (run && (phase[2] || phase[3] || phase[0])) begin
      depth_sum <= depth_sum_next;
      depth_carry <= depth_carry_next;
    end
  end

  // Take |det| and its sign in T5
  logic [52:0] determinant;
  logic [52:0] negated;
  logic [50:0] determinant_magnitude;
  logic determinant_negative;

  assign determinant = depth_sum + depth_carry;
  assign negated = ~depth_sum + ~depth_carry + 53'd2;

  always_ff @(posedge clk) begin
    if (run && phase[1]) begin
      determinant_magnitude <= determinant[52] ? negated[50:0] : determinant[50:0];
      determinant_negative <= determinant[52];
    end
  end

  // Align the mantissa in T6
  logic [5:0] leading;
  logic [63:0] aligned;
  logic [5:0] determinant_exponent;
  logic determinant_zero;

  rti_setup_leading_one #(.WIDTH(51), .INDEX_WIDTH(6)) u_determinant_leading (
    .value (determinant_magnitude),
    .index (leading)
  );

  assign aligned = {13'd0, determinant_magnitude} << ~leading;

  always_ff @(posedge clk) begin
    if (run && phase[2]) begin
      determinant_exponent <= leading;
      determinant_zero <= determinant_magnitude == '0;
    end
  end

  logic [17:0] quotient;
  logic round_up;

  rti_reciprocal u_reciprocal (
    .clk      (clk),
    .run      (run),
    .phase    (phase),
    .mantissa (aligned[63:44]),
    .quotient (quotient),
    .round_up (round_up)
  );

  // Sum N = e0 + e1 + e2 by T5

  logic [36:0] normal [3];
  logic [35:0] normal_magnitude [3];
  logic [2:0] normal_negative;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (phase[2]) begin
          normal[axis] <= 37'($signed(edge_value[axis]));
        end else if (phase[3] || phase[0]) begin
          normal[axis] <= normal[axis] + 37'($signed(edge_value[axis]));
        end
      end
    end
  end

  logic [36:0] normal_negated [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_normal
    rti_setup_negate #(.WIDTH(37)) u_negate (
      .value   (normal[axis]),
      .negated (normal_negated[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (run && phase[1]) begin
      for (int axis = 0; axis < 3; axis++) begin
        normal_magnitude[axis] <= normal[axis][36] ? normal_negated[axis][35:0] : normal[axis][35:0];
        normal_negative[axis] <= normal[axis][36];
      end
    end
  end

  // Delay |N| until the reciprocal is ready in T17
  logic [35:0] normal_delay [3][3];
  logic [2:0] normal_sign_delay [3];

  always_ff @(posedge clk) begin
    if (run && phase[1]) begin
      normal_sign_delay[0] <= normal_negative;
      for (int axis = 0; axis < 3; axis++) normal_delay[0][axis] <= normal_magnitude[axis];
      for (int stage = 1; stage < 3; stage++) begin
        normal_sign_delay[stage] <= normal_sign_delay[stage-1];
        for (int axis = 0; axis < 3; axis++) normal_delay[stage][axis] <= normal_delay[stage-1][axis];
      end
    end
  end

  // Normalize the edges over T2 to T5

  logic [34:0] edge_magnitude [3];
  logic [2:0] edge_negative;
  logic [14:0] edge_scaled [3];
  logic [4:0] edge_shift;
  logic [14:0] edge_result [3][3];
  logic [2:0] edge_result_negative [3];

  logic [34:0] edge_negated [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_edge_magnitude
    rti_setup_negate #(.WIDTH(35)) u_negate (
      .value   (edge_value[axis]),
      .negated (edge_negated[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (run && !phase[1]) begin
      for (int axis = 0; axis < 3; axis++) begin
        edge_magnitude[axis] <= edge_value[axis][34] ? edge_negated[axis] : edge_value[axis];
        edge_negative[axis] <= edge_value[axis][34];
      end
    end
  end

  rti_normalize #(.WIDTH(35), .SHIFT_WIDTH(5)) u_edge_normalize (
    .magnitude (edge_magnitude),
    .shift     (edge_shift),
    .result    (edge_scaled)
  );

  always_ff @(posedge clk) begin
    if (run) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (phase[3]) edge_result[0][axis] <= edge_scaled[axis];
        if (phase[0]) edge_result[1][axis] <= edge_scaled[axis];
        if (phase[1]) edge_result[2][axis] <= edge_scaled[axis];
      end
      if (phase[3]) edge_result_negative[0] <= edge_negative;
      if (phase[0]) edge_result_negative[1] <= edge_negative;
      if (phase[1]) edge_result_negative[2] <= edge_negative;
    end
  end

  // Move the side fields on in phase 3

  logic early_live;
  logic late_2_live;
  logic late_3_live;
  logic late_4_live;
  logic late_5_live;
  late_t late_2;
  late_t late_3;
  late_t late_4;
  late_t late_5;
  logic [143:0] edge_word;
  logic [143:0] edge_delay [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_live <= 1'b0;
      late_2_live <= 1'b0;
      late_3_live <= 1'b0;
      late_4_live <= 1'b0;
      late_5_live <= 1'b0;
    end else if (run && phase[3]) begin
      early_live <= in_live;
      late_2_live <= early_live;
      late_3_live <= late_2_live;
      late_4_live <= late_3_live;
      late_5_live <= late_4_live;
    end
  end

  always_ff @(posedge clk) begin
    if (run && phase[3]) begin
      early.in_range <= in_range_q;
      early.shadow <= in_shadow;
      early.bias_constant <= in_bias_constant;
      early.bias_slope <= in_bias_slope;
      late_2.valid <= early.in_range && !determinant_zero;
      late_2.negative <= determinant_negative;
      late_2.exponent <= determinant_exponent;
      late_2.shadow <= early.shadow;
      late_2.bias_constant <= early.bias_constant;
      late_2.bias_slope <= early.bias_slope;
      late_3 <= late_2;
      late_4 <= late_3;
      late_5 <= late_4;
    end
  end

  // Orient the edges and clear an invalid triangle
  for (genvar item = 0; item < 3; item++) begin : g_orient
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic [15:0] magnitude;
      logic [15:0] flipped;
      logic flip;

      assign magnitude = {1'b0, edge_result[item][axis]};
      assign flip = edge_result_negative[item][axis] ^ determinant_negative;

      rti_setup_negate #(.WIDTH(16)) u_negate (
        .value   (magnitude),
        .negated (flipped)
      );

      assign edge_word[48*item + 16*axis +: 16] = !early.in_range || determinant_zero ? '0
                                                : flip ? flipped : magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (run && phase[3]) begin
      edge_delay[1] <= edge_word;
      for (int stage = 2; stage <= 4; stage++) begin
        edge_delay[stage] <= edge_delay[stage-1];
      end
    end
  end

  // Multiply |N| by the reciprocal over T17 to T20

  logic [35:0] plane_factor;
  logic [53:0] plane_rows [1];
  logic [53:0] plane_sum_next;
  logic [53:0] plane_carry_next;
  logic [53:0] plane_sum;
  logic [53:0] plane_carry;
  logic [52:0] plane_product [3];

  // Present |N| component by component in T17 to T19
  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[0]) plane_factor <= normal_delay[1][0];
      if (phase[1]) plane_factor <= normal_delay[1][1];
      if (phase[2]) plane_factor <= normal_delay[2][2];
    end
  end

  // Add |N| once more when the reciprocal rounds up
  assign plane_rows[0] = round_up ? 54'(plane_factor) : '0;

  rti_setup_multiplier #(.A_WIDTH(36), .B_WIDTH(20), .WIDTH(54), .ADDENDS(1)) u_plane (
    .a      (plane_factor),
    .b      ({2'b00, quotient}),
    .addend (plane_rows),
    .sum    (plane_sum_next),
    .carry  (plane_carry_next)
  );

  always_ff @(posedge clk) begin
    if (run && !phase[0]) begin
      plane_sum <= plane_sum_next;
      plane_carry <= plane_carry_next;
    end
  end

  logic [53:0] plane_total;

  assign plane_total = plane_sum + plane_carry;

  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[2]) plane_product[0] <= plane_total[52:0];
      if (phase[3]) plane_product[1] <= plane_total[52:0];
      if (phase[0]) plane_product[2] <= plane_total[52:0];
    end
  end

  // Normalize the plane in T21
  logic [5:0] plane_shift;
  logic [14:0] plane_scaled [3];
  logic [5:0] plane_shift_q;
  logic [14:0] plane_magnitude [3];
  logic [2:0] plane_negative;

  rti_normalize #(.WIDTH(53), .SHIFT_WIDTH(6)) u_plane_normalize (
    .magnitude (plane_product),
    .shift     (plane_shift),
    .result    (plane_scaled)
  );

  always_ff @(posedge clk) begin
    if (run && phase[1]) begin
      plane_shift_q <= plane_shift;
      for (int axis = 0; axis < 3; axis++) plane_magnitude[axis] <= plane_scaled[axis];
      plane_negative <= normal_sign_delay[2] ^ {3{late_5.negative}};
    end
  end

  // Orient the plane and form the slope term in T22
  logic [15:0] plane_value [3];
  logic [15:0] plane_negated [3];
  logic [7:0] depth_exponent;
  logic [15:0] slope_base;
  logic [20:0] bias_rows [5];
  logic [20:0] bias_sum_next;
  logic [20:0] bias_carry_next;
  logic [20:0] bias_sum;
  logic [20:0] bias_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_plane_orient
    rti_setup_negate #(.WIDTH(16)) u_negate (
      .value   ({1'b0, plane_magnitude[axis]}),
      .negated (plane_negated[axis])
    );
  end

  // Fold the constant in before the shift, since 16 * constant loses no bits
  assign slope_base = {1'b0, plane_magnitude[0]} + {1'b0, plane_magnitude[1]};

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_slope
    assign bias_rows[bit_index] = late_5.bias_slope[bit_index] ? 21'(slope_base) << bit_index : '0;
  end

  assign bias_rows[4] = 21'(late_5.bias_constant) << 4;

  rti_setup_compressor #(.ROWS(5), .WIDTH(21)) u_bias_tree (
    .rows  (bias_rows),
    .sum   (bias_sum_next),
    .carry (bias_carry_next)
  );

  always_ff @(posedge clk) begin
    if (run && phase[2]) begin
      for (int axis = 0; axis < 3; axis++) begin
        plane_value[axis] <= plane_negative[axis] ? plane_negated[axis] : {1'b0, plane_magnitude[axis]};
      end
      bias_sum <= bias_sum_next;
      bias_carry <= bias_carry_next;
      depth_exponent <= 8'({2'b00, plane_shift_q}) - 8'({2'b00, late_5.exponent}) - 8'd11;
    end
  end

  // Apply the depth bias in T23. The term is still in carry-save form, so
  // its two halves are shifted apart and the carry out of their low four
  // bits is subtracted as well.
  logic [4:0] bias_low;
  logic [17:0] biased_rows [4];
  logic [17:0] biased_sum;
  logic [17:0] biased_carry;
  logic [17:0] biased;
  logic [15:0] plane_constant;

  assign bias_low = {1'b0, bias_sum[3:0]} + {1'b0, bias_carry[3:0]};
  assign biased_rows[0] = 18'($signed(plane_value[2]));
  assign biased_rows[1] = ~18'(bias_sum[20:4]);
  assign biased_rows[2] = ~18'(bias_carry[20:4]);
  assign biased_rows[3] = bias_low[4] ? 18'd1 : 18'd2;

  rti_setup_compressor #(.ROWS(4), .WIDTH(18)) u_biased_tree (
    .rows  (biased_rows),
    .sum   (biased_sum),
    .carry (biased_carry)
  );

  assign biased = biased_sum + biased_carry;

  always_comb begin
    if (!late_5.shadow) begin
      plane_constant = plane_value[2];
    end else if ($signed(biased) < -18'sd32767) begin
      plane_constant = 16'h8001;
    end else begin
      plane_constant = biased[15:0];
    end
  end

  assign result = late_5.valid
    ? {1'b1, depth_exponent, plane_constant, plane_value[1], plane_value[0], edge_delay[4]}
    : '0;
  assign result_valid = run & phase[3] & late_5_live;

  // Announce a result one cycle ahead
  assign due_next = late_5_live & (run ? phase[2] : phase[3]);
  assign active = in_live | early_live | late_2_live | late_3_live | late_4_live | late_5_live;

endmodule
