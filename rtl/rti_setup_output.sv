// Setup output buffer, load register and batches

module rti_setup_output #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // lane results
  input  logic [LANES-1:0] result_valid,
  input  logic [200:0]     result [LANES],
  input  logic [LANES-1:0] due_next,
  output logic             run,

  // cluster descriptors
  input  logic             descriptor_push,
  output logic             descriptor_ready,
  input  logic [15:0]      descriptor_id,
  input  logic [8:0]       descriptor_triangles,
  input  logic             descriptor_last,

  // load bus
  output logic [7:0]       load_valid,
  output logic [200:0]     load_data,

  // batches
  output logic             batch_valid,
  output logic [15:0]      batch_cluster_id,
  output logic [4:0]       batch_number,
  output logic             batch_group_end,
  output logic             batch_empty,
  input  logic             batch_start,

  output logic             busy
);

  localparam int BUFFER_DEPTH = 4;
  localparam int DESCRIPTOR_DEPTH = 4;

  typedef struct packed {
    logic [15:0] id;
    logic [8:0]  triangles;
    logic        last;
  } descriptor_t;

  // Collect lane results in turn

  logic [200:0] held [LANES];
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0] collect;
  logic [LANES-1:0] held_valid_next;
  logic [LANES-1:0] collect_next;
  logic turn;
  logic turn_next;

  logic [200:0] buffer [BUFFER_DEPTH];
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;
  logic buffer_pop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      collect[lane] = held_valid[lane] && turn == 1'(lane) && buffer_count < 3'(BUFFER_DEPTH);
      held_valid_next[lane] = (held_valid[lane] && !collect[lane]) || result_valid[lane];
    end
  end

  assign turn_next = LANES > 1 ? turn ^ (collect != '0) : 1'b0;
  assign buffer_count_next = buffer_count + 3'(collect != '0) - 3'(buffer_pop);

  // Freeze the lanes one cycle ahead when a result would find its slot
  // taken. The run register drives every lane register enable.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      collect_next[lane] = held_valid_next[lane] && turn_next == 1'(lane)
                        && buffer_count_next < 3'(BUFFER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      turn <= 1'b0;
      run <= 1'b1;
    end else begin
      held_valid <= held_valid_next;
      turn <= turn_next;
      run <= (due_next & held_valid_next & ~collect_next) == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane]) held[lane] <= result[lane];
    end
  end

  // Buffer four triangles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      if (collect != '0) buffer_write <= buffer_write + 2'd1;
      if (buffer_pop) buffer_read <= buffer_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (collect != '0) buffer[buffer_write] <= held[turn];
  end

  // Queue the cluster descriptors

  descriptor_t descriptors [DESCRIPTOR_DEPTH];
  logic [1:0] descriptor_read;
  logic [1:0] descriptor_write;
  logic [2:0] descriptor_count;
  logic descriptor_pop;
  descriptor_t current;

  assign descriptor_ready = descriptor_count < 3'(DESCRIPTOR_DEPTH);
  assign current = descriptors[descriptor_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_read <= '0;
      descriptor_write <= '0;
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 3'(descriptor_push) - 3'(descriptor_pop);
      if (descriptor_push) descriptor_write <= descriptor_write + 2'd1;
      if (descriptor_pop) descriptor_read <= descriptor_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptors[descriptor_write] <= {descriptor_id, descriptor_triangles, descriptor_last};
    end
  end

  // Load tile t of batch b with triangle 8b + t or an invalid filler

  logic sealed;
  logic [2:0] tile;
  logic [4:0] number;
  logic open;
  logic [8:0] triangle;
  logic real_triangle;
  logic final_batch;
  logic load;
  logic seal_empty;

  // Hold loads from the eighth one until the cycle after batch_start
  assign open = (!sealed || batch_start) && descriptor_count != '0;
  assign triangle = {1'b0, number, tile};
  assign real_triangle = triangle < current.triangles;
  assign final_batch = {1'b0, number, 3'b111} + 9'd1 >= current.triangles;
  assign seal_empty = open && current.triangles == '0;
  assign load = open && current.triangles != '0 && (!real_triangle || buffer_count != '0);
  assign buffer_pop = load && real_triangle;
  assign descriptor_pop = seal_empty || (load && tile == 3'd7 && final_batch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sealed <= 1'b0;
      batch_valid <= 1'b0;
      tile <= '0;
      number <= '0;
      load_valid <= '0;
    end else begin
      load_valid <= load ? 8'b1 << tile : '0;
      batch_valid <= sealed && !batch_start;
      if (seal_empty || (load && tile == 3'd7)) begin
        sealed <= 1'b1;
      end else if (batch_start) begin
        sealed <= 1'b0;
      end
      if (load) begin
        tile <= tile + 3'd1;
        if (tile == 3'd7) number <= final_batch ? '0 : number + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_data <= real_triangle ? buffer[buffer_read] : '0;
    end
    if (seal_empty || (load && tile == 3'd7)) begin
      batch_cluster_id <= current.id;
      batch_number <= seal_empty ? '0 : number;
      batch_group_end <= current.last && (seal_empty || final_batch);
      batch_empty <= seal_empty;
    end
  end

  assign busy = held_valid != '0 || buffer_count != '0 || descriptor_count != '0 || sealed
             || batch_valid || load_valid != '0;

endmodule
