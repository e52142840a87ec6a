// Register ring node

module rti_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data,
  input  logic        core_in_reset
);

  localparam logic [1:0] TYPE_REPLY   = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd3;

  typedef enum logic [1:0] {
    LINK_RELEASE,
    LINK_IDLE,
    LINK_REQUEST
  } link_t;

  link_t       link;
  logic [1:0]  settle;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        open;
  logic        reply_ready;
  logic [1:0]  held_status;
  logic [31:0] held_data;
  logic [1:0]  in_type;
  logic [5:0]  in_hop;
  logic        in_request;
  logic        for_node;
  logic        forward;
  logic        send_reply;
  logic        reply_in_place;
  logic        take_request;
  logic        reply_arrives;
  logic        reply_abandoned;
  logic [1:0]  in_place_status;

  rti_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Sample the core's reset state through a ring reset too, so that it is
  // valid as soon as the node leaves reset.
  rti_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // Classify the incoming flit
  assign in_type = ring_in_data[47:46];
  assign in_hop = ring_in_data[45:40];
  assign in_request = ring_in_valid & ~in_type[1];
  assign for_node = in_request & (in_hop == 6'd0);
  assign forward = ring_in_valid & ~for_node;

  // Choose the outgoing flit. A request for this node frees its slot, so a
  // waiting reply leaves in it and the new request is taken in the same
  // cycle. This keeps a waiting reply ahead of any later reply of the node.
  assign send_reply = reply_ready & ~forward & ring_rst_n;
  assign reply_in_place = for_node & ~send_reply & (core_reset_seen | open | ~ring_rst_n);
  assign take_request = for_node & ~reply_in_place;
  assign in_place_status = (core_reset_seen & ring_rst_n) ? STATUS_RESET : STATUS_BUSY;

  // Close the open request from the core side
  assign reply_arrives = (link == LINK_REQUEST) & acknowledge_seen;
  assign reply_abandoned = open & ~reply_ready & core_reset_seen & ~reply_arrives;

  // Register the outgoing flit. Flits keep moving while the node is in
  // reset, so that the ring loses none; requests for this node are then
  // answered busy.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= forward | send_reply | reply_in_place;
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= ring_in_data;
      if (in_request) begin
        ring_out_data[45:40] <= in_hop - 6'd1;
      end
    end else if (send_reply) begin
      ring_out_data <= {TYPE_REPLY, 6'd0, held_status, request_address, held_data};
    end else if (reply_in_place) begin
      ring_out_data <= {TYPE_REPLY, 6'd0, in_place_status, ring_in_data[37:0]};
    end
  end

  // Track the open request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      open <= 1'b0;
      reply_ready <= 1'b0;
    end else if (take_request) begin
      open <= 1'b1;
      reply_ready <= 1'b0;
    end else if (send_reply) begin
      open <= 1'b0;
      reply_ready <= 1'b0;
    end else if (reply_arrives || reply_abandoned) begin
      reply_ready <= 1'b1;
    end
  end

  // Latch the request fields. They have no reset and hold through a ring
  // reset, because the core may still be sampling them.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && take_request) begin
      request_write <= in_type[0];
      request_address <= ring_in_data[37:32];
      request_data <= ring_in_data[31:0];
    end
  end

  // Latch the reply
  always_ff @(posedge ring_clk) begin
    if (reply_arrives) begin
      held_status <= reply_status;
      held_data <= reply_data;
    end else if (reply_abandoned) begin
      held_status <= STATUS_RESET;
      held_data <= request_data;
    end
  end

  // Run the four-phase handshake. After reset the synchronizer outputs are
  // trusted only once settle shows two real samples, and no request starts
  // before the acknowledge has been seen low.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      link <= LINK_RELEASE;
      settle <= '0;
      request <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      case (link)
        LINK_RELEASE: begin
          if (settle[1] && !acknowledge_seen) begin
            link <= LINK_IDLE;
          end
        end
        LINK_IDLE: begin
          if (open && !reply_ready && !core_reset_seen) begin
            request <= 1'b1;
            link <= LINK_REQUEST;
          end
        end
        default: begin
          if (acknowledge_seen || core_reset_seen) begin
            request <= 1'b0;
            link <= LINK_RELEASE;
          end
        end
      endcase
    end
  end

endmodule
