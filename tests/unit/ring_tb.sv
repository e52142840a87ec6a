// Register ring testbench

`timescale 1ps / 1ps

module ring_tb #(
  parameter int RAYS_PER_GROUP = 32
);

  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_LOW_PS = 472;
  localparam int RING_HALF_PS = 2000;
  localparam int REPLY_TIMEOUT = 200;
  localparam logic [31:0] IDENTIFIER = 32'h4B52_5449;

  localparam logic [5:0] ID = 6'd0;
  localparam logic [5:0] BIAS = 6'd1;
  localparam logic [5:0] DISCARDS = 6'd2;
  localparam logic [5:0] GROUPS = 6'd3;
  localparam logic [5:0] SCRATCH = 6'd4;
  localparam logic [5:0] PARAMS = 6'd5;

  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] reply;
  } access_t;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        ring_pin_n = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  bias_constant;
  logic [3:0]  bias_slope;
  logic        discard_event = 1'b0;
  logic        group_event = 1'b0;

  int errors = 0;
  int discard_rate = 0;
  int group_rate = 0;

  // Core-side reference registers
  logic        model_ready = 1'b0;
  logic [11:0] model_bias;
  logic [15:0] model_discards;
  logic [15:0] model_groups;
  logic [31:0] model_scratch;
  access_t     core_accesses[$];

  // Ring-side scoreboard
  logic        sampled_valid = 1'b0;
  logic [47:0] sampled_flit = '0;
  logic        sampled_node_rst_n = 1'b0;
  logic        sampled_core_seen = 1'b0;
  logic        sampled_core_first_edge = 1'b0;
  logic        sampled_node_first_edge = 1'b0;
  logic        core_seen_stage1 = 1'b0;
  logic        core_seen_stage2 = 1'b0;
  int          core_reset_edges = 0;
  int          node_up_edges = 0;
  logic        open = 1'b0;
  logic [47:0] open_request;
  logic [47:0] last_taken = '0;
  logic        open_saw_reset;
  logic [47:0] node_replies[$];

  // Coverage
  int forwarded_requests = 0;
  int forwarded_replies = 0;
  int forwarded_reserved = 0;
  int accepted = 0;
  int done_replies = 0;
  int bad_address_replies = 0;
  int reset_in_place = 0;
  int reset_abandoned = 0;
  int busy_replies = 0;
  int replies_in_request_slot = 0;
  int ring_reset_drops = 0;
  int busy_in_reset = 0;
  int first_after_core_reset = 0;
  int first_after_ring_reset = 0;

  rti_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (core_pin_n),
    .rst_n       (rst_n)
  );

  rti_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_pin_n),
    .rst_n       (ring_rst_n)
  );

  rti_register_ring #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bias_constant  (bias_constant),
    .bias_slope     (bias_slope),
    .discard_event  (discard_event),
    .group_event    (group_event)
  );

  // Generate the clocks
  initial begin
    #(313);
    forever begin
      clk = 1'b1;
      #(CORE_HIGH_PS);
      clk = 1'b0;
      #(CORE_LOW_PS);
    end
  end

  initial begin
    #(1 + $urandom_range(3998));
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
      #(RING_HALF_PS);
    end
  end

  // Stop a hung run
  initial begin
    #(2_000_000_000);
    $display("ERROR: watchdog expired");
    $display("RING FAIL");
    $fatal(1, "ring bench timed out");
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic logic [47:0] make_flit(input logic [1:0] kind, input logic [5:0] hop,
                                            input logic [1:0] status, input logic [5:0] address,
                                            input logic [31:0] data);
    return {kind, hop, status, address, data};
  endfunction

  function automatic logic [47:0] forwarded(input logic [47:0] flit);
    logic [47:0] result;
    result = flit;
    if (!flit[47]) begin
      result[45:40] = flit[45:40] - 6'd1;
    end
    return result;
  endfunction

  function automatic logic [47:0] in_place_reply(input logic [47:0] request, input logic [1:0] status);
    return {2'd2, 6'd0, status, request[37:0]};
  endfunction

  // Drive core events
  always @(negedge clk) begin
    discard_event <= ($urandom_range(99) < discard_rate);
    group_event <= ($urandom_range(99) < group_rate);
  end

  // Model the registers from the access strobe
  always @(posedge clk) begin
    access_t entry;
    logic    clear_discards;
    logic    clear_groups;

    if (!rst_n) begin
      model_ready = 1'b1;
      model_bias = '0;
      model_discards = '0;
      model_groups = '0;
      model_scratch = '0;
    end else if (model_ready) begin
      if (bias_constant !== model_bias[7:0] || bias_slope !== model_bias[11:8]) begin
        fail($sformatf("bias outputs %h/%h, expected %h", bias_slope, bias_constant, model_bias));
      end

      clear_discards = 1'b0;
      clear_groups = 1'b0;
      if (dut.access) begin
        entry.write = dut.access_write;
        entry.address = dut.access_address;
        entry.data = dut.access_data;
        if ({entry.write, entry.address, entry.data} !== {last_taken[46], last_taken[37:0]}) begin
          fail($sformatf("core access %h is not the last request taken, %h", entry, last_taken));
        end
        entry.status = 2'd0;
        case (dut.access_address)
          ID:       entry.reply = IDENTIFIER;
          BIAS:     entry.reply = {20'd0, model_bias};
          DISCARDS: entry.reply = {16'd0, model_discards};
          GROUPS:   entry.reply = {16'd0, model_groups};
          SCRATCH:  entry.reply = model_scratch;
          PARAMS:   entry.reply = RAYS_PER_GROUP;
          default:  entry.status = 2'd2;
        endcase
        if (entry.status == 2'd2) begin
          entry.reply = '0;
        end else if (entry.write) begin
          entry.reply = entry.data;
          case (entry.address)
            BIAS:     model_bias = entry.data[11:0];
            DISCARDS: clear_discards = 1'b1;
            GROUPS:   clear_groups = 1'b1;
            SCRATCH:  model_scratch = entry.data;
            default:  ;
          endcase
        end
        core_accesses.push_back(entry);
      end

      if (clear_discards) begin
        model_discards = '0;
      end else if (discard_event && model_discards != 16'hFFFF) begin
        model_discards = model_discards + 16'd1;
      end

      if (clear_groups) begin
        model_groups = '0;
      end else if (group_event) begin
        model_groups = model_groups + 16'd1;
      end
    end
  end

  // Check that each reset follows its pin three edges later
  logic [2:0] core_pin_history = '0;
  logic [2:0] ring_pin_history = '0;
  int         core_edges = 0;
  int         ring_edges = 0;

  always @(posedge clk) begin
    if (core_edges >= 3 && rst_n !== core_pin_history[2]) begin
      fail("core reset does not follow its pin by three edges");
    end
    core_pin_history = {core_pin_history[1:0], core_pin_n};
    core_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= 3 && ring_rst_n !== ring_pin_history[2]) begin
      fail("ring reset does not follow its pin by three edges");
    end
    ring_pin_history = {ring_pin_history[1:0], ring_pin_n};
    ring_edges++;
  end

  // Check the handshake in the core domain
  logic        last_acknowledge = 1'b0;
  logic [33:0] last_reply;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_acknowledge && dut.acknowledge && {dut.reply_status, dut.reply_data} !== last_reply) begin
        fail("reply fields changed while the acknowledge was high");
      end
      if (last_acknowledge && !dut.acknowledge && dut.request) begin
        fail("acknowledge fell while the request was high");
      end
    end
    last_acknowledge = dut.acknowledge;
    last_reply = {dut.reply_status, dut.reply_data};
  end

  // Check the handshake in the ring domain
  logic        last_request = 1'b0;
  logic        last_acknowledge_ring = 1'b0;
  logic [38:0] last_fields;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (last_request && dut.request && {dut.request_write, dut.request_address, dut.request_data} !== last_fields) begin
        fail("request fields changed while the request was high");
      end
      if (!last_request && dut.request && last_acknowledge_ring) begin
        fail("request rose while the acknowledge was high");
      end
    end
    last_request = dut.request;
    last_acknowledge_ring = dut.acknowledge;
    last_fields = {dut.request_write, dut.request_address, dut.request_data};
  end

  // Sample what the node sees at each ring edge. The core reset is followed
  // through an ideal two-flop synchronizer, so the status 1 decision is
  // checked in exactly the cycles where the node must make it.
  always @(posedge ring_clk) begin
    node_up_edges = ring_rst_n ? node_up_edges + 1 : 0;
    sampled_valid <= ring_in_valid;
    sampled_flit <= ring_in_data;
    sampled_node_rst_n <= ring_rst_n;
    sampled_node_first_edge <= ring_rst_n && node_up_edges == 1;
    sampled_core_seen <= core_seen_stage2;
    sampled_core_first_edge <= core_reset_edges >= 3 && node_up_edges >= 3 && rst_n;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_seen_stage2 = ring_rst_n && core_seen_stage1;
    core_seen_stage1 = ring_rst_n && dut.core_in_reset;
  end

  // Close the open request with its reply
  function automatic void check_open_reply(input logic [47:0] flit);
    access_t entry;
    logic [1:0] status;

    status = flit[39:38];
    if (flit[47:46] != 2'd2 || flit[45:40] != 6'd0 || flit[37:32] != open_request[37:32]) begin
      fail($sformatf("reply %h does not answer request %h", flit, open_request));
    end
    if (status == 2'd1) begin
      if (!open_saw_reset) begin
        fail($sformatf("status 1 for request %h without a core reset", open_request));
      end
      if (flit[31:0] != open_request[31:0]) begin
        fail($sformatf("abandoned reply %h does not echo request %h", flit, open_request));
      end
      if (core_accesses.size() > 0 && core_accesses[0].write == open_request[46] &&
          core_accesses[0].address == open_request[37:32] && core_accesses[0].data == open_request[31:0]) begin
        void'(core_accesses.pop_front());
      end
      reset_abandoned++;
    end else if (status == 2'd3) begin
      fail($sformatf("busy status on the reply to request %h", open_request));
    end else if (core_accesses.size() != 1) begin
      fail($sformatf("%0d core accesses for request %h", core_accesses.size(), open_request));
      core_accesses.delete();
    end else begin
      entry = core_accesses.pop_front();
      if (entry.write != open_request[46] || entry.address != open_request[37:32] ||
          entry.data != open_request[31:0]) begin
        fail($sformatf("core access %h does not match request %h", entry, open_request));
      end
      if (status != entry.status || flit[31:0] != entry.reply) begin
        fail($sformatf("reply %h, expected status %0d data %h", flit, entry.status, entry.reply));
      end
      if (status == 2'd0) begin
        done_replies++;
      end else begin
        bad_address_replies++;
      end
    end
    if (core_accesses.size() != 0) begin
      fail("core accesses left after a reply");
      core_accesses.delete();
    end
    node_replies.push_back(flit);
    open = 1'b0;
  endfunction

  function automatic void take_request(input logic [47:0] request);
    open = 1'b1;
    open_request = request;
    last_taken = request;
    open_saw_reset = 1'b0;
    accepted++;
  endfunction

  // Check every outgoing flit against the flit taken one edge before
  always @(negedge ring_clk) begin
    logic        for_node;
    logic [47:0] expected;

    if (open && sampled_core_seen) begin
      open_saw_reset = 1'b1;
    end

    for_node = sampled_valid && !sampled_flit[47] && sampled_flit[45:40] == 6'd0;
    if (for_node && sampled_node_rst_n && sampled_core_first_edge) begin
      first_after_core_reset++;
    end
    if (for_node && sampled_node_first_edge) begin
      first_after_ring_reset++;
    end

    if (!sampled_node_rst_n) begin
      // A node in reset forwards flits and answers its own requests busy
      if (sampled_valid && !for_node) begin
        expected = forwarded(sampled_flit);
      end else if (for_node) begin
        expected = in_place_reply(sampled_flit, 2'd3);
      end
      if (!sampled_valid && ring_out_valid !== 1'b0) begin
        fail("flit sent from an empty slot while the node was in reset");
      end else if (sampled_valid && (ring_out_valid !== 1'b1 || ring_out_data !== expected)) begin
        fail($sformatf("flit %h in reset gave %b/%h, expected %h", sampled_flit, ring_out_valid, ring_out_data, expected));
      end else if (for_node) begin
        busy_in_reset++;
      end
      if (open) begin
        ring_reset_drops++;
      end
      open = 1'b0;
      core_accesses.delete();
    end else if (sampled_valid && !for_node) begin
      expected = forwarded(sampled_flit);
      if (ring_out_valid !== 1'b1 || ring_out_data !== expected) begin
        fail($sformatf("forwarded %h as %b/%h, expected %h", sampled_flit, ring_out_valid, ring_out_data, expected));
      end else if (!sampled_flit[47]) begin
        forwarded_requests++;
      end else if (sampled_flit[46]) begin
        forwarded_reserved++;
      end else begin
        forwarded_replies++;
      end
    end else if (for_node) begin
      if (ring_out_valid !== 1'b1) begin
        if (open) begin
          fail($sformatf("request %h taken while request %h was open", sampled_flit, open_request));
        end
        if (sampled_core_seen) begin
          fail($sformatf("request %h taken while the core was seen in reset", sampled_flit));
        end
        take_request(sampled_flit);
      end else if (ring_out_data === in_place_reply(sampled_flit, 2'd1)) begin
        if (!sampled_core_seen) begin
          fail($sformatf("status 1 for request %h without a core reset", sampled_flit));
        end
        reset_in_place++;
        node_replies.push_back(ring_out_data);
      end else if (ring_out_data === in_place_reply(sampled_flit, 2'd3)) begin
        if (!open) begin
          fail($sformatf("busy reply to request %h with no request open", sampled_flit));
        end
        if (sampled_core_seen) begin
          fail($sformatf("busy reply to request %h while the core was seen in reset", sampled_flit));
        end
        busy_replies++;
        node_replies.push_back(ring_out_data);
      end else if (open) begin
        check_open_reply(ring_out_data);
        replies_in_request_slot++;
        take_request(sampled_flit);
      end else begin
        fail($sformatf("unexpected flit %h after request %h", ring_out_data, sampled_flit));
      end
    end else if (ring_out_valid === 1'b1) begin
      if (open) begin
        check_open_reply(ring_out_data);
      end else begin
        fail($sformatf("unexpected flit %h in a free slot", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  end

  // Drive one flit in the next ring cycle
  task automatic drive(input logic valid, input logic [47:0] flit);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = flit;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, '0);
    end
  endtask

  task automatic wait_reply(output logic [47:0] flit);
    int waited;
    waited = 0;
    while (node_replies.size() == 0 && waited < REPLY_TIMEOUT) begin
      drive(1'b0, '0);
      waited++;
    end
    if (node_replies.size() == 0) begin
      fail("no reply within the time-out");
      flit = '0;
    end else begin
      flit = node_replies.pop_front();
    end
  endtask

  task automatic transact(input logic write, input logic [5:0] address, input logic [31:0] data,
                          output logic [1:0] status, output logic [31:0] value);
    logic [47:0] reply;
    node_replies.delete();
    drive(1'b1, make_flit({1'b0, write}, 6'd0, 2'd0, address, data));
    wait_reply(reply);
    status = reply[39:38];
    value = reply[31:0];
  endtask

  task automatic expect_read(input logic [5:0] address, input logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] data;
    transact(1'b0, address, $urandom, status, data);
    if (status != 2'd0 || data != value) begin
      fail($sformatf("read %0d gave status %0d data %h, expected %h", address, status, data, value));
    end
  endtask

  task automatic expect_write(input logic [5:0] address, input logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] data;
    transact(1'b1, address, value, status, data);
    if (status != 2'd0 || data != value) begin
      fail($sformatf("write %0d gave status %0d data %h", address, status, data));
    end
  endtask

  task automatic expect_bad_address(input logic write, input logic [5:0] address);
    logic [1:0]  status;
    logic [31:0] data;
    transact(write, address, 32'hDEAD_BEEF, status, data);
    if (status != 2'd2 || data != '0) begin
      fail($sformatf("address %0d gave status %0d data %h", address, status, data));
    end
  endtask

  // Drive a request so that the node samples it at its first edge out of reset
  task automatic request_after_ring_reset(input logic write, input logic [5:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    while (!ring_rst_n) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = make_flit({1'b0, write}, 6'd0, 2'd0, address, data);
  endtask

  // Move a reset pin clear of its own clock edges, so that the bench and the
  // synchronizer see the same sample
  task automatic set_core_pin(input logic value);
    @(negedge clk);
    #(1 + $urandom_range(399));
    core_pin_n = value;
  endtask

  task automatic set_ring_pin(input logic value);
    @(negedge ring_clk);
    #(1 + $urandom_range(1899));
    ring_pin_n = value;
  endtask

  task automatic pulse_core_reset(input int cycles);
    set_core_pin(1'b0);
    repeat (cycles) @(posedge ring_clk);
    #(1 + $urandom_range(3998));
    set_core_pin(1'b1);
  endtask

  task automatic pulse_ring_reset(input int cycles);
    set_ring_pin(1'b0);
    repeat (cycles) @(posedge ring_clk);
    set_ring_pin(1'b1);
  endtask

  task automatic test_register_walk;
    $display("[ring_tb] register reset values");
    expect_read(ID, IDENTIFIER);
    expect_read(BIAS, 0);
    expect_read(DISCARDS, 0);
    expect_read(GROUPS, 0);
    expect_read(SCRATCH, 0);
    expect_read(PARAMS, RAYS_PER_GROUP);

    $display("[ring_tb] register writes");
    expect_write(BIAS, 32'hFFFF_FFFF);
    expect_read(BIAS, 32'h0000_0FFF);
    if (bias_constant != 8'hFF || bias_slope != 4'hF) begin
      fail("BIAS outputs after writing all ones");
    end
    expect_write(BIAS, 32'h1234_5A5C);
    expect_read(BIAS, 32'h0000_0A5C);
    if (bias_constant != 8'h5C || bias_slope != 4'hA) begin
      fail("BIAS outputs after writing 0xA5C");
    end
    expect_write(SCRATCH, 32'hA5A5_5A5A);
    expect_read(SCRATCH, 32'hA5A5_5A5A);
    expect_write(SCRATCH, 32'hFFFF_FFFF);
    expect_read(SCRATCH, 32'hFFFF_FFFF);
    expect_write(ID, 32'h0000_0000);
    expect_read(ID, IDENTIFIER);
    expect_write(PARAMS, 32'hFFFF_FFFF);
    expect_read(PARAMS, RAYS_PER_GROUP);

    $display("[ring_tb] bad addresses");
    for (int address = 6; address < 64; address += 19) begin
      expect_bad_address(1'b0, 6'(address));
      expect_bad_address(1'b1, 6'(address));
    end
    expect_bad_address(1'b1, 6'd6);
    expect_bad_address(1'b1, 6'd63);
    expect_read(SCRATCH, 32'hFFFF_FFFF);
    expect_read(BIAS, 32'h0000_0A5C);
  endtask

  task automatic test_counters;
    logic [1:0]  status;
    logic [31:0] data;

    $display("[ring_tb] counters with random events");
    discard_rate = 30;
    group_rate = 20;
    repeat (20) begin
      transact(1'b0, DISCARDS, 0, status, data);
      transact(1'b0, GROUPS, 0, status, data);
      idle($urandom_range(10));
    end

    $display("[ring_tb] clearing writes with an event in every cycle");
    discard_rate = 100;
    group_rate = 100;
    repeat (4) begin
      transact(1'b1, DISCARDS, $urandom, status, data);
      transact(1'b1, GROUPS, $urandom, status, data);
      transact(1'b0, DISCARDS, 0, status, data);
      transact(1'b0, GROUPS, 0, status, data);
    end

    $display("[ring_tb] saturating and wrapping counts");
    repeat (70000) @(posedge clk);
    discard_rate = 0;
    group_rate = 0;
    repeat (4) @(posedge clk);
    expect_read(DISCARDS, 32'h0000_FFFF);
    transact(1'b0, GROUPS, 0, status, data);
    if (data > 32'h0000_FFFF) begin
      fail("GROUPS has bits above 15");
    end
    expect_write(DISCARDS, 32'h0);
    expect_read(DISCARDS, 32'h0);
    expect_write(GROUPS, 32'hFFFF_FFFF);
    expect_read(GROUPS, 32'h0);
  endtask

  task automatic test_forwarding;
    logic [1:0] kind;
    logic [47:0] flit;

    $display("[ring_tb] forwarding");
    for (int cycle = 0; cycle < 400; cycle++) begin
      kind = 2'($urandom_range(3));
      flit = {kind, 6'($urandom_range(63)), 2'($urandom_range(3)), 6'($urandom_range(63)), 32'($urandom)};
      if (!kind[1] && flit[45:40] == 6'd0) begin
        flit[45:40] = 6'd1;
      end
      drive($urandom_range(9) < 8, flit);
    end
    idle(2);
  endtask

  task automatic test_busy;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] reply;

    $display("[ring_tb] busy replies");
    first = make_flit(2'd1, 6'd0, 2'd0, SCRATCH, 32'h1111_2222);
    second = make_flit(2'd0, 6'd0, 2'd0, BIAS, 32'h3333_4444);
    node_replies.delete();
    drive(1'b1, first);
    drive(1'b1, second);
    wait_reply(reply);
    if (reply !== in_place_reply(second, 2'd3)) begin
      fail($sformatf("second request got %h, expected a busy reply", reply));
    end
    wait_reply(reply);
    if (reply !== make_flit(2'd2, 6'd0, 2'd0, SCRATCH, 32'h1111_2222)) begin
      fail($sformatf("first request got %h", reply));
    end
    expect_read(SCRATCH, 32'h1111_2222);
  endtask

  task automatic test_waiting_reply;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] reply;
    int          in_slot;

    $display("[ring_tb] a waiting reply leaves in a request slot");
    first = make_flit(2'd0, 6'd0, 2'd0, ID, 32'h5555_0000);
    second = make_flit(2'd1, 6'd0, 2'd0, SCRATCH, 32'h6666_7777);
    node_replies.delete();
    drive(1'b1, first);
    repeat (40) begin
      drive(1'b1, make_flit(2'd2, 6'd5, 2'd0, 6'd9, $urandom));
    end
    if (node_replies.size() != 0) begin
      fail("reply left while every cycle carried a flit to forward");
    end
    in_slot = replies_in_request_slot;
    drive(1'b1, second);
    idle(2);
    if (replies_in_request_slot != in_slot + 1 || node_replies.size() != 1 ||
        node_replies[0] !== make_flit(2'd2, 6'd0, 2'd0, ID, IDENTIFIER)) begin
      fail("waiting reply did not leave in the slot of the next request");
    end
    wait_reply(reply);
    wait_reply(reply);
    if (reply !== make_flit(2'd2, 6'd0, 2'd0, SCRATCH, 32'h6666_7777)) begin
      fail($sformatf("second request got %h", reply));
    end
  endtask

  task automatic test_core_reset_open;
    logic [1:0]  status;
    logic [31:0] data;
    int          abandoned;
    int          in_place;
    int          waited;

    $display("[ring_tb] core reset with a request open");
    abandoned = reset_abandoned;
    for (int delay = 0; delay < 16; delay++) begin
      expect_write(SCRATCH, 32'hCAFE_0000 + delay);
      expect_write(BIAS, 32'h0000_0123);
      node_replies.delete();
      drive(1'b1, make_flit(2'd1, 6'd0, 2'd0, SCRATCH, 32'hBEEF_0000 + delay));
      drive(1'b0, '0);
      repeat (delay) @(posedge clk);
      set_core_pin(1'b0);
      if (delay % 2 == 0) begin
        idle(9 + delay % 4);
        if (node_replies.size() != 1 || node_replies[0][39:38] > 2'd1) begin
          fail($sformatf("request open at a core reset got %0d replies", node_replies.size()));
        end
      end else begin
        // Offer a request in every cycle while the node notices the reset
        for (int index = 0; index < 9 + delay % 4; index++) begin
          drive(1'b1, make_flit(2'd0, 6'd0, 2'd0, GROUPS, 32'h0000_0E00 + index));
        end
        idle(4);
      end

      // Stream requests across the end of the core reset
      node_replies.delete();
      fork
        begin
          for (int index = 0; index < 16; index++) begin
            drive(1'b1, make_flit(2'd0, 6'd0, 2'd0, ID, 32'h0000_0F00 + index));
          end
          drive(1'b0, '0);
        end
        begin
          repeat (3) @(posedge ring_clk);
          #(1 + $urandom_range(3998));
          set_core_pin(1'b1);
        end
      join
      waited = 0;
      while (open && waited < REPLY_TIMEOUT) begin
        idle(1);
        waited++;
      end
      in_place = 0;
      foreach (node_replies[index]) begin
        if (node_replies[index][39:38] == 2'd1) begin
          in_place++;
        end
      end
      if (in_place < 3 || node_replies.size() == 0 ||
          node_replies[$] !== make_flit(2'd2, 6'd0, 2'd0, ID, IDENTIFIER)) begin
        fail($sformatf("requests across the end of a core reset: %0d of %0d replies with status 1",
                       in_place, node_replies.size()));
      end
      expect_read(SCRATCH, 32'h0);
      expect_read(BIAS, 32'h0);
    end
    if (reset_abandoned == abandoned) begin
      fail("no request was abandoned by a core reset");
    end

    $display("[ring_tb] requests during a core reset");
    set_core_pin(1'b0);
    idle(6);
    for (int index = 0; index < 8; index++) begin
      transact(index[0], 6'(index), 32'h7000_0000 + index, status, data);
      if (status != 2'd1 || data != 32'h7000_0000 + index) begin
        fail($sformatf("request %0d in a core reset got status %0d data %h", index, status, data));
      end
    end
    set_core_pin(1'b1);
    idle(10);
    expect_read(ID, IDENTIFIER);
  endtask

  task automatic test_ring_reset_open;
    logic [47:0] reply;
    int          drops;

    $display("[ring_tb] ring reset with a request open");
    drops = ring_reset_drops;
    expect_write(BIAS, 32'h0000_0987);
    for (int delay = 0; delay < 12; delay++) begin
      expect_write(SCRATCH, 32'h1234_0000 + delay);
      node_replies.delete();
      drive(1'b1, make_flit(2'd1, 6'd0, 2'd0, SCRATCH, 32'h4321_0000 + delay));
      drive(1'b0, '0);
      repeat (delay / 2) @(posedge ring_clk);
      repeat (delay % 2) @(posedge clk);
      pulse_ring_reset(9 + delay % 3);

      // Check the first ring cycle after the ring reset
      node_replies.delete();
      request_after_ring_reset(1'b0, SCRATCH, 32'h0000_00AA);
      wait_reply(reply);
      if (reply[47:46] != 2'd2 || reply[39:32] != {2'd0, SCRATCH} ||
          (reply[31:0] != 32'h1234_0000 + delay && reply[31:0] != 32'h4321_0000 + delay)) begin
        fail($sformatf("first request after a ring reset got %h", reply));
      end
      expect_read(BIAS, 32'h0000_0987);
      if (bias_constant != 8'h87 || bias_slope != 4'h9) begin
        fail("BIAS outputs changed across a ring reset");
      end
    end
    if (ring_reset_drops == drops) begin
      fail("no open request was dropped by a ring reset");
    end
  endtask

  task automatic test_random;
    logic [47:0] flit;
    logic [1:0]  kind;
    int          choice;

    $display("[ring_tb] random traffic with resets");
    discard_rate = 25;
    group_rate = 25;
    fork
      begin
        for (int cycle = 0; cycle < 6000; cycle++) begin
          choice = $urandom_range(99);
          kind = 2'($urandom_range(3));
          flit = {kind, 6'($urandom_range(63)), 2'($urandom_range(3)), 6'($urandom_range(63)), 32'($urandom)};
          if (choice < 15) begin
            flit[47] = 1'b0;
            flit[45:40] = 6'd0;
            flit[37:32] = ($urandom_range(9) == 0) ? flit[37:32] : 6'($urandom_range(5));
            drive(1'b1, flit);
          end else if (choice < 55) begin
            if (!kind[1] && flit[45:40] == 6'd0) begin
              flit[45:40] = 6'd63;
            end
            drive(1'b1, flit);
          end else begin
            drive(1'b0, flit);
          end
        end
      end
      begin
        repeat (6) begin
          repeat ($urandom_range(300, 800)) @(posedge ring_clk);
          #(1 + $urandom_range(3998));
          case ($urandom_range(2))
            0: pulse_core_reset($urandom_range(8, 14));
            1: pulse_ring_reset($urandom_range(8, 14));
            default: begin
              fork
                pulse_core_reset($urandom_range(8, 14));
                begin
                  #(1 + $urandom_range(20000));
                  pulse_ring_reset($urandom_range(8, 14));
                end
              join
            end
          endcase
        end
      end
    join
    discard_rate = 0;
    group_rate = 0;
    idle(50);
    if (open) begin
      fail("request still open after the random traffic");
    end
  endtask

  task automatic check_coverage(input string name, input int count);
    $display("[ring_tb]   %-27s %0d", name, count);
    if (count == 0) begin
      fail($sformatf("no %s seen", name));
    end
  endtask

  initial begin
    logic [47:0] reply;

    $display("[ring_tb] power-on reset");
    repeat (12) @(posedge ring_clk);
    set_core_pin(1'b1);
    repeat (4) @(posedge ring_clk);
    set_ring_pin(1'b1);
    node_replies.delete();
    request_after_ring_reset(1'b0, ID, 32'h0);
    wait_reply(reply);
    if (reply !== make_flit(2'd2, 6'd0, 2'd0, ID, IDENTIFIER)) begin
      fail($sformatf("first request after power-on got %h", reply));
    end

    test_register_walk();
    test_counters();
    test_forwarding();
    test_busy();
    test_waiting_reply();
    test_core_reset_open();
    test_ring_reset_open();
    test_random();
    expect_read(ID, IDENTIFIER);

    $display("[ring_tb] coverage");
    check_coverage("forwarded requests", forwarded_requests);
    check_coverage("forwarded replies", forwarded_replies);
    check_coverage("forwarded type 3 flits", forwarded_reserved);
    check_coverage("requests taken", accepted);
    check_coverage("done replies", done_replies);
    check_coverage("bad address replies", bad_address_replies);
    check_coverage("status 1 in place", reset_in_place);
    check_coverage("status 1 after abandon", reset_abandoned);
    check_coverage("busy replies", busy_replies);
    check_coverage("replies in a request slot", replies_in_request_slot);
    check_coverage("ring reset drops", ring_reset_drops);
    check_coverage("busy replies in reset", busy_in_reset);
    check_coverage("first after a core reset", first_after_core_reset);
    check_coverage("first after a ring reset", first_after_ring_reset);

    if (errors == 0) begin
      $display("RING PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("RING FAIL");
      $fatal(1, "ring bench failed");
    end
  end

endmodule
