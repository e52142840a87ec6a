// Ray feeder

module rti_feeder (
  input  logic        clk,
  input  logic        rst_n,

  // groups from ray intake
  input  logic [1:0]  rays_loaded,
  input  logic [5:0]  group_count [2],
  output logic [1:0]  rays_release,
  output logic [1:0]  group_start,

  // batches from setup
  input  logic        batch_valid,
  input  logic [15:0] batch_cluster_id,
  input  logic [4:0]  batch_number,
  input  logic        batch_group_end,
  input  logic        batch_empty,
  output logic        batch_start,

  // running-best banks handed back by the hit writer
  input  logic [1:0]  drained,

  // ray-state read
  output logic        read,
  output logic        read_bank,
  output logic [7:0]  read_address,
  input  logic [55:0] read_data,

  // stage 2
  output logic        ray_valid,
  output logic        ray_swap,
  output logic [15:0] ray_u,
  output logic [15:0] ray_v,
  output logic [5:0]  ray_slot,
  output logic        ray_bank,
  output logic [15:0] ray_cluster_id,
  output logic [4:0]  ray_batch,
  output logic [23:0] ray_bound,
  output logic        ray_group_end,

  output logic        busy
);

  logic        group_active;
  logic        bank;
  logic [1:0]  best_busy;
  logic [5:0]  slot;
  logic [5:0]  count;
  logic [1:0]  span;
  logic [15:0] cluster_id;
  logic [4:0]  batch;
  logic        group_end;
  logic        window;
  logic        offer;
  logic        group_ready;
  logic        take;
  logic        issue;
  logic [5:0]  issue_slot;
  logic [5:0]  issue_count;
  logic        issue_group_end;
  logic        token;
  logic        stage1_valid;
  logic        stage1_swap;
  logic [5:0]  stage1_slot;
  logic        stage1_bank;
  logic [15:0] stage1_cluster_id;
  logic [4:0]  stage1_batch;
  logic        stage1_group_end;

  // Keep every batch at least three cycles long, so that a slot is read again
  // only after its running best has been written
  assign window = (slot != count) || (span != 2'd3);

  // Take the next batch when the window is over. The batch that batch_start
  // acknowledges is still offered in that cycle, so it is masked there.
  assign offer = batch_valid && !batch_start;
  assign group_ready = group_active || (rays_loaded[bank] && !best_busy[bank]);
  assign take = !window && offer && group_ready;

  // Pick the ray to issue
  assign issue_slot = take ? 6'd0 : slot;
  assign issue_count = take ? group_count[bank] : count;
  assign issue_group_end = take ? batch_group_end : group_end;
  assign issue = take ? !batch_empty : (slot != count);
  assign token = issue_group_end
                 && ((take && batch_empty) || (issue && (issue_slot == issue_count - 6'd1)));

  assign read = issue;
  assign read_bank = bank;
  assign read_address = {2'b00, issue_slot};
  assign group_start = (take && !group_active) ? {bank, !bank} : 2'b00;

  // Step through the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      count <= '0;
      span <= 2'd3;
    end else if (take) begin
      slot <= batch_empty ? 6'd0 : 6'd1;
      count <= batch_empty ? 6'd0 : group_count[bank];
      span <= batch_empty ? 2'd3 : 2'd1;
    end else begin
      if (slot != count) begin
        slot <= slot + 6'd1;
      end
      if (span != 2'd3) begin
        span <= span + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cluster_id <= batch_cluster_id;
      batch <= batch_number;
      group_end <= batch_group_end;
    end
  end

  // Track groups and bank ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      bank <= 1'b0;
      best_busy <= '0;
      batch_start <= 1'b0;
      rays_release <= '0;
    end else begin
      group_active <= (group_active || take) && !token;
      if (token) begin
        bank <= !bank;
      end
      best_busy <= (best_busy | group_start) & ~drained;
      batch_start <= take;
      rays_release <= token ? {bank, !bank} : 2'b00;
    end
  end

  // Register stage 1 beside the SRAM output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_group_end <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_group_end <= token;
    end
  end

  always_ff @(posedge clk) begin
    stage1_swap <= take;
    stage1_slot <= issue_slot;
    stage1_bank <= bank;
    stage1_cluster_id <= take ? batch_cluster_id : cluster_id;
    stage1_batch <= take ? batch_number : batch;
  end

  // Register stage 2 with the ray state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
      ray_group_end <= 1'b0;
    end else begin
      ray_valid <= stage1_valid;
      ray_group_end <= stage1_group_end;
    end
  end

  always_ff @(posedge clk) begin
    ray_swap <= stage1_swap;
    ray_u <= read_data[15:0];
    ray_v <= read_data[31:16];
    ray_bound <= read_data[55:32];
    ray_slot <= stage1_slot;
    ray_bank <= stage1_bank;
    ray_cluster_id <= stage1_cluster_id;
    ray_batch <= stage1_batch;
  end

  assign busy = window || (offer && group_ready) || stage1_valid || stage1_group_end
                || ray_valid || ray_group_end || batch_start || (rays_release != 2'b00);

endmodule
