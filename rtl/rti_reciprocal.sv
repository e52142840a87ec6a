// Reciprocal of the determinant mantissa

module rti_reciprocal (
  input  logic        clk,
  input  logic        run,
  input  logic [3:0]  phase,
  input  logic [19:0] mantissa,
  output logic [17:0] quotient,
  output logic        round_up
);

  // Unit A takes the mantissa in phase 2 and passes it on four cycles later.
  // Unit B passes it on after four more, and unit C rounds in the next phase 0.

  typedef struct packed {
    logic [19:0] remainder;
    logic [17:0] quotient;
  } state_t;

  function automatic state_t step(state_t current, logic [19:0] divisor, logic [21:0] triple);
    logic [22:0] scaled;
    logic [22:0] first;
    logic [22:0] second;
    logic [22:0] third;
    state_t next;

    scaled = {1'b0, current.remainder, 2'b00};
    first = scaled - {3'b000, divisor};
    second = scaled - {2'b00, divisor, 1'b0};
    third = scaled - {1'b0, triple};
    next.quotient = {current.quotient[15:0], 2'b00};
    if (!third[22]) begin
      next.remainder = third[19:0];
      next.quotient[1:0] = 2'd3;
    end else if (!second[22]) begin
      next.remainder = second[19:0];
      next.quotient[1:0] = 2'd2;
    end else if (!first[22]) begin
      next.remainder = first[19:0];
      next.quotient[1:0] = 2'd1;
    end else begin
      next.remainder = scaled[19:0];
    end
    return next;
  endfunction

  logic [19:0] a_divisor;
  logic [21:0] a_triple;
  state_t a_state;
  state_t a_next;
  logic [19:0] b_divisor;
  logic [21:0] b_triple;
  state_t b_state;
  state_t b_next;
  logic [19:0] c_divisor;
  logic [21:0] c_triple;
  state_t c_state;
  state_t c_next;
  logic [20:0] twice;
  logic [20:0] excess;

  // Set bits 17 and 16, then step three times
  logic [19:0] divisor_negated;

  rti_setup_negate #(.WIDTH(20)) u_negate (
    .value   (a_divisor),
    .negated (divisor_negated)
  );

  assign a_next = step(a_state, a_divisor, a_triple);

  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[2]) begin
        a_divisor <= mantissa;
      end
      if (phase[3]) begin
        a_triple <= {2'b00, a_divisor} + {1'b0, a_divisor, 1'b0};
        if (a_divisor == 20'h80000) begin
          a_state.remainder <= '0;
          a_state.quotient <= 18'b10;
        end else begin
          a_state.remainder <= divisor_negated;
          a_state.quotient <= 18'b01;
        end
      end else if (phase[0] || phase[1]) begin
        a_state <= a_next;
      end
    end
  end

  // Step four times
  assign b_next = step(b_state, b_divisor, b_triple);

  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[2]) begin
        b_divisor <= a_divisor;
        b_triple <= a_triple;
        b_state <= a_next;
      end else begin
        b_state <= b_next;
      end
    end
  end

  // Step once and round to nearest even
  assign c_next = step(c_state, c_divisor, c_triple);
  assign twice = {c_state.remainder, 1'b0};
  assign excess = twice - {1'b0, c_divisor};

  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[2]) begin
        c_divisor <= b_divisor;
        c_triple <= b_triple;
        c_state <= b_next;
      end else if (phase[3]) begin
        c_state <= c_next;
      end
      if (phase[0]) begin
        quotient <= c_state.quotient;
        round_up <= (!excess[20] && excess != '0) || (excess == '0 && c_state.quotient[0]);
      end
    end
  end

endmodule
