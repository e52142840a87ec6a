// Candidate reduction

module rti_reduce (
  input  logic        clk,
  input  logic        rst_n,

  // stage 10 candidates, one per tile
  input  logic [7:0]  candidate_valid,
  input  logic [7:0]  candidate_hit,
  input  logic [23:0] candidate_depth [8],

  // stage 12 winner
  output logic        winner_hit,
  output logic [23:0] winner_depth,
  output logic [2:0]  winner_tile
);

  logic [7:0]  hit;
  logic [3:0]  pair_hit;
  logic [23:0] pair_depth [4];
  logic [3:0]  pair_upper_next;
  logic [3:0]  pair_upper;
  logic [1:0]  quad_hit;
  logic [23:0] quad_depth [2];
  logic [1:0]  quad_upper;
  logic        final_upper;
  logic [1:0]  final_pair;

  // The upper contender wins only with a strictly greater depth, so ties go
  // to the lower tile.
  function automatic logic upper_wins(input logic lower_hit, input logic [23:0] lower_depth,
                                      input logic upper_hit, input logic [23:0] upper_depth);
    return upper_hit && (!lower_hit || (upper_depth > lower_depth));
  endfunction

  assign hit = candidate_valid & candidate_hit;

  // Reduce eight to four
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_upper_next[pair] = upper_wins(hit[2 * pair], candidate_depth[2 * pair],
                                         hit[2 * pair + 1], candidate_depth[2 * pair + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_hit <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_hit[pair] <= hit[2 * pair] || hit[2 * pair + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_upper[pair] <= pair_upper_next[pair];
      pair_depth[pair] <= pair_upper_next[pair] ? candidate_depth[2 * pair + 1]
                                                : candidate_depth[2 * pair];
    end
  end

  // Reduce four to one
  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      quad_hit[quad] = pair_hit[2 * quad] || pair_hit[2 * quad + 1];
      quad_upper[quad] = upper_wins(pair_hit[2 * quad], pair_depth[2 * quad],
                                    pair_hit[2 * quad + 1], pair_depth[2 * quad + 1]);
      quad_depth[quad] = quad_upper[quad] ? pair_depth[2 * quad + 1] : pair_depth[2 * quad];
    end
  end

  assign final_upper = upper_wins(quad_hit[0], quad_depth[0], quad_hit[1], quad_depth[1]);
  assign final_pair = {final_upper, quad_upper[final_upper]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_hit <= 1'b0;
    end else begin
      winner_hit <= quad_hit[0] || quad_hit[1];
    end
  end

  always_ff @(posedge clk) begin
    winner_depth <= final_upper ? quad_depth[1] : quad_depth[0];
    winner_tile <= {final_pair, pair_upper[final_pair]};
  end

endmodule
