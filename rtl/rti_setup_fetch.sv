// Triangle fetch and projected-vertex cache

module rti_setup_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // cluster banks
  input  logic [1:0]   cluster_full,
  input  logic [15:0]  cluster_id [2],
  input  logic [8:0]   cluster_vertices [2],
  input  logic [8:0]   cluster_triangles [2],
  input  logic [1:0]   cluster_last,
  input  logic [1:0]   cluster_shadow,
  output logic [1:0]   cluster_release,
  output logic         setup_bank,
  output logic         setup_vertex_read,
  output logic [7:0]   setup_vertex_address,
  input  logic [63:0]  setup_vertex_data,
  output logic         setup_index_read,
  output logic [7:0]   setup_index_address,
  input  logic [31:0]  setup_index_data,
  input  logic [7:0]   bias_constant,
  input  logic [3:0]   bias_slope,

  // cluster descriptors, to the output stage
  output logic         descriptor_push,
  input  logic         descriptor_ready,
  output logic [15:0]  descriptor_id,
  output logic [8:0]   descriptor_triangles,
  output logic         descriptor_last,

  // assembled triangles, to the lanes
  output logic         offer_valid,
  input  logic         offer_take,
  output logic [50:0]  offer_vertex [3],
  output logic         offer_in_range,
  output logic         offer_shared,
  output logic         offer_shadow,
  output logic [7:0]   offer_bias_constant,
  output logic [3:0]   offer_bias_slope,

  output logic         busy
);

  localparam int INDEX_DEPTH = 3;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [7:0] corner_2;
    logic [7:0] corner_1;
    logic [7:0] corner_0;
    logic       shared;
    logic       first;
    logic       last;
  } index_entry_t;

  typedef struct packed {
    logic [2:0] way_2;
    logic [2:0] way_1;
    logic [2:0] way_0;
    logic [2:0] outside;
    logic       shared;
    logic       shadow;
    logic [7:0] bias_constant;
    logic [3:0] bias_slope;
  } queue_entry_t;

  // Sequence the clusters

  logic bank;
  logic reading;
  logic [8:0] vertices;
  logic [8:0] triangles;
  logic shadow;
  logic [7:0] cluster_bias_constant;
  logic [3:0] cluster_bias_slope;
  logic [8:0] next_triangle;
  logic resolved_all;
  logic done;
  logic start_bank;
  logic start;
  logic start_empty;
  logic [1:0] release_next;

  logic index_read;
  logic index_arriving;
  logic index_first;
  logic index_last;
  logic index_arriving_first;
  logic index_arriving_last;
  logic vertex_read;
  logic [2:0] vertex_way;
  logic vertex_arriving;
  logic [2:0] arriving_way;

  // A cluster is done when its last triangle has resolved and its last
  // vertex read is out. The bank stays selected while that data arrives.
  assign done = reading && resolved_all && !vertex_read;
  assign start_bank = reading ? ~bank : bank;
  // Skip a bank whose release is still in flight, because it reads as full
  assign start = (!reading || done) && cluster_full[start_bank] && !cluster_release[start_bank]
              && descriptor_ready;
  assign start_empty = start && cluster_triangles[start_bank] == '0;

  always_comb begin
    release_next = '0;
    if (done) release_next[bank] = 1'b1;
    if (start_empty) release_next[start_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      reading <= 1'b0;
      cluster_release <= '0;
    end else begin
      cluster_release <= release_next;
      if (start) begin
        bank <= start_empty ? ~start_bank : start_bank;
        reading <= !start_empty;
      end else if (done) begin
        bank <= ~bank;
        reading <= 1'b0;
      end
    end
  end

  // Sample the header and the bias at the start
  always_ff @(posedge clk) begin
    if (start) begin
      vertices <= cluster_vertices[start_bank];
      triangles <= cluster_triangles[start_bank];
      shadow <= cluster_shadow[start_bank];
      cluster_bias_constant <= bias_constant;
      cluster_bias_slope <= bias_slope;
    end
  end

  assign descriptor_push = start && (cluster_triangles[start_bank] != '0 || cluster_last[start_bank]);
  assign descriptor_id = cluster_id[start_bank];
  assign descriptor_triangles = cluster_triangles[start_bank];
  assign descriptor_last = cluster_last[start_bank];
  assign setup_bank = bank;

  // Read index entries ahead of the lookup

  index_entry_t index_queue [INDEX_DEPTH];
  logic [1:0] index_count;
  logic index_issue;
  logic index_pop;
  logic [8:0] issue_triangle;

  assign issue_triangle = start ? 9'd0 : next_triangle;
  assign index_issue = start ? !start_empty
                             : reading && next_triangle != triangles
                               && 3'(index_count) + 3'(index_read) + 3'(index_arriving) < 3'(INDEX_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_read <= 1'b0;
      index_arriving <= 1'b0;
    end else begin
      index_read <= index_issue;
      index_arriving <= index_read;
    end
  end

  always_ff @(posedge clk) begin
    if (index_issue) begin
      setup_index_address <= issue_triangle[7:0];
      next_triangle <= issue_triangle + 9'd1;
      index_first <= issue_triangle == '0;
      index_last <= issue_triangle + 9'd1 == (start ? cluster_triangles[start_bank] : triangles);
    end
    index_arriving_first <= index_first;
    index_arriving_last <= index_last;
  end

  assign setup_index_read = index_read;

  index_entry_t arriving_entry;

  always_comb begin
    arriving_entry.corner_2 = setup_index_data[23:16];
    arriving_entry.corner_1 = setup_index_data[15:8];
    arriving_entry.corner_0 = setup_index_data[7:0];
    arriving_entry.shared = setup_index_data[24];
    arriving_entry.first = index_arriving_first;
    arriving_entry.last = index_arriving_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_count <= '0;
    end else begin
      index_count <= index_count + 2'(index_arriving) - 2'(index_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (index_pop) begin
      for (int slot = 0; slot < INDEX_DEPTH - 1; slot++) begin
        index_queue[slot] <= index_queue[slot+1];
      end
    end
    if (index_arriving) begin
      index_queue[2'(index_count) - 2'(index_pop)] <= arriving_entry;
    end
  end

  // Look up the vertex cache

  logic [7:0] tag [8];
  logic [7:0] tag_valid;
  logic [50:0] cache [8];
  logic [2:0] replace;

  queue_entry_t queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [7:0] pinned;
  logic queue_push;
  logic queue_pop;

  index_entry_t head;
  logic [7:0] corner [3];
  logic [2:0] bounded;
  logic [7:0] hit [3];
  logic [2:0] way [3];
  logic [2:0] miss;
  logic [7:0] missing;
  logic single;
  logic [7:0] free;
  logic [7:0] rotated;
  logic [2:0] offset;
  logic any_free;
  logic [2:0] chosen;
  logic lookup;
  logic allocate;

  assign head = index_queue[0];
  assign corner[0] = head.corner_0;
  assign corner[1] = head.corner_1;
  assign corner[2] = head.corner_2;

  always_comb begin
    for (int item = 0; item < 3; item++) begin
      bounded[item] = {1'b0, corner[item]} < vertices;
      way[item] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        hit[item][slot] = tag_valid[slot] && tag[slot] == corner[item];
        if (hit[item][slot]) way[item] = 3'(slot);
      end
      miss[item] = bounded[item] && hit[item] == '0;
    end
  end

  // Read the first missing vertex
  assign missing = miss[0] ? corner[0] : miss[1] ? corner[1] : corner[2];
  assign single = (!miss[1] || corner[1] == missing) && (!miss[2] || corner[2] == missing);

  // Pick a way that no waiting triangle uses
  assign free = ~(pinned | hit[0] | hit[1] | hit[2]);
  assign rotated = (free >> replace) | (free << (4'd8 - {1'b0, replace}));

  always_comb begin
    offset = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (rotated[slot]) offset = 3'(slot);
    end
  end

  assign any_free = free != '0;
  assign chosen = replace + offset;
  assign lookup = index_count != '0 && queue_count < 3'(QUEUE_DEPTH);
  assign allocate = lookup && miss != '0 && any_free;
  assign queue_push = lookup && (miss == '0 || (any_free && single));
  assign index_pop = queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      replace <= '0;
      resolved_all <= 1'b0;
      vertex_read <= 1'b0;
      vertex_arriving <= 1'b0;
    end else begin
      vertex_read <= allocate;
      vertex_arriving <= vertex_read;
      if (done) begin
        tag_valid <= '0;
        resolved_all <= 1'b0;
      end else begin
        if (allocate) begin
          tag_valid[chosen] <= 1'b1;
          replace <= chosen + 3'd1;
        end
        if (queue_push && head.last) begin
          resolved_all <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tag[chosen] <= missing;
      setup_vertex_address <= missing;
      vertex_way <= chosen;
    end
    arriving_way <= vertex_way;
    if (vertex_arriving) begin
      cache[arriving_way] <= setup_vertex_data[50:0];
    end
  end

  assign setup_vertex_read = vertex_read;

  // Queue resolved triangles as cache ways

  queue_entry_t entry;

  always_comb begin
    entry.way_0 = miss[0] ? chosen : way[0];
    entry.way_1 = miss[1] ? chosen : way[1];
    entry.way_2 = miss[2] ? chosen : way[2];
    entry.outside = ~bounded;
    entry.shared = head.shared && !head.first;
    entry.shadow = shadow;
    entry.bias_constant = cluster_bias_constant;
    entry.bias_slope = cluster_bias_slope;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
        queue[slot] <= queue[slot+1];
      end
    end
    if (queue_push) begin
      queue[2'(queue_count - 3'(queue_pop))] <= entry;
    end
  end

  always_comb begin
    pinned = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_entry_t waiting_entry;

      waiting_entry = queue[slot];
      if (3'(slot) < queue_count) begin
        if (!waiting_entry.outside[0]) pinned[waiting_entry.way_0] = 1'b1;
        if (!waiting_entry.outside[1]) pinned[waiting_entry.way_1] = 1'b1;
        if (!waiting_entry.outside[2]) pinned[waiting_entry.way_2] = 1'b1;
      end
    end
  end

  // Gather the head triangle

  queue_entry_t front;
  logic [2:0] front_way [3];
  logic [2:0] front_outside;
  logic waiting;

  assign front = queue[0];
  assign front_way[0] = front.way_0;
  assign front_way[1] = front.way_1;
  assign front_way[2] = front.way_2;
  assign front_outside = front.outside;

  always_comb begin
    waiting = 1'b0;
    for (int item = 0; item < 3; item++) begin
      if (vertex_read && !front_outside[item] && front_way[item] == vertex_way) waiting = 1'b1;
      if (front_outside[item]) begin
        offer_vertex[item] = '0;
      end else if (vertex_arriving && front_way[item] == arriving_way) begin
        offer_vertex[item] = setup_vertex_data[50:0];
      end else begin
        offer_vertex[item] = cache[front_way[item]];
      end
    end
  end

  assign offer_valid = queue_count != '0 && !waiting;
  assign offer_in_range = front_outside == '0;
  assign offer_shared = front.shared;
  assign offer_shadow = front.shadow;
  assign offer_bias_constant = front.bias_constant;
  assign offer_bias_slope = front.bias_slope;
  assign queue_pop = offer_take;

  assign busy = reading || cluster_full[bank] || cluster_release != '0 || index_read
             || index_arriving || index_count != '0 || vertex_read || vertex_arriving
             || queue_count != '0;

endmodule
