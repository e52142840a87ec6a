// Radix-4 Booth multiplier with carry-save result

module rti_setup_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 18,
  parameter int WIDTH   = 35,
  parameter bit NEGATE  = 1'b0,
  parameter int ADDENDS = 0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend [ADDENDS > 0 ? ADDENDS : 1],
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // The partial products and the tree share one module, so that the
  // constant bits of the rows fold away during synthesis.
  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = DIGITS + 1 + ADDENDS;

  // Each row keeps its sign as an inverted top bit, and one constant takes
  // the place of every sign extension, so the rows stay A_WIDTH + 1 wide.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total = '0;
    for (int digit = 0; digit < DIGITS; digit++) total -= WIDTH'(1) << (A_WIDTH + 2 * digit);
    return total;
  endfunction

  function automatic int count_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) count -= count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (count_after(levels) > 2) levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [A_WIDTH:0] multiple;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0] rows [ROWS];

  assign multiple = {a[A_WIDTH-1], a};

  // Select one partial product per digit
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic one;
    logic two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;
    logic [WIDTH-1:0] row;

    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_other
      assign low = b[2*digit-1];
    end

    assign one = b[2*digit] ^ low;
    assign two = (b[2*digit+1] & ~b[2*digit] & ~low) | (~b[2*digit+1] & b[2*digit] & low);
    assign negative[digit] = b[2*digit+1] ^ NEGATE;
    assign magnitude = ({(A_WIDTH+1){one}} & multiple) | ({(A_WIDTH+1){two}} & {multiple[A_WIDTH-1:0], 1'b0});
    assign partial = negative[digit] ? ~magnitude : magnitude;
    assign row = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * digit);

    // Carry the +1 of a negated row in the free low bits of the next row
    if (digit == 0) begin : g_row_first
      assign rows[0] = row;
    end else begin : g_row_other
      assign rows[digit] = row | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = sign_constant() | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  for (genvar row = 0; row < ADDENDS; row++) begin : g_addend
    assign rows[DIGITS + 1 + row] = addend[row];
  end

  // Turn every three rows into two at each level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);
    logic [WIDTH-1:0] value [COUNT];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign value[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = count_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level-1].value[3*group];
        assign second = g_level[level-1].value[3*group+1];
        assign third = g_level[level-1].value[3*group+2];
        assign value[2*group] = first ^ second ^ third;
        assign value[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                   | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                   | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign value[row - GROUPS] = g_level[level-1].value[row];
      end
    end
  end

  assign sum = g_level[LEVELS].value[0];
  assign carry = g_level[LEVELS].value[1];

endmodule
