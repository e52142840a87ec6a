// Configuration and status registers

module rti_regs #(
  parameter int RAYS_PER_GROUP = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  output logic        address_valid,
  output logic [7:0]  bias_constant,
  output logic [3:0]  bias_slope,
  input  logic        discard_event,
  input  logic        group_event
);

  localparam logic [5:0]  ADDRESS_ID       = 6'd0;
  localparam logic [5:0]  ADDRESS_BIAS     = 6'd1;
  localparam logic [5:0]  ADDRESS_DISCARDS = 6'd2;
  localparam logic [5:0]  ADDRESS_GROUPS   = 6'd3;
  localparam logic [5:0]  ADDRESS_SCRATCH  = 6'd4;
  localparam logic [5:0]  ADDRESS_PARAMS   = 6'd5;
  localparam logic [31:0] IDENTIFIER       = 32'h4B52_5449;
  localparam logic [5:0]  GROUP_SIZE       = 6'(RAYS_PER_GROUP);

  logic [11:0] bias;
  logic [15:0] discards;
  logic [15:0] groups;
  logic [31:0] scratch;
  logic        write;

  assign write = access & access_write;

  // Update registers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias <= '0;
      discards <= '0;
      groups <= '0;
      scratch <= '0;
    end else begin
      if (write && access_address == ADDRESS_BIAS) begin
        bias <= access_data[11:0];
      end

      if (write && access_address == ADDRESS_SCRATCH) begin
        scratch <= access_data;
      end

      // A clearing write wins over an event in the same cycle
      if (write && access_address == ADDRESS_DISCARDS) begin
        discards <= '0;
      end else if (discard_event && discards != 16'hFFFF) begin
        discards <= discards + 16'd1;
      end

      if (write && access_address == ADDRESS_GROUPS) begin
        groups <= '0;
      end else if (group_event) begin
        groups <= groups + 16'd1;
      end
    end
  end

  // Select read data
  always_comb begin
    read_data = '0;
    address_valid = 1'b1;
    case (access_address)
      ADDRESS_ID:       read_data = IDENTIFIER;
      ADDRESS_BIAS:     read_data[11:0] = bias;
      ADDRESS_DISCARDS: read_data[15:0] = discards;
      ADDRESS_GROUPS:   read_data[15:0] = groups;
      ADDRESS_SCRATCH:  read_data = scratch;
      ADDRESS_PARAMS:   read_data[5:0] = GROUP_SIZE;
      default:          address_valid = 1'b0;
    endcase
  end

  assign bias_constant = bias[7:0];
  assign bias_slope = bias[11:8];

endmodule
