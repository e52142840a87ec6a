// Carry-save adder tree

module rti_setup_compressor #(
  parameter int ROWS  = 4,
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Turn every three rows into two at each level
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

  if (count_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].value[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
