// Cluster intake and projection

module rti_cluster_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clu_valid,
  output logic             clu_ready,
  // Ignore the reserved beat bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     clu_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             queue_empty,
  input  logic             queue_single,
  input  logic [7:0]       head_tag,
  input  logic [2:0][15:0] head_origin,
  input  logic [1:0]       head_axis,
  input  logic             head_negate,
  input  logic             head_shadow,
  output logic             frame_pop,
  output logic             cluster_write_bank,
  output logic [7:0]       cluster_write_address,
  output logic             vertex_write,
  output logic [63:0]      vertex_write_data,
  output logic             index_write,
  output logic [31:0]      index_write_data,
  output logic [1:0]       cluster_full,
  output logic [15:0]      cluster_id [2],
  output logic [8:0]       cluster_vertices [2],
  output logic [8:0]       cluster_triangles [2],
  output logic [1:0]       cluster_last,
  output logic [1:0]       cluster_shadow,
  input  logic [1:0]       cluster_release,
  output logic             discard_event,
  output logic             busy
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    RECEIVE_BODY,
    HOLD_HEADER
  } state_t;

  state_t             state;
  logic               bank;
  logic [8:0]         beat;
  logic [8:0]         body_length;
  logic [7:0]         held_tag;
  logic               held_last;
  logic [15:0]        held_id;
  logic [8:0]         held_vertices;
  logic [8:0]         held_triangles;
  logic [15:0]        origin_first;
  logic [15:0]        origin_second;
  logic [15:0]        origin_depth;
  logic [1:0]         frame_axis;
  logic               frame_negate;
  logic               staged_vertex;
  logic               staged_index;
  logic               staged_close;
  logic               staged_bank;
  logic [7:0]         staged_address;
  logic [15:0]        staged_first;
  logic [15:0]        staged_second;
  logic [15:0]        staged_depth;
  logic [24:0]        staged_index_entry;
  logic               write_close;
  logic [50:0]        vertex_entry;
  logic [24:0]        index_entry;
  logic               can_start;
  logic               sample;
  logic               cut_waits;
  logic               accept;
  logic               interrupt;
  logic               body;
  logic               header;
  logic               take;
  logic               match;
  logic [8:0]         held_length;
  logic               body_last;
  logic [15:0]        point_x;
  logic [15:0]        point_y;
  logic [15:0]        point_z;
  logic [15:0]        point_first;
  logic [15:0]        point_second;
  logic [15:0]        point_depth;
  logic [15:0]        depth_minuend;
  logic [15:0]        depth_subtrahend;
  logic [16:0]        projected_a;
  logic [16:0]        projected_b;
  logic [16:0]        projected_c;

  // Take a header only with a waiting group and a free bank pair
  assign can_start = ~queue_empty & ~cluster_full[bank];

  // Every header is registered and checked in the next cycle, to keep the
  // tag compare off the input path. Body beats always flow. A header that
  // cuts a body short is taken only while a group waits for it: when the
  // body is the last cluster of the only group in the queue, the header
  // stays at the port until the next group is accepted, so clu_ready then
  // depends on bit 127 of the beat. A header taken there waits in
  // HOLD_HEADER until its group and bank pair are ready.
  assign sample = rst_n & ((state == RECEIVE_BODY) | ((state == WAIT_HEADER) & can_start));
  assign cut_waits = (state == RECEIVE_BODY) & cluster_last[bank] & queue_single;
  assign clu_ready = sample & ~(cut_waits & clu_data[127]);

  assign accept = clu_valid & clu_ready;
  assign header = accept & clu_data[127];
  assign interrupt = header & (state == RECEIVE_BODY);
  assign body = accept & ~clu_data[127] & (state == RECEIVE_BODY);

  // Check the held header against the oldest group
  assign take = (state == HOLD_HEADER) & can_start;
  assign match = (held_tag == head_tag);
  assign held_length = (held_vertices > held_triangles) ? held_vertices : held_triangles;
  assign body_last = (beat + 9'd1 == body_length);

  // Sequence the cluster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      bank <= 1'b0;
    end else if (header) begin
      state <= HOLD_HEADER;
      bank <= bank ^ interrupt;
    end else if (take) begin
      if (match && held_length != 9'd0) begin
        state <= RECEIVE_BODY;
      end else begin
        state <= WAIT_HEADER;
        bank <= bank ^ match;
      end
    end else if (body && body_last) begin
      state <= WAIT_HEADER;
      bank <= ~bank;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat <= '0;
      body_length <= held_length;
    end else if (body) begin
      beat <= beat + 9'd1;
    end
  end

  // Sample every beat that can be taken, so that clu_valid and bit 127 only
  // drive the control flops. A header left at the port is sampled again
  // until it is taken. The held header is safe because clu_ready is low in
  // HOLD_HEADER.
  always_ff @(posedge clk) begin
    if (sample) begin
      held_tag <= clu_data[125:118];
      held_last <= clu_data[126];
      held_id <= clu_data[117:102];
      held_vertices <= clu_data[101:93];
      held_triangles <= clu_data[92:84];
    end
  end

  // Pop the group once its last cluster is complete
  assign frame_pop = (take & match & held_last & (held_length == 9'd0))
                   | ((interrupt | (body & body_last)) & cluster_last[bank]);

  // Pulse on a tag mismatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
    end else begin
      discard_event <= take & ~match;
    end
  end

  // Latch the header fields and the group frame
  always_ff @(posedge clk) begin
    if (take && match) begin
      cluster_id[bank] <= held_id;
      cluster_vertices[bank] <= held_vertices;
      cluster_triangles[bank] <= held_triangles;
      cluster_last[bank] <= held_last;
      cluster_shadow[bank] <= head_shadow;
      frame_axis <= head_axis;
      frame_negate <= head_negate;
      case (head_axis)
        2'd0: {origin_first, origin_second, origin_depth} <= {head_origin[1], head_origin[2], head_origin[0]};
        2'd1: {origin_first, origin_second, origin_depth} <= {head_origin[2], head_origin[0], head_origin[1]};
        default: {origin_first, origin_second, origin_depth} <= {head_origin[0], head_origin[1], head_origin[2]};
      endcase
    end
  end

  // Permute the vertex into the group frame
  assign point_x = clu_data[125:110];
  assign point_y = clu_data[109:94];
  assign point_z = clu_data[93:78];

  always_comb begin
    case (frame_axis)
      2'd0: {point_first, point_second, point_depth} = {point_y, point_z, point_x};
      2'd1: {point_first, point_second, point_depth} = {point_z, point_x, point_y};
      default: {point_first, point_second, point_depth} = {point_x, point_y, point_z};
    endcase
  end

  // Stage the beat, so that the subtraction starts from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_vertex <= 1'b0;
      staged_index <= 1'b0;
      staged_close <= 1'b0;
    end else begin
      staged_vertex <= body & (beat < cluster_vertices[bank]);
      staged_index <= body & (beat < cluster_triangles[bank]);
      staged_close <= (body & body_last) | interrupt | (take & match & (held_length == 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    staged_bank <= bank;
    if (state == RECEIVE_BODY) begin
      staged_address <= beat[7:0];
      staged_first <= point_first;
      staged_second <= point_second;
      staged_depth <= point_depth;
      staged_index_entry <= {clu_data[52], clu_data[60:53], clu_data[68:61], clu_data[76:69]};
    end
  end

  // Subtract the origin, reversing the depth difference when negated
  assign depth_minuend = frame_negate ? origin_depth : staged_depth;
  assign depth_subtrahend = frame_negate ? staged_depth : origin_depth;

  assign projected_a = {staged_first[15], staged_first} - {origin_first[15], origin_first};
  assign projected_b = {staged_second[15], staged_second} - {origin_second[15], origin_second};
  assign projected_c = {depth_minuend[15], depth_minuend} - {depth_subtrahend[15], depth_subtrahend};

  // Register the bank pair writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_write <= 1'b0;
      index_write <= 1'b0;
      write_close <= 1'b0;
    end else begin
      vertex_write <= staged_vertex;
      index_write <= staged_index;
      write_close <= staged_close;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_vertex || staged_index || staged_close) begin
      cluster_write_bank <= staged_bank;
    end
    if (staged_vertex || staged_index) begin
      cluster_write_address <= staged_address;
      vertex_entry <= {projected_c, projected_b, projected_a};
      index_entry <= staged_index_entry;
    end
  end

  assign vertex_write_data = {13'b0, vertex_entry};
  assign index_write_data = {7'b0, index_entry};

  // Mark the bank pair full after its last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_full <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (write_close && cluster_write_bank == 1'(index)) begin
          cluster_full[index] <= 1'b1;
        end else if (cluster_release[index]) begin
          cluster_full[index] <= 1'b0;
        end
      end
    end
  end

  assign busy = (state != WAIT_HEADER) | staged_vertex | staged_index | staged_close
              | vertex_write | index_write | write_close | discard_event;

endmodule
