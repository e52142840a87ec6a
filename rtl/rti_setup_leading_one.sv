// Leading one position

module rti_setup_leading_one #(
  parameter int WIDTH       = 64,
  parameter int INDEX_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       value,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int PADDED = 1 << INDEX_WIDTH;

  // Merge halves, upper half first
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    localparam int BLOCKS = PADDED >> level;
    logic [BLOCKS-1:0] block_found;
    logic [INDEX_WIDTH-1:0] block_index [BLOCKS];

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      if (level == 0) begin : g_bit
        if (block < WIDTH) begin : g_used
          assign block_found[block] = value[block];
        end else begin : g_pad
          assign block_found[block] = 1'b0;
        end
        assign block_index[block] = '0;
      end else begin : g_merge
        logic high;

        assign high = g_level[level-1].block_found[2*block+1];
        assign block_found[block] = high | g_level[level-1].block_found[2*block];
        assign block_index[block] = high
          ? (g_level[level-1].block_index[2*block+1] | (INDEX_WIDTH'(1) << (level - 1)))
          : g_level[level-1].block_index[2*block];
      end
    end
  end

  assign index = g_level[INDEX_WIDTH].block_index[0];

endmodule
