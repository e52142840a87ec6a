// Ring request bridge, core side

module rti_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  reply_status,
  output logic [31:0] reply_data,
  output logic        core_in_reset,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        address_valid
);

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       request_seen;

  rti_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Flag the core reset for the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Run the four-phase handshake. After reset the synchronizer output is
  // trusted only once settle shows two real samples, and a request is served
  // only after the request line has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      settle <= '0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      case (state)
        WAIT_IDLE: begin
          if (settle[1] && !request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request fields
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign access = (state == ACCESS);

  // Hold the reply for the ring. These flops have no reset, so the fields
  // stay put if the ring samples them just as the core enters reset.
  always_ff @(posedge clk) begin
    if (access) begin
      reply_status <= address_valid ? STATUS_DONE : STATUS_BAD_ADDRESS;
      if (!address_valid) begin
        reply_data <= '0;
      end else if (access_write) begin
        reply_data <= access_data;
      end else begin
        reply_data <= read_data;
      end
    end
  end

endmodule
