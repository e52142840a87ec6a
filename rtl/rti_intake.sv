// Cluster and ray intake

module rti_intake #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clu_valid,
  output logic         clu_ready,
  input  logic [127:0] clu_data,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,
  output logic         cluster_write_bank,
  output logic [7:0]   cluster_write_address,
  output logic         vertex_write,
  output logic [63:0]  vertex_write_data,
  output logic         index_write,
  output logic [31:0]  index_write_data,
  output logic [1:0]   cluster_full,
  output logic [15:0]  cluster_id [2],
  output logic [8:0]   cluster_vertices [2],
  output logic [8:0]   cluster_triangles [2],
  output logic [1:0]   cluster_last,
  output logic [1:0]   cluster_shadow,
  input  logic [1:0]   cluster_release,
  output logic         ray_write,
  output logic         ray_write_bank,
  output logic [7:0]   ray_write_address,
  output logic [63:0]  ray_write_data,
  output logic [1:0]   rays_loaded,
  output logic [7:0]   group_tag [2],
  output logic [5:0]   group_count [2],
  input  logic [1:0]   rays_release,
  output logic         discard_event,
  output logic         busy
);

  logic             queue_empty;
  logic             queue_full;
  logic             queue_single;
  logic             frame_push;
  logic             frame_pop;
  logic [7:0]       push_tag;
  logic [2:0][15:0] push_origin;
  logic [1:0]       push_axis;
  logic             push_negate;
  logic             push_shadow;
  logic [7:0]       head_tag;
  logic [2:0][15:0] head_origin;
  logic [1:0]       head_axis;
  logic             head_negate;
  logic             head_shadow;
  logic             cluster_busy;
  logic             ray_busy;

  rti_ray_intake #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_ray_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .ray_valid         (ray_valid),
    .ray_ready         (ray_ready),
    .ray_data          (ray_data),
    .queue_full        (queue_full),
    .frame_push        (frame_push),
    .frame_tag         (push_tag),
    .frame_origin      (push_origin),
    .frame_axis        (push_axis),
    .frame_negate      (push_negate),
    .frame_shadow      (push_shadow),
    .ray_write         (ray_write),
    .ray_write_bank    (ray_write_bank),
    .ray_write_address (ray_write_address),
    .ray_write_data    (ray_write_data),
    .rays_loaded       (rays_loaded),
    .group_tag         (group_tag),
    .group_count       (group_count),
    .rays_release      (rays_release),
    .busy              (ray_busy)
  );

  rti_frame_queue u_frame_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (frame_push),
    .push_tag    (push_tag),
    .push_origin (push_origin),
    .push_axis   (push_axis),
    .push_negate (push_negate),
    .push_shadow (push_shadow),
    .pop         (frame_pop),
    .empty       (queue_empty),
    .full        (queue_full),
    .single      (queue_single),
    .head_tag    (head_tag),
    .head_origin (head_origin),
    .head_axis   (head_axis),
    .head_negate (head_negate),
    .head_shadow (head_shadow)
  );

  rti_cluster_intake u_cluster_intake (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .clu_valid             (clu_valid),
    .clu_ready             (clu_ready),
    .clu_data              (clu_data),
    .queue_empty           (queue_empty),
    .queue_single          (queue_single),
    .head_tag              (head_tag),
    .head_origin           (head_origin),
    .head_axis             (head_axis),
    .head_negate           (head_negate),
    .head_shadow           (head_shadow),
    .frame_pop             (frame_pop),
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
    .discard_event         (discard_event),
    .busy                  (cluster_busy)
  );

  assign busy = cluster_busy | ray_busy;

endmodule
