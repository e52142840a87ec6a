// Ray intake

module rti_ray_intake #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ray_valid,
  output logic             ray_ready,
  // Ignore the reserved beat bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     ray_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             queue_full,
  output logic             frame_push,
  output logic [7:0]       frame_tag,
  output logic [2:0][15:0] frame_origin,
  output logic [1:0]       frame_axis,
  output logic             frame_negate,
  output logic             frame_shadow,
  output logic             ray_write,
  output logic             ray_write_bank,
  output logic [7:0]       ray_write_address,
  output logic [63:0]      ray_write_data,
  output logic [1:0]       rays_loaded,
  output logic [7:0]       group_tag [2],
  output logic [5:0]       group_count [2],
  input  logic [1:0]       rays_release,
  output logic             busy
);

  localparam logic [5:0] MAX_COUNT = 6'(RAYS_PER_GROUP);

  logic        receiving;
  logic        bank;
  logic [5:0]  slot;
  logic [7:0]  tag;
  logic [5:0]  count;
  logic        upper_pending;
  logic        upper_last;
  logic [55:0] upper_entry;
  logic        write_last;
  logic [55:0] write_entry;
  logic        accept;
  logic        header;
  logic        rays;
  logic [5:0]  header_count;
  logic [5:0]  clamped_count;
  logic [6:0]  next_slot;
  logic        lower_last;
  logic        beat_last;
  logic        close;
  logic        close_bank;

  // Hold off while the upper ray waits, the queue is full or the bank is busy
  assign ray_ready = rst_n & ~upper_pending & ~queue_full & ~(receiving & rays_loaded[bank]);

  assign accept = ray_valid & ray_ready;
  assign header = accept & ray_data[127];
  assign rays = accept & ~ray_data[127] & receiving;

  // Push the group frame
  assign frame_push = header;
  assign frame_tag = ray_data[126:119];
  assign frame_origin = {ray_data[80:65], ray_data[96:81], ray_data[112:97]};
  assign frame_axis = ray_data[64:63];
  assign frame_negate = ray_data[62];
  assign frame_shadow = ray_data[61];

  // Clamp the ray count
  assign header_count = ray_data[118:113];

  always_comb begin
    if (header_count == 6'd0) begin
      clamped_count = 6'd1;
    end else if (header_count > MAX_COUNT) begin
      clamped_count = MAX_COUNT;
    end else begin
      clamped_count = header_count;
    end
  end

  // Find the last beat of the group
  assign next_slot = 7'(slot) + 7'd2;
  assign lower_last = (7'(slot) + 7'd1 >= 7'(count));
  assign beat_last = (next_slot >= 7'(count));

  // Sequence the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      bank <= 1'b0;
    end else if (header) begin
      receiving <= 1'b1;
      bank <= bank ^ receiving;
    end else if (rays && beat_last) begin
      receiving <= 1'b0;
      bank <= ~bank;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      tag <= ray_data[126:119];
      count <= clamped_count;
      slot <= '0;
    end else if (rays) begin
      slot <= next_slot[5:0];
    end
  end

  // Write the lower ray, then the upper one in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_write <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      ray_write <= rays | upper_pending;
      upper_pending <= rays & ~lower_last;
    end
  end

  // Sample the beat whenever one can be taken, so that ray_valid only
  // drives the few control flops
  always_ff @(posedge clk) begin
    if (upper_pending) begin
      ray_write_address <= ray_write_address + 8'd1;
      write_entry <= upper_entry;
      write_last <= upper_last;
    end else if (ray_ready) begin
      ray_write_bank <= bank;
      ray_write_address <= 8'(slot);
      write_entry <= ray_data[55:0];
      write_last <= lower_last;
      upper_entry <= ray_data[119:64];
      upper_last <= beat_last;
    end
  end

  assign ray_write_data = {8'b0, write_entry};

  // Close a group after its last write, or at once when a header cuts it short
  assign close = (ray_write & write_last) | (header & receiving);
  assign close_bank = (header & receiving) ? bank : ray_write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_loaded <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (close && close_bank == 1'(index)) begin
          rays_loaded[index] <= 1'b1;
        end else if (rays_release[index]) begin
          rays_loaded[index] <= 1'b0;
        end
      end
    end
  end

  // Copy the group fields while the group owns its bank, so that they are
  // in place when the bank is marked loaded
  always_ff @(posedge clk) begin
    if (receiving && !rays_loaded[bank]) begin
      group_tag[bank] <= tag;
      group_count[bank] <= count;
    end
  end

  assign busy = receiving | ray_write | upper_pending;

endmodule
