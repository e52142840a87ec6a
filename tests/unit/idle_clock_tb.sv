// Idle clock-gate testbench

`timescale 1ns / 1ps

module idle_clock_tb #(
  parameter int IDLE_CYCLES = 4000,
  parameter int RESET_SETTLE = 16,
  parameter int QUIET_CYCLES = 64,
  parameter int DRAIN_LIMIT = 2000,
  parameter int MAX_CYCLES = 100000
);

  localparam int GATES = 12;
  localparam int RAYS_PER_GROUP = 32;
  localparam string GATE_NAMES [GATES] = '{
    "u_intake_gate", "u_setup_gate", "u_feeder_gate", "u_hit_writer_gate",
    "u_tile_0.u_root_gate", "u_tile_1.u_root_gate", "u_tile_2.u_root_gate",
    "u_tile_3.u_root_gate", "u_tile_4.u_root_gate", "u_tile_5.u_root_gate",
    "u_tile_6.u_root_gate", "u_tile_7.u_root_gate"
  };

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         clu_valid = 1'b0;
  logic         clu_ready;
  logic [127:0] clu_data = '0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [127:0] ray_data = '0;
  logic         hit_valid;
  logic         hit_ready = 1'b0;
  logic [63:0]  hit_data;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  kickapoo_rti #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clu_valid      (clu_valid),
    .clu_ready      (clu_ready),
    .clu_data       (clu_data),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run a 1 GHz core clock and a 250 MHz ring clock
  initial forever #0.5 clk = ~clk;
  initial forever #2.0 ring_clk = ~ring_clk;

  // Count rising edges of every gated clock
  wire [GATES-1:0] gated_clock = {
    dut.u_tile_7.u_root_gate.gated_clk, dut.u_tile_6.u_root_gate.gated_clk,
    dut.u_tile_5.u_root_gate.gated_clk, dut.u_tile_4.u_root_gate.gated_clk,
    dut.u_tile_3.u_root_gate.gated_clk, dut.u_tile_2.u_root_gate.gated_clk,
    dut.u_tile_1.u_root_gate.gated_clk, dut.u_tile_0.u_root_gate.gated_clk,
    dut.u_hit_writer_gate.gated_clk, dut.u_feeder_gate.gated_clk,
    dut.u_setup_gate.gated_clk, dut.u_intake_gate.gated_clk
  };

  longint edges [GATES] = '{default: 0};
  longint cycle = 0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated_clock[gate]) edges[gate]++;
  end

  always @(posedge clk) cycle++;

  // Tie one gate's test enable high for the self-test
  string forced = "";

  task automatic force_test_enable();
    case (forced)
      "": ;
      "u_intake_gate": force dut.u_intake_gate.test_enable = 1'b1;
      "u_setup_gate": force dut.u_setup_gate.test_enable = 1'b1;
      "u_feeder_gate": force dut.u_feeder_gate.test_enable = 1'b1;
      "u_hit_writer_gate": force dut.u_hit_writer_gate.test_enable = 1'b1;
      "u_tile_0.u_root_gate": force dut.u_tile_0.u_root_gate.test_enable = 1'b1;
      "u_tile_1.u_root_gate": force dut.u_tile_1.u_root_gate.test_enable = 1'b1;
      "u_tile_2.u_root_gate": force dut.u_tile_2.u_root_gate.test_enable = 1'b1;
      "u_tile_3.u_root_gate": force dut.u_tile_3.u_root_gate.test_enable = 1'b1;
      "u_tile_4.u_root_gate": force dut.u_tile_4.u_root_gate.test_enable = 1'b1;
      "u_tile_5.u_root_gate": force dut.u_tile_5.u_root_gate.test_enable = 1'b1;
      "u_tile_6.u_root_gate": force dut.u_tile_6.u_root_gate.test_enable = 1'b1;
      "u_tile_7.u_root_gate": force dut.u_tile_7.u_root_gate.test_enable = 1'b1;
      default: begin
        $display("IDLE FAIL: no gate named %s", forced);
        $fatal(1);
      end
    endcase
    if (forced != "") begin
      $display("idle_clock_tb: test_enable of %s forced to 1", forced);
    end
  endtask

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("IDLE FAIL: %s", message);
  endfunction

  // Stop a run that hangs
  initial begin
    #(MAX_CYCLES * 1.0);
    fail($sformatf("time-out after %0d cycles", MAX_CYCLES));
    $fatal(1);
  end

  // Read the workload files
  string stem = "tests/cases/bench/ties";
  logic [127:0] clu_beats [$];
  logic [127:0] ray_beats [$];
  logic [127:0] expected [$];

  function automatic bit skipped(string line);
    return line.len() == 0 || line[0] == "\n" || (line.len() > 1 && line.substr(0, 1) == "//");
  endfunction

  task automatic read_words(input string path, ref logic [127:0] words [$]);
    int file;
    string line;
    logic [127:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (skipped(line)) continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail({"not a hex word in ", path, ": ", line});
        $fatal(1);
      end
      words.push_back(word);
    end
    $fclose(file);
  endtask

  // Accept only a single segment at this RAYS_PER_GROUP with the reset bias,
  // because the testbench makes no ring access and no mid-run reset.
  task automatic check_settings(input string path);
    int file;
    int value;
    int segments;
    int rays;
    string line;
    string key;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $fatal(1);
    end
    segments = 0;
    rays = 0;
    while ($fgets(line, file) > 0) begin
      if (skipped(line)) continue;
      void'($sscanf(line, "%s %d", key, value));
      if (key == "rays_per_group") rays = value;
      if (key == "segment") segments++;
      if (key == "bias" || key == "cut") begin
        fail({path, " needs ring writes or resets: ", line});
        $fatal(1);
      end
    end
    $fclose(file);
    if (rays != RAYS_PER_GROUP || segments != 1) begin
      fail($sformatf("%s has rays_per_group %0d and %0d segments, expected %0d and 1", path,
                     rays, segments, RAYS_PER_GROUP));
      $fatal(1);
    end
  endtask

  // Drive the sources and take every record
  bit sending = 1'b0;
  int clu_next = 0;
  int ray_next = 0;
  int records = 0;
  int mismatches = 0;

  always @(posedge clk) begin
    if (clu_valid && clu_ready) clu_next++;
    if (ray_valid && ray_ready) ray_next++;
    if (hit_valid && hit_ready) begin
      if (records >= expected.size()) begin
        fail($sformatf("unexpected record %016h", hit_data));
      end else if (hit_data !== expected[records][63:0]) begin
        mismatches++;
        fail($sformatf("record %0d is %016h, expected %016h", records, hit_data,
                       expected[records][63:0]));
      end
      records++;
      if (records % RAYS_PER_GROUP == 0) begin
        $display("idle_clock_tb: %0d of %0d records at cycle %0d", records, expected.size(),
                 cycle);
      end
    end
  end

  always @(negedge clk) begin
    clu_valid <= sending && clu_next < clu_beats.size();
    clu_data <= clu_next < clu_beats.size() ? clu_beats[clu_next] : '0;
    ray_valid <= sending && ray_next < ray_beats.size();
    ray_data <= ray_next < ray_beats.size() ? ray_beats[ray_next] : '0;
    hit_ready <= rst_n;
  end

  // Watch an idle window and name every gated clock that rose in it
  task automatic watch_idle(input string when);
    longint start [GATES];
    longint start_cycle;
    longint rises;

    @(negedge clk);
    $display("idle_clock_tb: %s, watching %0d cycles from cycle %0d", when, IDLE_CYCLES, cycle);
    start = edges;
    start_cycle = cycle;
    repeat (IDLE_CYCLES) @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) begin
      rises = edges[gate] - start[gate];
      if (rises != 0) begin
        fail($sformatf("%s: %s rose %0d times in %0d cycles", when, GATE_NAMES[gate], rises,
                       cycle - start_cycle));
      end
    end
    if (cycle - start_cycle != longint'(IDLE_CYCLES)) begin
      fail($sformatf("%s: the core clock rose %0d times in the window, expected %0d", when,
                     cycle - start_cycle, IDLE_CYCLES));
    end
    $display("idle_clock_tb: %s done at cycle %0d, %0d errors so far", when, cycle, errors);
  endtask

  // Wait until no gated clock has risen for QUIET_CYCLES cycles
  task automatic wait_quiet();
    longint previous [GATES];
    int quiet_for [GATES];
    int quiet;
    int waited;

    quiet_for = '{default: 0};
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < DRAIN_LIMIT) begin
      previous = edges;
      @(negedge clk);
      waited++;
      quiet = QUIET_CYCLES;
      for (int gate = 0; gate < GATES; gate++) begin
        quiet_for[gate] = edges[gate] == previous[gate] ? quiet_for[gate] + 1 : 0;
        quiet = quiet_for[gate] < quiet ? quiet_for[gate] : quiet;
      end
    end
    if (quiet >= QUIET_CYCLES) begin
      $display("idle_clock_tb: drained %0d cycles after the last record", waited - QUIET_CYCLES);
      return;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (quiet_for[gate] < QUIET_CYCLES) begin
        fail($sformatf("drain: %s still running %0d cycles after the last record",
                       GATE_NAMES[gate], waited));
      end
    end
  endtask

  initial begin
    longint start [GATES];

    void'($value$plusargs("force_test_enable=%s", forced));
    void'($value$plusargs("case=%s", stem));
    check_settings({stem, ".cfg"});
    read_words({stem, ".clu"}, clu_beats);
    read_words({stem, ".ray"}, ray_beats);
    read_words({stem, ".exp"}, expected);
    $display("idle_clock_tb: %s has %0d cluster beats, %0d ray beats, %0d records", stem,
             clu_beats.size(), ray_beats.size(), expected.size());
    force_test_enable();

    // Release the ring reset after eight ring cycles, then the core reset
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("idle_clock_tb: core reset released at cycle %0d", cycle);

    // Let the reset pipeline empty first, because every gate is enabled while
    // its unit's reset is asserted
    repeat (RESET_SETTLE) @(negedge clk);

    watch_idle("idle after reset");

    // Run the workload until the last record has left
    start = edges;
    sending = 1'b1;
    $display("idle_clock_tb: workload starts at cycle %0d", cycle);
    while (records < expected.size()) @(negedge clk);
    $display("idle_clock_tb: last record at cycle %0d", cycle);
    if (clu_next != clu_beats.size() || ray_next != ray_beats.size()) begin
      fail($sformatf("%0d of %0d cluster beats and %0d of %0d ray beats taken", clu_next,
                     clu_beats.size(), ray_next, ray_beats.size()));
    end
    wait_quiet();

    // Check that every gate ran, so the counters are seen to follow a live clock
    for (int gate = 0; gate < GATES; gate++) begin
      $display("idle_clock_tb: %-21s rose %0d times during the workload", GATE_NAMES[gate],
               edges[gate] - start[gate]);
      if (edges[gate] == start[gate]) begin
        fail($sformatf("workload: %s never rose", GATE_NAMES[gate]));
      end
    end

    watch_idle("idle after the workload");

    if (mismatches != 0) begin
      fail($sformatf("%0d of %0d records differ from %s.exp", mismatches, records, stem));
    end
    if (errors != 0) begin
      $display("IDLE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("IDLE PASS: %0d gated clocks quiet for %0d cycles after reset and after %0d records",
             GATES, IDLE_CYCLES, records);
    $finish;
  end

endmodule
