// Triangle setup

module rti_setup #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // complete clusters, from intake
  input  logic [1:0]   cluster_full,
  input  logic [15:0]  cluster_id [2],
  input  logic [8:0]   cluster_vertices [2],
  input  logic [8:0]   cluster_triangles [2],
  input  logic [1:0]   cluster_last,
  input  logic [1:0]   cluster_shadow,
  output logic [1:0]   cluster_release,

  // reads of the bank pair that setup owns
  output logic         setup_bank,
  output logic         setup_vertex_read,
  output logic [7:0]   setup_vertex_address,
  input  logic [63:0]  setup_vertex_data,
  output logic         setup_index_read,
  output logic [7:0]   setup_index_address,
  input  logic [31:0]  setup_index_data,
  input  logic [7:0]   bias_constant,
  input  logic [3:0]   bias_slope,

  // load bus
  output logic [7:0]   load_valid,
  output logic [200:0] load_data,

  // batches, to the feeder
  output logic         batch_valid,
  output logic [15:0]  batch_cluster_id,
  output logic [4:0]   batch_number,
  output logic         batch_group_end,
  output logic         batch_empty,
  input  logic         batch_start,

  output logic         busy
);

  // A lane sets up one triangle every four cycles. Below 32 rays a batch
  // is too short for eight of them, and a second lane alternates with it.
  localparam int LANES = RAYS_PER_GROUP < 32 ? 2 : 1;

  logic descriptor_push;
  logic descriptor_ready;
  logic [15:0] descriptor_id;
  logic [8:0] descriptor_triangles;
  logic descriptor_last;

  logic offer_valid;
  logic offer_take;
  logic [50:0] offer_vertex [3];
  logic offer_in_range;
  logic offer_shared;
  logic offer_shadow;
  logic [7:0] offer_bias_constant;
  logic [3:0] offer_bias_slope;
  logic fetch_busy;

  rti_setup_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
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
    .descriptor_push      (descriptor_push),
    .descriptor_ready     (descriptor_ready),
    .descriptor_id        (descriptor_id),
    .descriptor_triangles (descriptor_triangles),
    .descriptor_last      (descriptor_last),
    .offer_valid          (offer_valid),
    .offer_take           (offer_take),
    .offer_vertex         (offer_vertex),
    .offer_in_range       (offer_in_range),
    .offer_shared         (offer_shared),
    .offer_shadow         (offer_shadow),
    .offer_bias_constant  (offer_bias_constant),
    .offer_bias_slope     (offer_bias_slope),
    .busy                 (fetch_busy)
  );

  // Lanes take triangles strictly in turn. Results then leave in order and
  // the previous triangle's e0 is always held by the other lane.
  logic run;
  logic turn;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] result_valid;
  logic [200:0] result [LANES];
  logic [LANES-1:0] due_next;
  logic [LANES-1:0] lane_active;
  logic [104:0] edge_hold [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_take[lane] = offer_valid && lane_ready[lane] && turn == 1'(lane);

    rti_setup_lane #(
      .LANES       (LANES),
      .START_PHASE (2'(2 * lane))
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .run           (run),
      .ready         (lane_ready[lane]),
      .take          (lane_take[lane]),
      .vertex        (offer_vertex),
      .in_range      (offer_in_range),
      .shared        (offer_shared),
      .shadow        (offer_shadow),
      .bias_constant (offer_bias_constant),
      .bias_slope    (offer_bias_slope),
      .previous_edge (edge_hold[LANES-1-lane]),
      .edge_hold     (edge_hold[lane]),
      .result_valid  (result_valid[lane]),
      .result        (result[lane]),
      .due_next      (due_next[lane]),
      .active        (lane_active[lane])
    );
  end

  assign offer_take = lane_take != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (LANES > 1 && offer_take) begin
      turn <= ~turn;
    end
  end

  logic output_busy;

  rti_setup_output #(
    .LANES (LANES)
  ) u_output (
    .clk                  (clk),
    .rst_n                (rst_n),
    .result_valid         (result_valid),
    .result               (result),
    .due_next             (due_next),
    .run                  (run),
    .descriptor_push      (descriptor_push),
    .descriptor_ready     (descriptor_ready),
    .descriptor_id        (descriptor_id),
    .descriptor_triangles (descriptor_triangles),
    .descriptor_last      (descriptor_last),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .batch_valid          (batch_valid),
    .batch_cluster_id     (batch_cluster_id),
    .batch_number         (batch_number),
    .batch_group_end      (batch_group_end),
    .batch_empty          (batch_empty),
    .batch_start          (batch_start),
    .busy                 (output_busy)
  );

  assign busy = fetch_busy || lane_active != '0 || output_busy;

endmodule
