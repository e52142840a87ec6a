// Running-best merge

module rti_merge #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // stage 2 ray fields
  input  logic        ray_valid,
  input  logic [5:0]  ray_slot,
  input  logic        ray_bank,
  input  logic [15:0] ray_cluster_id,
  input  logic [4:0]  ray_batch,
  input  logic [23:0] ray_bound,
  input  logic        ray_group_end,

  // stage 12 winner
  input  logic        winner_hit,
  input  logic [23:0] winner_depth,
  input  logic [2:0]  winner_tile,

  // hit writer port
  input  logic        read_bank,
  input  logic [5:0]  read_slot,
  input  logic        clear,
  output logic        read_hit,
  output logic [23:0] read_depth,
  output logic [15:0] read_cluster_id,
  output logic [7:0]  read_triangle,

  output logic [1:0]  bank_done,
  output logic        rays_in_tiles,
  output logic        busy
);

  logic [12:3]                          valid_stage;
  logic [14:3]                          group_end_stage;
  logic [13:3][5:0]                     slot_stage;
  logic [14:3]                          bank_stage;
  logic [12:3][15:0]                    cluster_id_stage;
  logic [12:3][4:0]                     batch_stage;
  logic [12:3][23:0]                    bound_stage;
  logic [RAYS_PER_GROUP-1:0]            slot_select;
  logic                                 select_bank;
  logic                                 best_hit_next;
  logic [23:0]                          best_depth_next;
  logic                                 best_hit;
  logic [23:0]                          best_depth;
  logic                                 take;
  logic [23:0]                          entry_depth;
  logic [15:0]                          entry_cluster_id;
  logic [7:0]                           entry_triangle;
  logic [1:0][RAYS_PER_GROUP-1:0]       bank_hit;
  logic [1:0][RAYS_PER_GROUP-1:0][23:0] bank_depth;
  logic [1:0][RAYS_PER_GROUP-1:0][15:0] bank_cluster_id;
  logic [1:0][RAYS_PER_GROUP-1:0][7:0]  bank_triangle;

  // Carry the ray fields to the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      group_end_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[11:3], ray_valid};
      group_end_stage <= {group_end_stage[13:3], ray_group_end};
    end
  end

  always_ff @(posedge clk) begin
    slot_stage <= {slot_stage[12:3], ray_slot};
    bank_stage <= {bank_stage[13:3], ray_bank};
    cluster_id_stage <= {cluster_id_stage[11:3], ray_cluster_id};
    batch_stage <= {batch_stage[11:3], ray_batch};
    bound_stage <= {bound_stage[11:3], ray_bound};
  end

  // Decode the slot for the stage 11 read
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RAYS_PER_GROUP; slot++) begin
      slot_select[slot] <= (slot_stage[10] == 6'(slot));
    end
  end

  // Read the running best of the ray at stage 11
  assign select_bank = bank_stage[11];

  always_comb begin
    best_hit_next = 1'b0;
    best_depth_next = '0;
    for (int slot = 0; slot < RAYS_PER_GROUP; slot++) begin
      if (select_bank) begin
        best_hit_next |= slot_select[slot] & bank_hit[1][slot];
        best_depth_next |= {24{slot_select[slot]}} & bank_depth[1][slot];
      end else begin
        best_hit_next |= slot_select[slot] & bank_hit[0][slot];
        best_depth_next |= {24{slot_select[slot]}} & bank_depth[0][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    best_hit <= best_hit_next;
    best_depth <= best_depth_next;
  end

  // Compare with the bound and the running best
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= valid_stage[12] && winner_hit && (winner_depth > bound_stage[12])
              && (!best_hit || (winner_depth > best_depth));
    end
  end

  always_ff @(posedge clk) begin
    entry_depth <= winner_depth;
    entry_cluster_id <= cluster_id_stage[12];
    entry_triangle <= {batch_stage[12], winner_tile};
  end

  // Write the running best and clear drained entries
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < RAYS_PER_GROUP; slot++) begin : g_slot
      logic write;
      logic erase;

      assign write = take && (bank_stage[13] == 1'(bank)) && (slot_stage[13] == 6'(slot));
      assign erase = clear && (read_bank == 1'(bank)) && (read_slot == 6'(slot));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_hit[bank][slot] <= 1'b0;
        end else if (write) begin
          bank_hit[bank][slot] <= 1'b1;
        end else if (erase) begin
          bank_hit[bank][slot] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write) begin
          bank_depth[bank][slot] <= entry_depth;
          bank_cluster_id[bank][slot] <= entry_cluster_id;
          bank_triangle[bank][slot] <= entry_triangle;
        end
      end
    end
  end

  // Serve the hit writer
  always_comb begin
    read_hit = 1'b0;
    read_depth = '0;
    read_cluster_id = '0;
    read_triangle = '0;
    for (int slot = 0; slot < RAYS_PER_GROUP; slot++) begin
      if (read_slot == 6'(slot)) begin
        if (read_bank) begin
          read_hit = bank_hit[1][slot];
          read_depth = bank_depth[1][slot];
          read_cluster_id = bank_cluster_id[1][slot];
          read_triangle = bank_triangle[1][slot];
        end else begin
          read_hit = bank_hit[0][slot];
          read_depth = bank_depth[0][slot];
          read_cluster_id = bank_cluster_id[0][slot];
          read_triangle = bank_triangle[0][slot];
        end
      end
    end
  end

  // Hand the bank over once the group-end token has passed stage 14
  assign bank_done = group_end_stage[14] ? {bank_stage[14], !bank_stage[14]} : 2'b00;

  assign rays_in_tiles = ray_valid || (valid_stage[9:3] != '0);
  assign busy = (valid_stage != '0) || (group_end_stage != '0) || take;

endmodule
