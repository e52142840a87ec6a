// Triangle setup unit test

module setup_tb;

  parameter int RAYS_PER_GROUP = 16;

  localparam int CLUSTER_WORDS = 1 << 14;
  localparam int LOAD_WORDS = 1 << 13;
  localparam int BATCH_WORDS = 1 << 11;
  localparam int CYCLE_LIMIT = 400000;
  localparam int IDLE_LIMIT = 5000;
  localparam int WARM_UP = 8;

  localparam int RANDOM_DELAY = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int PACED = 2;
  localparam int LONG_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic [1:0] cluster_full;
  logic [15:0] cluster_id [2];
  logic [8:0] cluster_vertices [2];
  logic [8:0] cluster_triangles [2];
  logic [1:0] cluster_last;
  logic [1:0] cluster_shadow;
  logic [1:0] cluster_release;
  logic setup_bank;
  logic setup_vertex_read;
  logic [7:0] setup_vertex_address;
  logic [63:0] setup_vertex_data;
  logic setup_index_read;
  logic [7:0] setup_index_address;
  logic [31:0] setup_index_data;
  logic [7:0] bias_constant;
  logic [3:0] bias_slope;
  logic [7:0] load_valid;
  logic [200:0] load_data;
  logic batch_valid;
  logic [15:0] batch_cluster_id;
  logic [4:0] batch_number;
  logic batch_group_end;
  logic batch_empty;
  logic batch_start;
  logic busy;

  rti_setup #(
    .RAYS_PER_GROUP (RAYS_PER_GROUP)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cluster_full         (cluster_full),
    .cluster_id           (cluster_id),
    .cluster_vertices     (cluster_vertices),
    .cluster_triangles    (cluster_triangles),
    .cluster_last         (cluster_last),
    .cluster_shadow       (cluster_shadow),
    .cluster_release      (cluster_release),
    .setup_bank           (setup_bank),
    .setup_vertex_read    (setup_vertex_read),
    .setup_vertex_address (setup_vertex_address),
    .setup_vertex_data    (setup_vertex_data),
    .setup_index_read     (setup_index_read),
    .setup_index_address  (setup_index_address),
    .setup_index_data     (setup_index_data),
    .bias_constant        (bias_constant),
    .bias_slope           (bias_slope),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .batch_valid          (batch_valid),
    .batch_cluster_id     (batch_cluster_id),
    .batch_number         (batch_number),
    .batch_group_end      (batch_group_end),
    .batch_empty          (batch_empty),
    .batch_start          (batch_start),
    .busy                 (busy)
  );

  // Read the vectors

  logic [63:0] cluster_memory [CLUSTER_WORDS];
  logic [200:0] load_memory [LOAD_WORDS];
  logic [31:0] batch_memory [BATCH_WORDS];
  string directory;
  int cluster_count;
  int load_count;
  int batch_count;
  int cluster_start [1024];
  int first_of_batch [BATCH_WORDS];
  int load_entry [LOAD_WORDS];

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int load_seen = 0;
  int started = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("setup_tb: FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("setup_tb: RAYS_PER_GROUP=%0d, %0d loads and %0d batches in %0d cycles",
             RAYS_PER_GROUP, load_seen, started, cycle);
    $display("setup_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "setup_tb: failed");
    $finish;
  endtask

  function automatic logic [8:0] header_vertices(int cluster);
    return cluster_memory[cluster_start[cluster]][24:16];
  endfunction

  function automatic logic [8:0] header_triangles(int cluster);
    return cluster_memory[cluster_start[cluster]][33:25];
  endfunction

  initial begin
    int position;
    int loads;

    if (!$value$plusargs("vectors=%s", directory)) directory = "tests/cases/setup";
    $display("setup_tb: RAYS_PER_GROUP=%0d, vectors from %s", RAYS_PER_GROUP, directory);
    $readmemh({directory, "/clusters.hex"}, cluster_memory);
    $readmemh({directory, "/loads.hex"}, load_memory);
    $readmemh({directory, "/batches.hex"}, batch_memory);

    // Stop on a missing or short file, which leaves X behind
    if ($isunknown(cluster_memory[0]) || $isunknown(cluster_memory[1])
        || cluster_memory[1][63:32] != 32'h53455455 || cluster_memory[0] >= CLUSTER_WORDS) begin
      $fatal(1, "setup_tb: clusters.hex missing or malformed");
    end
    if ($isunknown(load_memory[0]) || load_memory[0] >= LOAD_WORDS || load_memory[0] == 0) begin
      $fatal(1, "setup_tb: loads.hex missing or malformed");
    end
    if ($isunknown(batch_memory[0]) || batch_memory[0] >= BATCH_WORDS || batch_memory[0] == 0) begin
      $fatal(1, "setup_tb: batches.hex missing or malformed");
    end
    if ($isunknown(cluster_memory[cluster_memory[0]]) || $isunknown(load_memory[load_memory[0]])
        || $isunknown(batch_memory[batch_memory[0]])) begin
      $fatal(1, "setup_tb: vector files end early");
    end

    cluster_count = int'(cluster_memory[1][31:0]);
    load_count = int'(load_memory[0]);
    batch_count = int'(batch_memory[0]);

    // Index the clusters
    position = 2;
    for (int cluster = 0; cluster < cluster_count; cluster++) begin
      if (cluster_memory[position][63:48] != 16'hC1C1) $fatal(1, "setup_tb: bad cluster header");
      cluster_start[cluster] = position;
      position += 1 + int'(header_vertices(cluster)) + int'(header_triangles(cluster));
    end
    if (position != int'(cluster_memory[0]) + 1) $fatal(1, "setup_tb: cluster sizes disagree");

    // Find the first load of every batch entry
    loads = 0;
    for (int entry = 1; entry <= batch_count; entry++) begin
      first_of_batch[entry] = loads;
      if (!batch_memory[entry][22]) begin
        for (int load = loads; load < loads + 8 && load < LOAD_WORDS; load++) load_entry[load] = entry;
        loads += 8;
      end
    end
    if (loads != load_count) $fatal(1, "setup_tb: load and batch files disagree");
    $display("setup_tb: %0d clusters, %0d loads, %0d batches", cluster_count, load_count,
             batch_count);
  end

  // Draw deterministic random numbers. Intake and feeder use their own
  // streams, so every simulator sees the same sequence.
  logic [31:0] random_state [2] = '{32'h2545F491, 32'h9E3779B9};

  function automatic int next_random(int stream, int limit);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return int'(random_state[stream] % limit);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Fill bank pairs 0, 1, 0 and on, one cluster at a time

  logic [63:0] vertex_bank [2][256];
  logic [31:0] index_bank [2][256];
  int bank_cluster [2];
  int next_fill = 0;
  int fill_timer = -1;
  int fill_bank = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cluster_full <= '0;
      fill_timer <= -1;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (cluster_release[bank]) begin
          if (!cluster_full[bank]) fail("release of a bank that is not full");
          cluster_full[bank] <= 1'b0;
        end
      end

      // Take max(V, T) beats and a little slack for the body
      if (fill_timer < 0 && next_fill < cluster_count && !cluster_full[next_fill % 2]
          && !cluster_release[next_fill % 2]) begin
        int vertices;
        int triangles;

        vertices = int'(header_vertices(next_fill));
        triangles = int'(header_triangles(next_fill));
        fill_bank = next_fill % 2;
        fill_timer = (vertices > triangles ? vertices : triangles) + next_random(0, 4);
      end else if (fill_timer == 0) begin
        int header;
        int vertices;
        int triangles;

        header = cluster_start[next_fill];
        vertices = int'(header_vertices(next_fill));
        triangles = int'(header_triangles(next_fill));
        for (int entry = 0; entry < 256; entry++) begin
          vertex_bank[fill_bank][entry] = entry < vertices ? cluster_memory[header + 1 + entry]
                                                           : {next_random(0, 1 << 30), 34'h2AAAAAAAA};
          index_bank[fill_bank][entry] = entry < triangles
            ? cluster_memory[header + 1 + vertices + entry][31:0] : 32'hDEAD_BEEF;
        end
        cluster_id[fill_bank] <= cluster_memory[header][15:0];
        cluster_vertices[fill_bank] <= 9'(vertices);
        cluster_triangles[fill_bank] <= 9'(triangles);
        cluster_last[fill_bank] <= cluster_memory[header][34];
        cluster_shadow[fill_bank] <= cluster_memory[header][35];
        cluster_full[fill_bank] <= 1'b1;
        bank_cluster[fill_bank] = next_fill;
        next_fill++;
        fill_timer = -1;
      end else if (fill_timer > 0) begin
        fill_timer--;
      end
    end
  end

  // Return read data in the cycle after the read
  always @(posedge clk) begin
    if (setup_vertex_read) begin
      setup_vertex_data <= vertex_bank[setup_bank][setup_vertex_address];
      if (!cluster_full[setup_bank]) fail("vertex read of a bank that setup does not own");
      if ({1'b0, setup_vertex_address} >= cluster_vertices[setup_bank]) fail("vertex read past V");
    end
    if (setup_index_read) begin
      setup_index_data <= index_bank[setup_bank][setup_index_address];
      if (!cluster_full[setup_bank]) fail("index read of a bank that setup does not own");
      if ({1'b0, setup_index_address} >= cluster_triangles[setup_bank]) fail("index read past T");
    end
  end

  // Show the next cluster's bias once a cluster with triangles has started.
  // A cluster without triangles has no loads, so its bias does not matter.
  int bias_cluster;

  function automatic int next_with_triangles(int after);
    int cluster = after + 1;
    while (cluster < cluster_count && header_triangles(cluster) == 0) cluster++;
    return cluster;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      bias_cluster = next_with_triangles(-1);
    end else if (setup_index_read && setup_index_address == 0) begin
      if (bank_cluster[setup_bank] != bias_cluster) fail("clusters started out of order");
      bias_cluster = next_with_triangles(bank_cluster[setup_bank]);
    end
    if (bias_cluster < cluster_count) begin
      bias_constant <= cluster_memory[cluster_start[bias_cluster]][43:36];
      bias_slope <= cluster_memory[cluster_start[bias_cluster]][47:44];
    end else begin
      bias_constant <= 8'hA5;
      bias_slope <= 4'h9;
    end
  end

  // Take batches and check loads and entries

  int last_load_cycle = -1;
  int countdown = 0;
  logic armed = 1'b0;
  logic start_ready;
  logic [31:0] entry;
  int mode;
  int last_start = 0;
  int last_progress = 0;
  int measured = 0;
  int late_batches = 0;
  int late_cycles = 0;
  int first_measured_start = -1;
  int last_measured_start = -1;
  logic previous_batch_valid = 1'b0;
  logic previous_start = 1'b0;
  logic [22:0] previous_fields;

  assign entry = batch_memory[started + 1];
  assign mode = int'(entry[27:24]);
  assign batch_start = batch_valid && start_ready;

  always_comb begin
    if (started >= batch_count || !batch_valid) begin
      start_ready = 1'b0;
    end else if (mode == BACK_TO_BACK) begin
      start_ready = 1'b1;
    end else if (mode == PACED) begin
      start_ready = cycle >= last_start + RAYS_PER_GROUP;
    end else begin
      start_ready = armed && countdown == 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      // Check each load, its tile and that its batch may load
      if (load_valid != '0) begin
        int tile;

        tile = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) if (load_valid[bit_index]) tile = bit_index;
        if (!$onehot(load_valid)) fail("load_valid is not one-hot");
        if (load_seen >= load_count) begin
          fail("more loads than expected");
        end else begin
          if (tile != load_seen % 8) begin
            fail($sformatf("load %0d went to tile %0d", load_seen, tile));
          end else if (load_data !== load_memory[load_seen + 1]) begin
            fail($sformatf("load %0d: got %h expected %h", load_seen, load_data,
                           load_memory[load_seen + 1]));
          end else begin
            passed++;
          end
          if (started < load_entry[load_seen] - 1) begin
            fail($sformatf("load %0d before the batch ahead of it started", load_seen));
          end
        end
        load_seen++;
        last_load_cycle = cycle;
        last_progress = cycle;
      end

      // Check each entry once its eighth load has left the register
      if (previous_start && batch_valid) fail("batch_valid held after batch_start");
      if (batch_valid) begin
        if (started >= batch_count) begin
          fail("more batches than expected");
        end else if (!previous_batch_valid) begin
          if (batch_cluster_id != entry[15:0] || batch_group_end != entry[21]
              || batch_empty != entry[22] || (!entry[22] && batch_number != entry[20:16])) begin
            fail($sformatf("batch %0d: got id %h number %0d end %0d empty %0d, expected %h",
                           started, batch_cluster_id, batch_number, batch_group_end, batch_empty,
                           entry));
          end else begin
            passed++;
          end
          if (!entry[22] && load_seen != first_of_batch[started + 1] + 8) begin
            fail($sformatf("batch %0d offered after %0d of its loads", started,
                           load_seen - first_of_batch[started + 1]));
          end
          if (last_load_cycle == cycle) fail("batch offered with its last load");
        end else if ({batch_cluster_id, batch_number, batch_group_end, batch_empty}
                     != previous_fields) begin
          fail("batch fields changed while valid");
        end
      end

      // Count random delays from the first cycle of batch_valid
      if (batch_start) begin
        armed <= 1'b0;
      end else if (batch_valid && !armed) begin
        armed <= 1'b1;
        countdown <= mode == LONG_DELAY ? 20 + next_random(1, 80) : next_random(1, 16);
      end else if (armed && countdown > 0) begin
        countdown <= countdown - 1;
      end

      // Measure the paced strips against one batch per RAYS_PER_GROUP cycles
      if (batch_start) begin
        if (entry[23]) begin
          if (measured >= WARM_UP) begin
            if (cycle > last_start + RAYS_PER_GROUP) begin
              late_batches++;
              late_cycles += cycle - last_start - RAYS_PER_GROUP;
            end
            if (first_measured_start < 0) first_measured_start = cycle;
            last_measured_start = cycle;
          end
          measured++;
        end
        last_start = cycle;
        last_progress = cycle;
        started++;
      end

      previous_batch_valid <= batch_valid;
      previous_start <= batch_start;
      previous_fields <= {batch_cluster_id, batch_number, batch_group_end, batch_empty};
    end
  end

  // Check that activity shows on busy, which enables the root clock gate
  always @(posedge clk) begin
    if (rst_n && !busy && (load_valid != '0 || batch_valid || cluster_release != '0
                           || setup_vertex_read || setup_index_read)) begin
      fail("activity while busy is low");
    end
  end

  // Run until every load and entry is seen

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    while (started < batch_count || load_seen < load_count) begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
        finish_run();
      end
      if (cycle > last_progress + IDLE_LIMIT) begin
        fail($sformatf("no progress, %0d loads and %0d batches done", load_seen, started));
        finish_run();
      end
    end

    // Drain, then busy must be low
    repeat (200) @(posedge clk);
    if (busy || cluster_full != '0) fail("setup still busy or holding a bank at the end");
    else passed++;

    // Report the paced throughput
    if (last_measured_start <= first_measured_start) begin
      fail("no paced batches measured");
    end else begin
      real average;

      average = real'(last_measured_start - first_measured_start)
              / real'(measured - WARM_UP - 1);
      $display("setup_tb: paced strips, %0d batches measured, %.2f cycles per batch for n = %0d, %0d late (%0d cycles)",
               measured - WARM_UP, average, RAYS_PER_GROUP, late_batches, late_cycles);
      if (late_batches != 0) fail("eight loads did not fit in n cycles");
      else passed++;
    end
    finish_run();
  end

endmodule
