// Group frame queue

module rti_frame_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic [7:0]      push_tag,
  input  logic [2:0][15:0] push_origin,
  input  logic [1:0]      push_axis,
  input  logic            push_negate,
  input  logic            push_shadow,
  input  logic            pop,
  output logic            empty,
  output logic            full,
  output logic            single,
  output logic [7:0]      head_tag,
  output logic [2:0][15:0] head_origin,
  output logic [1:0]      head_axis,
  output logic            head_negate,
  output logic            head_shadow
);

  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [3:0][7:0]        tags;
  logic [3:0][2:0][15:0]  origins;
  logic [3:0][1:0]        axes;
  logic [3:0]             negates;
  logic [3:0]             shadows;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      case ({push, pop})
        2'b10: count <= count + 3'd1;
        2'b01: count <= count - 3'd1;
        default: count <= count;
      endcase
    end
  end

  assign empty = (count == 3'd0);
  assign full = (count == 3'd4);
  assign single = (count == 3'd1);

  // Keep the free entry loaded from the port, so that push only moves the
  // pointers
  always_ff @(posedge clk) begin
    if (!full) begin
      tags[write_pointer] <= push_tag;
      origins[write_pointer] <= push_origin;
      axes[write_pointer] <= push_axis;
      negates[write_pointer] <= push_negate;
      shadows[write_pointer] <= push_shadow;
    end
  end

  // Read the oldest group
  assign head_tag = tags[read_pointer];
  assign head_origin = origins[read_pointer];
  assign head_axis = axes[read_pointer];
  assign head_negate = negates[read_pointer];
  assign head_shadow = shadows[read_pointer];

endmodule
