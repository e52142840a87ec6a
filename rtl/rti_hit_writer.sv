// Hit record writer

module rti_hit_writer (
  input  logic        clk,
  input  logic        rst_n,

  // group fields, captured when the feeder starts a group
  input  logic [1:0]  group_start,
  input  logic [7:0]  group_tag [2],
  input  logic [5:0]  group_count [2],

  // running-best banks
  input  logic [1:0]  bank_done,
  output logic        read_bank,
  output logic [5:0]  read_slot,
  output logic        clear,
  input  logic        read_hit,
  input  logic [23:0] read_depth,
  input  logic [15:0] read_cluster_id,
  input  logic [7:0]  read_triangle,
  output logic [1:0]  drained,

  // hit port
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [63:0] hit_data,

  output logic        group_event,
  output logic        draining,
  output logic        busy
);

  logic [7:0] tag [2];
  logic [5:0] count [2];
  logic [1:0] pending;
  logic       bank;
  logic [5:0] slot;
  logic       last_slot;
  logic       start;
  logic       load;
  logic       taken;
  logic       record_last;
  logic       record_bank;

  // Capture the group fields per bank
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (group_start[index]) begin
        tag[index] <= group_tag[index];
        count[index] <= group_count[index];
      end
    end
  end

  // Drain finished banks in group order
  assign last_slot = (slot == count[bank] - 6'd1);
  assign start = !draining && pending[bank];
  assign taken = hit_valid && hit_ready;
  assign load = draining && (!hit_valid || hit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      bank <= 1'b0;
      draining <= 1'b0;
      slot <= '0;
    end else begin
      if (start) begin
        draining <= 1'b1;
        slot <= '0;
      end else if (load) begin
        slot <= slot + 6'd1;
        if (last_slot) begin
          draining <= 1'b0;
          bank <= !bank;
        end
      end
      pending <= (pending | bank_done) & ~(start ? {bank, !bank} : 2'b00);
    end
  end

  // Read the entry and clear its hit bit as the record is loaded
  assign read_bank = bank;
  assign read_slot = slot;
  assign clear = load;

  // Offer records on the hit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (load) begin
      hit_valid <= 1'b1;
    end else if (taken) begin
      hit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hit_data <= {read_hit, 1'b0, tag[bank], slot,
                   read_hit ? {read_cluster_id, read_triangle, read_depth} : 48'd0};
      record_last <= last_slot;
      record_bank <= bank;
    end
  end

  // Report the group once its last record is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_event <= 1'b0;
      drained <= '0;
    end else begin
      group_event <= taken && record_last;
      drained <= (taken && record_last) ? {record_bank, !record_bank} : 2'b00;
    end
  end

  assign busy = draining || (pending != 2'b00) || hit_valid || group_event;

endmodule
