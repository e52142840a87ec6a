// Register ring

module rti_register_ring #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic [7:0]  bias_constant,
  output logic [3:0]  bias_slope,
  input  logic        discard_event,
  input  logic        group_event
);

  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        core_in_reset;
  logic        access;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        address_valid;

  rti_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_status    (reply_status),
    .reply_data      (reply_data),
    .core_in_reset   (core_in_reset)
  );

  rti_ring_bridge u_bridge (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_status    (reply_status),
    .reply_data      (reply_data),
    .core_in_reset   (core_in_reset),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .address_valid   (address_valid)
  );

  rti_regs #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .address_valid  (address_valid),
    .bias_constant  (bias_constant),
    .bias_slope     (bias_slope),
    .discard_event  (discard_event),
    .group_event    (group_event)
  );

endmodule
