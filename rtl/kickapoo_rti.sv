// Kickapoo-RTI top level

module kickapoo_rti #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         clu_valid,
  output logic         clu_ready,
  input  logic [127:0] clu_data,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [63:0]  hit_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic         core_reset_n;
  logic         ring_reset_n;
  logic         intake_reset_n;
  logic         setup_reset_n;
  logic         feeder_reset_n;
  logic         hit_writer_reset_n;
  logic         ring_core_reset_n;

  // gated clocks
  logic         intake_clk;
  logic         setup_clk;
  logic         feeder_clk;
  logic         hit_writer_clk;
  logic         intake_enable;
  logic         setup_enable;
  logic         feeder_enable;
  logic         hit_writer_enable;

  // intake
  logic         cluster_write_bank;
  logic [7:0]   cluster_write_address;
  logic         vertex_write;
  logic [63:0]  vertex_write_data;
  logic         index_write;
  logic [31:0]  index_write_data;
  logic [1:0]   cluster_full;
  logic [15:0]  cluster_id [2];
  logic [8:0]   cluster_vertices [2];
  logic [8:0]   cluster_triangles [2];
  logic [1:0]   cluster_last;
  logic [1:0]   cluster_shadow;
  logic [1:0]   cluster_release;
  logic         ray_write;
  logic         ray_write_bank;
  logic [7:0]   ray_write_address;
  logic [63:0]  ray_write_data;
  logic [1:0]   rays_loaded;
  logic [7:0]   group_tag [2];
  logic [5:0]   group_count [2];
  logic [1:0]   rays_release;
  logic         discard_event;
  logic         intake_busy;

  // setup
  logic         setup_bank;
  logic         setup_vertex_read;
  logic [7:0]   setup_vertex_address;
  logic [63:0]  setup_vertex_data;
  logic         setup_index_read;
  logic [7:0]   setup_index_address;
  logic [31:0]  setup_index_data;
  logic [7:0]   bias_constant;
  logic [3:0]   bias_slope;
  logic [7:0]   load_valid;
  logic [200:0] load_data;
  logic         batch_valid;
  logic [15:0]  batch_cluster_id;
  logic [4:0]   batch_number;
  logic         batch_group_end;
  logic         batch_empty;
  logic         batch_start;
  logic         setup_busy;

  // cluster and ray-state banks
  logic [1:0]   vertex_read;
  logic [1:0]   vertex_bank_write;
  logic [7:0]   vertex_address [2];
  logic [63:0]  vertex_read_data [2];
  logic [1:0]   index_read;
  logic [1:0]   index_bank_write;
  logic [7:0]   index_address [2];
  logic [31:0]  index_read_data [2];
  logic [1:0]   ray_read;
  logic [1:0]   ray_bank_write;
  logic [7:0]   ray_address [2];
  logic [63:0]  ray_read_data [2];
  logic         cluster_read_bank;
  logic         ray_read_bank;

  // feeder
  logic [1:0]   group_start;
  logic [1:0]   drained;
  logic         feeder_read;
  logic         feeder_read_bank;
  logic [7:0]   feeder_read_address;
  logic [55:0]  feeder_read_data;
  logic         feed_valid;
  logic         feed_swap;
  logic [15:0]  feed_u;
  logic [15:0]  feed_v;
  logic [5:0]   feed_slot;
  logic         feed_bank;
  logic [15:0]  feed_cluster_id;
  logic [4:0]   feed_batch;
  logic [23:0]  feed_bound;
  logic         feed_group_end;
  logic         feeder_busy;

  // tiles
  (* keep *) logic [7:0] tile_reset_n;
  (* keep *) logic [7:0] tile_clock_enable;
  logic [3:0]   broadcast_valid;
  logic [3:0]   broadcast_swap;
  logic [15:0]  broadcast_u [4];
  logic [15:0]  broadcast_v [4];
  logic [7:0]   tile_load_valid;
  logic [200:0] tile_load_data;
  logic [7:0]   tile_candidate_valid;
  logic [7:0]   tile_candidate_hit;
  logic [23:0]  tile_candidate_depth [8];
  logic [3:0]   tile_scan_out [8];
  logic [7:0]   candidate_valid;
  logic [7:0]   candidate_hit;
  logic [23:0]  candidate_depth [8];

  // reduction, merge and hit writer
  logic         winner_hit;
  logic [23:0]  winner_depth;
  logic [2:0]   winner_tile;
  logic         best_read_bank;
  logic [5:0]   best_read_slot;
  logic         best_clear;
  logic         best_hit;
  logic [23:0]  best_depth;
  logic [15:0]  best_cluster_id;
  logic [7:0]   best_triangle;
  logic [1:0]   bank_done;
  logic         rays_in_tiles;
  logic         merge_busy;
  logic         group_event;
  logic         hit_writer_draining;
  logic         hit_writer_busy;

  // Synchronize the resets
  rti_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .rst_n       (core_reset_n)
  );

  rti_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // Distribute the core reset, one stage per unit
  (* keep *) always_ff @(posedge clk) begin
    intake_reset_n <= core_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    setup_reset_n <= core_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    feeder_reset_n <= core_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    hit_writer_reset_n <= core_reset_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    ring_core_reset_n <= core_reset_n;
  end

  // Gate the unit clocks. Each enable also covers the pulses that other
  // units send in, so that none of them is missed while the unit is idle.
  // The feeder clock runs while the hit writer drains, because the hit bits
  // that the hit writer clears sit in the merge.
  assign intake_enable = !intake_reset_n || intake_busy || clu_valid || ray_valid
                         || (cluster_release != 2'b00) || (rays_release != 2'b00) || discard_event;
  assign setup_enable = !setup_reset_n || setup_busy || (cluster_full != 2'b00)
                        || (cluster_release != 2'b00) || batch_start
                        || (load_valid != 8'd0) || (tile_load_valid != 8'd0);
  assign feeder_enable = !feeder_reset_n || feeder_busy || merge_busy
                         || hit_writer_draining || (drained != 2'b00);
  assign hit_writer_enable = !hit_writer_reset_n || hit_writer_busy
                             || (group_start != 2'b00) || (bank_done != 2'b00);

  rti_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_enable),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  rti_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  rti_clock_gate u_feeder_gate (
    .clk         (clk),
    .enable      (feeder_enable),
    .test_enable (scan_en),
    .gated_clk   (feeder_clk)
  );

  rti_clock_gate u_hit_writer_gate (
    .clk         (clk),
    .enable      (hit_writer_enable),
    .test_enable (scan_en),
    .gated_clk   (hit_writer_clk)
  );

  rti_intake #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_intake (
    .clk                   (intake_clk),
    .rst_n                 (intake_reset_n),
    .clu_valid             (clu_valid),
    .clu_ready             (clu_ready),
    .clu_data              (clu_data),
    .ray_valid             (ray_valid),
    .ray_ready             (ray_ready),
    .ray_data              (ray_data),
    .cluster_write_bank    (cluster_write_bank),
    .cluster_write_address (cluster_write_address),
    .vertex_write          (vertex_write),
    .vertex_write_data     (vertex_write_data),
    .index_write           (index_write),
    .index_write_data      (index_write_data),
    .cluster_full          (cluster_full),
    .cluster_id            (cluster_id),
    .cluster_vertices      (cluster_vertices),
    .cluster_triangles     (cluster_triangles),
    .cluster_last          (cluster_last),
    .cluster_shadow        (cluster_shadow),
    .cluster_release       (cluster_release),
    .ray_write             (ray_write),
    .ray_write_bank        (ray_write_bank),
    .ray_write_address     (ray_write_address),
    .ray_write_data        (ray_write_data),
    .rays_loaded           (rays_loaded),
    .group_tag             (group_tag),
    .group_count           (group_count),
    .rays_release          (rays_release),
    .discard_event         (discard_event),
    .busy                  (intake_busy)
  );

  // Hand each cluster bank pair to intake while it fills and to setup while
  // it is full
  for (genvar bank = 0; bank < 2; bank++) begin : g_cluster_bank
    assign vertex_read[bank] = setup_vertex_read && (setup_bank == 1'(bank)) && cluster_full[bank];
    assign vertex_bank_write[bank] = vertex_write && (cluster_write_bank == 1'(bank))
                                     && !cluster_full[bank];
    assign vertex_address[bank] = cluster_full[bank] ? setup_vertex_address : cluster_write_address;
    assign index_read[bank] = setup_index_read && (setup_bank == 1'(bank)) && cluster_full[bank];
    assign index_bank_write[bank] = index_write && (cluster_write_bank == 1'(bank))
                                    && !cluster_full[bank];
    assign index_address[bank] = cluster_full[bank] ? setup_index_address : cluster_write_address;
  end

  rti_sram_256x64 u_vertex_bank_0 (
    .clk        (clk),
    .read       (vertex_read[0]),
    .write      (vertex_bank_write[0]),
    .address    (vertex_address[0]),
    .write_data (vertex_write_data),
    .read_data  (vertex_read_data[0])
  );

  rti_sram_256x64 u_vertex_bank_1 (
    .clk        (clk),
    .read       (vertex_read[1]),
    .write      (vertex_bank_write[1]),
    .address    (vertex_address[1]),
    .write_data (vertex_write_data),
    .read_data  (vertex_read_data[1])
  );

  rti_sram_256x32 u_index_bank_0 (
    .clk        (clk),
    .read       (index_read[0]),
    .write      (index_bank_write[0]),
    .address    (index_address[0]),
    .write_data (index_write_data),
    .read_data  (index_read_data[0])
  );

  rti_sram_256x32 u_index_bank_1 (
    .clk        (clk),
    .read       (index_read[1]),
    .write      (index_bank_write[1]),
    .address    (index_address[1]),
    .write_data (index_write_data),
    .read_data  (index_read_data[1])
  );

  // Return the read data of the bank read in the previous cycle
  always_ff @(posedge clk) begin
    cluster_read_bank <= setup_bank;
    ray_read_bank <= feeder_read_bank;
  end

  assign setup_vertex_data = vertex_read_data[cluster_read_bank];
  assign setup_index_data = index_read_data[cluster_read_bank];

  rti_setup #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_setup (
    .clk                  (setup_clk),
    .rst_n                (setup_reset_n),
    .cluster_full         (cluster_full),
    .cluster_id           (cluster_id),
    .cluster_vertices     (cluster_vertices),
    .cluster_triangles    (cluster_triangles),
    .cluster_last         (cluster_last),
    .cluster_shadow       (cluster_shadow),
    .cluster_release      (cluster_release),
    .setup_bank           (setup_bank),
    .setup_vertex_read    (setup_vertex_read),
    .setup_vertex_address (setup_vertex_address),
    .setup_vertex_data    (setup_vertex_data),
    .setup_index_read     (setup_index_read),
    .setup_index_address  (setup_index_address),
    .setup_index_data     (setup_index_data),
    .bias_constant        (bias_constant),
    .bias_slope           (bias_slope),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .batch_valid          (batch_valid),
    .batch_cluster_id     (batch_cluster_id),
    .batch_number         (batch_number),
    .batch_group_end      (batch_group_end),
    .batch_empty          (batch_empty),
    .batch_start          (batch_start),
    .busy                 (setup_busy)
  );

  // Repeat the load bus
  always_ff @(posedge setup_clk) begin
    if (!setup_reset_n) begin
      tile_load_valid <= '0;
    end else begin
      tile_load_valid <= load_valid;
    end
  end

  always_ff @(posedge setup_clk) begin
    tile_load_data <= load_data;
  end

  // Hand each ray-state bank to intake while it fills and to the feeder while
  // it is loaded
  for (genvar bank = 0; bank < 2; bank++) begin : g_ray_bank
    assign ray_read[bank] = feeder_read && (feeder_read_bank == 1'(bank)) && rays_loaded[bank];
    assign ray_bank_write[bank] = ray_write && (ray_write_bank == 1'(bank)) && !rays_loaded[bank];
    assign ray_address[bank] = rays_loaded[bank] ? feeder_read_address : ray_write_address;
  end

  rti_sram_256x64 u_ray_bank_0 (
    .clk        (clk),
    .read       (ray_read[0]),
    .write      (ray_bank_write[0]),
    .address    (ray_address[0]),
    .write_data (ray_write_data),
    .read_data  (ray_read_data[0])
  );

  rti_sram_256x64 u_ray_bank_1 (
    .clk        (clk),
    .read       (ray_read[1]),
    .write      (ray_bank_write[1]),
    .address    (ray_address[1]),
    .write_data (ray_write_data),
    .read_data  (ray_read_data[1])
  );

  assign feeder_read_data = ray_read_data[ray_read_bank][55:0];

  rti_feeder u_feeder (
    .clk              (feeder_clk),
    .rst_n            (feeder_reset_n),
    .rays_loaded      (rays_loaded),
    .group_count      (group_count),
    .rays_release     (rays_release),
    .group_start      (group_start),
    .batch_valid      (batch_valid),
    .batch_cluster_id (batch_cluster_id),
    .batch_number     (batch_number),
    .batch_group_end  (batch_group_end),
    .batch_empty      (batch_empty),
    .batch_start      (batch_start),
    .drained          (drained),
    .read             (feeder_read),
    .read_bank        (feeder_read_bank),
    .read_address     (feeder_read_address),
    .read_data        (feeder_read_data),
    .ray_valid        (feed_valid),
    .ray_swap         (feed_swap),
    .ray_u            (feed_u),
    .ray_v            (feed_v),
    .ray_slot         (feed_slot),
    .ray_bank         (feed_bank),
    .ray_cluster_id   (feed_cluster_id),
    .ray_batch        (feed_batch),
    .ray_bound        (feed_bound),
    .ray_group_end    (feed_group_end),
    .busy             (feeder_busy)
  );

  // Repeat the broadcast once per tile row. Row r drives tiles r and r + 4.
  for (genvar row = 0; row < 4; row++) begin : g_row
    (* keep *) always_ff @(posedge feeder_clk) begin
      if (!feeder_reset_n) begin
        broadcast_valid[row] <= 1'b0;
      end else begin
        broadcast_valid[row] <= feed_valid;
      end
    end

    (* keep *) always_ff @(posedge feeder_clk) begin
      broadcast_swap[row] <= feed_swap;
      broadcast_u[row] <= feed_u;
      broadcast_v[row] <= feed_v;
    end
  end

  // Keep each tile's reset and clock enable in flops beside it. The enable
  // follows rays_in_tiles by a cycle, so it runs the tile from the cycle a ray
  // reaches its ports until seven cycles later, when the candidate has left.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_control
    (* keep *) always_ff @(posedge clk) begin
      tile_reset_n[tile] <= core_reset_n;
      tile_clock_enable[tile] <= !core_reset_n || rays_in_tiles || load_valid[tile];
    end
  end

  rti_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .clk_en      (tile_clock_enable[0]),
    .bcast_valid (broadcast_valid[0]),
    .bcast_swap  (broadcast_swap[0]),
    .bcast_u     (broadcast_u[0]),
    .bcast_v     (broadcast_v[0]),
    .load_valid  (tile_load_valid[0]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[0]),
    .cand_hit    (tile_candidate_hit[0]),
    .cand_depth  (tile_candidate_depth[0]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out    (tile_scan_out[0])
  );

  rti_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .clk_en      (tile_clock_enable[1]),
    .bcast_valid (broadcast_valid[1]),
    .bcast_swap  (broadcast_swap[1]),
    .bcast_u     (broadcast_u[1]),
    .bcast_v     (broadcast_v[1]),
    .load_valid  (tile_load_valid[1]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[1]),
    .cand_hit    (tile_candidate_hit[1]),
    .cand_depth  (tile_candidate_depth[1]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out    (tile_scan_out[1])
  );

  rti_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .clk_en      (tile_clock_enable[2]),
    .bcast_valid (broadcast_valid[2]),
    .bcast_swap  (broadcast_swap[2]),
    .bcast_u     (broadcast_u[2]),
    .bcast_v     (broadcast_v[2]),
    .load_valid  (tile_load_valid[2]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[2]),
    .cand_hit    (tile_candidate_hit[2]),
    .cand_depth  (tile_candidate_depth[2]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out    (tile_scan_out[2])
  );

  rti_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .clk_en      (tile_clock_enable[3]),
    .bcast_valid (broadcast_valid[3]),
    .bcast_swap  (broadcast_swap[3]),
    .bcast_u     (broadcast_u[3]),
    .bcast_v     (broadcast_v[3]),
    .load_valid  (tile_load_valid[3]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[3]),
    .cand_hit    (tile_candidate_hit[3]),
    .cand_depth  (tile_candidate_depth[3]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out    (tile_scan_out[3])
  );

  rti_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_reset_n[4]),
    .clk_en      (tile_clock_enable[4]),
    .bcast_valid (broadcast_valid[0]),
    .bcast_swap  (broadcast_swap[0]),
    .bcast_u     (broadcast_u[0]),
    .bcast_v     (broadcast_v[0]),
    .load_valid  (tile_load_valid[4]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[4]),
    .cand_hit    (tile_candidate_hit[4]),
    .cand_depth  (tile_candidate_depth[4]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out    (tile_scan_out[4])
  );

  rti_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_reset_n[5]),
    .clk_en      (tile_clock_enable[5]),
    .bcast_valid (broadcast_valid[1]),
    .bcast_swap  (broadcast_swap[1]),
    .bcast_u     (broadcast_u[1]),
    .bcast_v     (broadcast_v[1]),
    .load_valid  (tile_load_valid[5]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[5]),
    .cand_hit    (tile_candidate_hit[5]),
    .cand_depth  (tile_candidate_depth[5]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out    (tile_scan_out[5])
  );

  rti_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_reset_n[6]),
    .clk_en      (tile_clock_enable[6]),
    .bcast_valid (broadcast_valid[2]),
    .bcast_swap  (broadcast_swap[2]),
    .bcast_u     (broadcast_u[2]),
    .bcast_v     (broadcast_v[2]),
    .load_valid  (tile_load_valid[6]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[6]),
    .cand_hit    (tile_candidate_hit[6]),
    .cand_depth  (tile_candidate_depth[6]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out    (tile_scan_out[6])
  );

  rti_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_reset_n[7]),
    .clk_en      (tile_clock_enable[7]),
    .bcast_valid (broadcast_valid[3]),
    .bcast_swap  (broadcast_swap[3]),
    .bcast_u     (broadcast_u[3]),
    .bcast_v     (broadcast_v[3]),
    .load_valid  (tile_load_valid[7]),
    .load_data   (tile_load_data),
    .cand_valid  (tile_candidate_valid[7]),
    .cand_hit    (tile_candidate_hit[7]),
    .cand_depth  (tile_candidate_depth[7]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out    (tile_scan_out[7])
  );

  // Repeat each tile's candidate
  for (genvar tile = 0; tile < 8; tile++) begin : g_candidate
    (* keep *) always_ff @(posedge feeder_clk) begin
      if (!feeder_reset_n) begin
        candidate_valid[tile] <= 1'b0;
        candidate_hit[tile] <= 1'b0;
      end else begin
        candidate_valid[tile] <= tile_candidate_valid[tile];
        candidate_hit[tile] <= tile_candidate_hit[tile];
      end
    end

    (* keep *) always_ff @(posedge feeder_clk) begin
      candidate_depth[tile] <= tile_candidate_depth[tile];
    end
  end

  rti_reduce u_reduce (
    .clk             (feeder_clk),
    .rst_n           (feeder_reset_n),
    .candidate_valid (candidate_valid),
    .candidate_hit   (candidate_hit),
    .candidate_depth (candidate_depth),
    .winner_hit      (winner_hit),
    .winner_depth    (winner_depth),
    .winner_tile     (winner_tile)
  );

  rti_merge #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_merge (
    .clk             (feeder_clk),
    .rst_n           (feeder_reset_n),
    .ray_valid       (feed_valid),
    .ray_slot        (feed_slot),
    .ray_bank        (feed_bank),
    .ray_cluster_id  (feed_cluster_id),
    .ray_batch       (feed_batch),
    .ray_bound       (feed_bound),
    .ray_group_end   (feed_group_end),
    .winner_hit      (winner_hit),
    .winner_depth    (winner_depth),
    .winner_tile     (winner_tile),
    .read_bank       (best_read_bank),
    .read_slot       (best_read_slot),
    .clear           (best_clear),
    .read_hit        (best_hit),
    .read_depth      (best_depth),
    .read_cluster_id (best_cluster_id),
    .read_triangle   (best_triangle),
    .bank_done       (bank_done),
    .rays_in_tiles   (rays_in_tiles),
    .busy            (merge_busy)
  );

  rti_hit_writer u_hit_writer (
    .clk             (hit_writer_clk),
    .rst_n           (hit_writer_reset_n),
    .group_start     (group_start),
    .group_tag       (group_tag),
    .group_count     (group_count),
    .bank_done       (bank_done),
    .read_bank       (best_read_bank),
    .read_slot       (best_read_slot),
    .clear           (best_clear),
    .read_hit        (best_hit),
    .read_depth      (best_depth),
    .read_cluster_id (best_cluster_id),
    .read_triangle   (best_triangle),
    .drained         (drained),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .group_event     (group_event),
    .draining        (hit_writer_draining),
    .busy            (hit_writer_busy)
  );

  rti_register_ring #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_ring (
    .clk            (clk),
    .rst_n          (ring_core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bias_constant  (bias_constant),
    .bias_slope     (bias_slope),
    .discard_event  (discard_event),
    .group_event    (group_event)
  );

  // Chain each tile's four scan chains between its scan ports. The ring
  // chain is stitched after synthesis, so it passes straight through here.
  for (genvar tile = 0; tile < 8; tile++) begin : g_scan
    assign scan_out[tile] = tile_scan_out[tile][3];
  end

  assign scan_out[8] = scan_in[8];

endmodule
