// Kickapoo-RTI top-level bench

module kickapoo_rti_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string FOLDER = "tests/cases/bench/";
  localparam int ERROR_LIMIT = 30;
  localparam int MAX_SEGMENTS = 4;
  localparam int RESET_GRACE = 8;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RING_SYNC_STAGES = 3;
  localparam int RING_TIMEOUT = 200;
  localparam int SETTLE_TRIES = 40;

  localparam logic [1:0] READ = 2'd0, WRITE = 2'd1, REPLY = 2'd2, OTHER = 2'd3;
  localparam logic [5:0] ID = 6'd0, BIAS = 6'd1, DISCARDS = 6'd2, GROUPS = 6'd3,
                         SCRATCH = 6'd4, PARAMS = 6'd5;
  localparam logic [31:0] ID_VALUE = 32'h4B52_5449;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_valid = 1'b0;
  wire clu_ready;
  logic [127:0] clu_data = '0;
  logic ray_valid = 1'b0;
  wire ray_ready;
  logic [127:0] ray_data = '0;
  wire hit_valid;
  logic hit_ready = 1'b0;
  wire [63:0] hit_data;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  kickapoo_rti dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .clu_valid(clu_valid), .clu_ready(clu_ready), .clu_data(clu_data),
    .ray_valid(ray_valid), .ray_ready(ray_ready), .ray_data(ray_data),
    .hit_valid(hit_valid), .hit_ready(hit_ready), .hit_data(hit_data),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run settings
  string test = "";
  string stem = "";
  int seed = 1;
  real period_ns = 0.943;
  int rays_per_group = 0;
  bit has_bias = 1'b0;
  logic [31:0] bias_value = '0;
  int segments = 0;
  int segment_clu_end [MAX_SEGMENTS] = '{default: 0};
  int segment_ray_end [MAX_SEGMENTS] = '{default: 0};
  int segment_exp_end [MAX_SEGMENTS] = '{default: 0};
  int segment_groups [MAX_SEGMENTS] = '{default: 0};
  int segment_discards [MAX_SEGMENTS] = '{default: 0};
  int clu_gap_chance = 0;
  int ray_gap_chance = 0;
  int gap_longest = 1;
  int pause_chance = 0;
  int pause_cycles = 0;
  int stall_chance = 0;
  int holdoff_chance = 0;
  int holdoff_shortest = 0;
  int holdoff_longest = 0;
  int window_first = -1;
  int window_last = -1;
  int window_pairs = 0;
  int idle_cycles = 0;
  int cut_clu = 0;
  int cut_ray = 0;
  int cut_records = 0;
  int unspecified_first = -1;
  int unspecified_count = 0;
  int cut_header_clu [2] = '{default: 0};
  int cut_header_ray [2] = '{default: 0};
  int watchdog_cycles = 0;
  bit settings_loaded = 1'b0;

  logic [127:0] clu_beats [$];
  logic [127:0] ray_beats [$];
  logic [127:0] expected [$];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR [%0.1f ns] %s", $realtime, message);
    if (errors == ERROR_LIMIT)
      $display("ERROR further errors are not printed");
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, stem);
    $finish;
  endtask

  // xorshift, seeded from +seed
  int unsigned traffic_state = 32'h2545_F491;
  int unsigned ring_state = 32'h9E37_79B9;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int permille);
    return permille > 0 && (next_random(state) % 1000) < permille;
  endfunction

  function automatic int pick(inout int unsigned state, input int lowest, input int highest);
    return lowest + int'(next_random(state) % (highest - lowest + 1));
  endfunction

  // file reading
  function automatic bit blank_or_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")
        return 1'b1;
      if (!(line[i] inside {" ", "\t", "\n", "\r"}))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit hex_line(string line);
    int digits = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})
        digits++;
      else if (!(line[i] inside {"\n", "\r"}))
        return 1'b0;
    end
    return digits > 0 && digits <= 32;
  endfunction

  task automatic read_words(input string path, ref logic [127:0] words [$]);
    int fd;
    int number = 0;
    string line;
    logic [127:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      if (blank_or_comment(line))
        continue;
      if (!hex_line(line) || $sscanf(line, "%h", word) != 1)
        fail($sformatf("%s line %0d is not a hex word: %s", path, number, line));
      else
        words.push_back(word);
    end
    $fclose(fd);
  endtask

  // split a settings line into its key and numbers, with fields -1 for a bad number
  function automatic void split_setting(string line, output string key, output int value [5],
                                        output int fields);
    string word = "";
    fields = 0;
    key = "";
    value = '{default: 0};
    for (int i = 0; i <= line.len(); i++) begin
      if (i < line.len() && !(line[i] inside {" ", "\t", "\n", "\r"})) begin
        word = {word, string'(line[i])};
        continue;
      end
      if (word.len() == 0)
        continue;
      if (fields == 0)
        key = word;
      else if (fields > 5)
        fields = -100;
      else begin
        for (int k = 0; k < word.len(); k++)
          if (!(word[k] inside {["0":"9"]}))
            fields = -100;
        value[fields - 1] = word.atoi();
      end
      fields++;
      word = "";
    end
    if (fields < 0)
      fields = -1;
  endfunction

  task automatic read_settings(input string path);
    int fd;
    int number = 0;
    int fields;
    bit ended = 1'b0;
    string line;
    string key;
    int value [5];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      if (blank_or_comment(line))
        continue;
      split_setting(line, key, value, fields);
      if (ended)
        fail($sformatf("%s line %0d follows the end line", path, number));
      else if (key == "rays_per_group" && fields == 2)
        rays_per_group = value[0];
      else if (key == "bias" && fields == 2) begin
        has_bias = 1'b1;
        bias_value = value[0];
      end else if (key == "segment" && fields == 6 && segments < MAX_SEGMENTS) begin
        segment_clu_end[segments] = value[0];
        segment_ray_end[segments] = value[1];
        segment_exp_end[segments] = value[2];
        segment_groups[segments] = value[3];
        segment_discards[segments] = value[4];
        segments++;
      end else if (key == "gaps" && fields == 4) begin
        clu_gap_chance = value[0];
        ray_gap_chance = value[1];
        gap_longest = value[2] > 0 ? value[2] : 1;
      end else if (key == "ray_pause" && fields == 3) begin
        pause_chance = value[0];
        pause_cycles = value[1];
      end else if (key == "hit_stall" && fields == 5) begin
        stall_chance = value[0];
        holdoff_chance = value[1];
        holdoff_shortest = value[2];
        holdoff_longest = value[3];
      end else if (key == "window" && fields == 4) begin
        window_first = value[0];
        window_last = value[1];
        window_pairs = value[2];
      end else if (key == "idle_cycles" && fields == 2)
        idle_cycles = value[0];
      else if (key == "cut" && fields == 4) begin
        cut_clu = value[0];
        cut_ray = value[1];
        cut_records = value[2];
      end else if (key == "unspecified" && fields == 3) begin
        unspecified_first = value[0];
        unspecified_count = value[1];
      end else if (key == "cut_header" && fields == 5) begin
        cut_header_clu = '{value[0], value[2]};
        cut_header_ray = '{value[1], value[3]};
      end else if (key == "watchdog_cycles" && fields == 2)
        watchdog_cycles = value[0];
      else if (key == "end" && fields == 1)
        ended = 1'b1;
      else
        fail($sformatf("%s line %0d is not understood: %s", path, number, line));
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("%s has no end line", path));
    if (segments == 0 || rays_per_group == 0 || watchdog_cycles == 0)
      fail($sformatf("%s lacks segments, rays_per_group or watchdog_cycles", path));
  endtask

  // clocks
  initial begin
    wait (settings_loaded);
    forever begin
      #(period_ns - $floor(period_ns * 500.0) / 1000.0) clk = 1'b1;
      #($floor(period_ns * 500.0) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #1.313;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // core side: sources, hit sink and protocol checks, all on one edge
  longint cycle = 0;
  int reset_age = 0;
  bit core_hold = 1'b1;
  bit core_settling = 1'b0;

  int clu_next = 0;
  int clu_stop = 0;
  int clu_gap = 0;
  bit clu_junk = 1'b0;
  int clu_junk_end = 0;
  logic clu_valid_next = 1'b0;
  logic [127:0] clu_data_next = '0;

  int ray_next = 0;
  int ray_stop = 0;
  int ray_gap = 0;
  bit ray_junk = 1'b0;
  int ray_junk_end = 0;
  logic ray_valid_next = 1'b0;
  logic [127:0] ray_data_next = '0;

  logic hit_ready_next = 1'b0;
  int holdoff = 0;
  bit hit_offered = 1'b0;
  logic [63:0] hit_offered_data = '0;

  int exp_next = 0;
  int exp_end = 0;
  int records_taken = 0;
  int groups_done = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  logic [7:0] open_tags [$];

  // run and progress watchdogs
  initial begin
    wait (settings_loaded);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: %s did not finish within %0d cycles", stem, watchdog_cycles));
    finish_run();
  end

  longint last_progress = 0;

  initial begin
    wait (settings_loaded);
    forever begin
      repeat (256) @(negedge clk);
      if (test != "idle" && cycle - last_progress > holdoff_longest + 4000) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - last_progress));
        finish_run();
      end
    end
  end

  function automatic string describe(logic [63:0] record);
    return $sformatf("hit %0d tag %02h slot %0d cluster %04h triangle %0d depth %06h",
                     record[63], record[61:54], record[53:48], record[47:32],
                     record[31:24], record[23:0]);
  endfunction

  function automatic void take_record(logic [63:0] record);
    if (exp_next >= exp_end) begin
      fail($sformatf("unexpected record %016h (%s)", record, describe(record)));
      return;
    end
    if (exp_next >= unspecified_first && exp_next < unspecified_first + unspecified_count) begin
      if (record[61:48] !== expected[exp_next][61:48])
        fail($sformatf("record %0d after a cut cluster: expected tag %02h slot %0d, got %016h (%s)",
                       exp_next, expected[exp_next][61:54], expected[exp_next][53:48], record,
                       describe(record)));
    end else if (record !== expected[exp_next][63:0])
      fail($sformatf("record %0d mismatch: expected %016h (%s), got %016h (%s)", exp_next,
                     expected[exp_next][63:0], describe(expected[exp_next][63:0]), record,
                     describe(record)));
    if (exp_next == window_first) begin
      window_start_cycle = cycle;
      window_start_ns = $realtime;
    end
    if (exp_next == window_last) begin
      window_end_cycle = cycle;
      window_end_ns = $realtime;
    end
    exp_next++;
    records_taken++;
    if (exp_next == exp_end || expected[exp_next][53:48] == 0) begin
      groups_done++;
      $display("[%0.1f ns] group %0d done at record %0d of %0d", $realtime, groups_done,
               exp_next, expected.size());
    end
  endfunction

  // a cluster header needs a group still waiting for clusters
  function automatic void note_cluster_header(logic [127:0] beat);
    if (open_tags.size() == 0)
      fail($sformatf("cluster header %032h accepted while no group waits for clusters", beat));
    else if (beat[125:118] == open_tags[0] && beat[126])
      void'(open_tags.pop_front());
  endfunction

  function automatic int draw_gap(int permille);
    return chance(traffic_state, permille) ? pick(traffic_state, 1, gap_longest) : 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // outputs held low in reset, once the reset has reached them
    if (!rst_n) begin
      if (reset_age >= RESET_GRACE) begin
        if (clu_ready)
          fail("clu_ready high during reset");
        if (ray_ready)
          fail("ray_ready high during reset");
        if (hit_valid)
          fail("hit_valid high during reset");
      end
      reset_age++;
    end else
      reset_age = 0;

    // offered records stay unchanged until taken
    if (!rst_n)
      hit_offered = 1'b0;
    else begin
      if (hit_offered && !hit_valid)
        fail($sformatf("hit_valid fell while record %016h was not taken", hit_offered_data));
      else if (hit_offered && hit_data !== hit_offered_data)
        fail($sformatf("hit_data changed from %016h to %016h while offered", hit_offered_data,
                       hit_data));
      if (hit_valid && hit_ready)
        take_record(hit_data);
      hit_offered = hit_valid && !hit_ready;
      hit_offered_data = hit_data;
    end

    if ((clu_valid && clu_ready) || (ray_valid && ray_ready) || (hit_valid && hit_ready)
        || ring_in_valid || ring_out_valid)
      last_progress = cycle;

    // transfers on the input ports
    if (clu_valid && clu_ready) begin
      if (clu_data[127])
        note_cluster_header(clu_data);
      clu_next++;
      clu_gap = draw_gap(clu_gap_chance);
    end
    if (ray_valid && ray_ready) begin
      if (ray_data[127])
        open_tags.push_back(ray_data[126:119]);
      ray_next++;
      if (ray_next < ray_beats.size() && ray_beats[ray_next][127]
          && chance(traffic_state, pause_chance))
        ray_gap = pause_cycles;
      else
        ray_gap = draw_gap(ray_gap_chance);
    end

    // after a core reset, finish the cut beat sequence, then go to the next segment
    if (clu_junk && (clu_next >= clu_junk_end || clu_beats[clu_next][127])) begin
      clu_next = clu_junk_end;
      clu_junk = 1'b0;
    end
    if (ray_junk && (ray_next >= ray_junk_end || ray_beats[ray_next][127])) begin
      ray_next = ray_junk_end;
      ray_junk = 1'b0;
    end

    // next cluster beat
    if (core_hold)
      clu_valid_next = 1'b0;
    else if (clu_valid && !clu_ready)
      clu_valid_next = 1'b1;
    else if (clu_gap > 0) begin
      clu_gap--;
      clu_valid_next = 1'b0;
    end else if (clu_next < clu_stop) begin
      clu_valid_next = 1'b1;
      clu_data_next = clu_beats[clu_next];
    end else
      clu_valid_next = 1'b0;

    // next ray beat
    if (core_hold)
      ray_valid_next = 1'b0;
    else if (ray_valid && !ray_ready)
      ray_valid_next = 1'b1;
    else if (ray_gap > 0) begin
      ray_gap--;
      ray_valid_next = 1'b0;
    end else if (ray_next < ray_stop) begin
      ray_valid_next = 1'b1;
      ray_data_next = ray_beats[ray_next];
    end else
      ray_valid_next = 1'b0;

    // next hit_ready
    if (core_hold)
      hit_ready_next = 1'b0;
    else if (holdoff > 0) begin
      holdoff--;
      hit_ready_next = 1'b0;
    end else if (chance(traffic_state, holdoff_chance)) begin
      holdoff = pick(traffic_state, holdoff_shortest, holdoff_longest);
      hit_ready_next = 1'b0;
    end else
      hit_ready_next = !chance(traffic_state, stall_chance);
  end

  always @(negedge clk) begin
    clu_valid <= clu_valid_next;
    clu_data <= clu_data_next;
    ray_valid <= ray_valid_next;
    ray_data <= ray_data_next;
    hit_ready <= hit_ready_next;
  end

  // ring node output against the flit that went in a cycle earlier
  longint ring_cycle = 0;
  bit ring_checking = 1'b0;
  int ring_low_cycles = 0;
  int ring_fall_age = 0;
  int ring_release_age = 0;
  bit ring_prev_valid = 1'b0;
  bit ring_prev_entering = 1'b0;
  bit ring_prev_reset = 1'b0;
  logic [47:0] ring_prev_flit = '0;
  bit ring_open = 1'b0;
  bit ring_open_lost = 1'b0;
  logic [47:0] ring_open_flit = '0;
  int ring_replies = 0;
  logic [47:0] ring_reply = '0;
  longint ring_reply_cycle = 0;
  int ring_busy_replies = 0;
  int ring_reset_busy_replies = 0;
  int ring_swapped_replies = 0;
  int ring_lost_requests = 0;
  bit ring_lost_guard = 1'b0;
  logic [5:0] ring_lost_address = '0;

  function automatic logic [47:0] flit(logic [1:0] kind, logic [5:0] hop, logic [1:0] status,
                                       logic [5:0] address, logic [31:0] data);
    return {kind, hop, status, address, data};
  endfunction

  function automatic logic [47:0] busy_reply(logic [47:0] request);
    return flit(REPLY, 6'd0, 2'd3, request[37:32], request[31:0]);
  endfunction

  function automatic string shown_output();
    return ring_out_valid ? $sformatf("%012h", ring_out_data) : "nothing";
  endfunction

  function automatic void expect_flit(logic [47:0] want, string what);
    if (!ring_out_valid)
      fail($sformatf("%s %012h did not come out of the ring node", what, want));
    else if (ring_out_data !== want)
      fail($sformatf("%s: expected %012h, got %012h", what, want, ring_out_data));
  endfunction

  function automatic void accept_reply(bit immediate);
    logic [47:0] out = ring_out_data;
    if (ring_open_lost)
      fail($sformatf("reply %012h to request %012h, which was taken as the ring reset began",
                     out, ring_open_flit));
    else if (out[47:46] != REPLY || out[45:40] != 0 || out[37:32] != ring_open_flit[37:32])
      fail($sformatf("reply %012h does not answer request %012h", out, ring_open_flit));
    else if (immediate && out[39:38] != 2'd1)
      fail($sformatf("reply %012h to request %012h left in the next cycle with status %0d",
                     out, ring_open_flit, out[39:38]));
    else if (out[39:38] == 2'd1 && out[31:0] !== ring_open_flit[31:0])
      fail($sformatf("status 1 reply %012h does not carry the data of request %012h", out,
                     ring_open_flit));
    ring_open = 1'b0;
    ring_open_lost = 1'b0;
    ring_reply = out;
    ring_reply_cycle = ring_cycle;
    ring_replies++;
  endfunction

  // a request met while the node is in reset is answered at once and closes nothing
  function automatic void accept_reset_busy(logic [47:0] request);
    if (!ring_out_valid || ring_out_data !== busy_reply(request)) begin
      fail($sformatf("request %012h while the ring node is in reset: expected %012h, got %s",
                     request, busy_reply(request), shown_output()));
      return;
    end
    ring_reply = ring_out_data;
    ring_reply_cycle = ring_cycle;
    ring_replies++;
    ring_reset_busy_replies++;
  endfunction

  // take a request into the node, where one taken as the ring reset begins is lost
  function automatic void take_request(logic [47:0] request, bit entering);
    ring_open = 1'b1;
    ring_open_flit = request;
    ring_open_lost = entering;
    if (entering) begin
      ring_lost_requests++;
      $display("[%0.1f ns] request %012h taken as the ring reset begins, so it is lost",
               $realtime, request);
    end
  endfunction

  // behind an open request, either a busy reply or the waiting reply, which frees the node
  function automatic void accept_behind_open(logic [47:0] request, bit entering);
    if (ring_out_valid && ring_out_data === busy_reply(request))
      ring_busy_replies++;
    else if (ring_out_valid && ring_out_data[47:46] == REPLY && ring_out_data[39:38] != 2'd3) begin
      accept_reply(1'b0);
      take_request(request, entering);
      ring_swapped_replies++;
    end else
      fail($sformatf("request %012h behind open %012h: expected %012h or the waiting reply, got %s",
                     request, ring_open_flit, busy_reply(request), shown_output()));
  endfunction

  always @(posedge ring_clk) begin
    bit node_entering;
    bit node_reset;
    ring_cycle++;

    // skip the output until the power-up reset has reached it
    if (!ring_checking) begin
      if (ring_rst_n)
        fail($sformatf("ring_rst_n rose after %0d ring cycles of power-up reset", ring_low_cycles));
      ring_low_cycles++;
      ring_checking = ring_rst_n || ring_low_cycles > RESET_GRACE;
    end

    if (ring_checking) begin
      // drop the open request once the node's reset has begun
      if (ring_prev_reset) begin
        if (ring_lost_guard && ring_out_valid && ring_out_data[47:46] == REPLY
            && ring_out_data[37:32] == ring_lost_address)
          fail($sformatf("reply %012h to the request open at the ring reset", ring_out_data));
        ring_open = 1'b0;
        ring_open_lost = 1'b0;
      end

      if (ring_prev_valid) begin
        if (ring_prev_flit[47:46] == REPLY || ring_prev_flit[47:46] == OTHER)
          expect_flit(ring_prev_flit, "passing flit");
        else if (ring_prev_flit[45:40] != 0)
          expect_flit({ring_prev_flit[47:46], ring_prev_flit[45:40] - 6'd1,
                       ring_prev_flit[39:0]}, "forwarded request");
        else if (ring_prev_reset)
          accept_reset_busy(ring_prev_flit);
        else if (ring_open)
          accept_behind_open(ring_prev_flit, ring_prev_entering);
        else if (ring_out_valid) begin
          take_request(ring_prev_flit, 1'b0);
          accept_reply(1'b1);
        end else
          take_request(ring_prev_flit, ring_prev_entering);
      end else if (ring_out_valid) begin
        if (ring_open)
          accept_reply(1'b0);
        else
          fail($sformatf("unexpected flit %012h from the ring node", ring_out_data));
      end
    end

    // follow the node's reset through its synchronizer on both edges of ring_rst_n
    if (!ring_rst_n) begin
      if (ring_fall_age <= RING_SYNC_STAGES)
        ring_fall_age++;
      ring_release_age = 0;
    end else begin
      ring_fall_age = 0;
      if (ring_release_age <= RING_SYNC_STAGES)
        ring_release_age++;
    end
    node_entering = !ring_rst_n && ring_fall_age <= RING_SYNC_STAGES;
    node_reset = !ring_rst_n ? !node_entering : ring_release_age <= RING_SYNC_STAGES;

    ring_prev_valid = ring_in_valid;
    ring_prev_flit = ring_in_data;
    ring_prev_entering = node_entering;
    ring_prev_reset = node_reset;
  end

  // ring master
  task automatic ring_send(logic [47:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_quiet();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_reply(int earlier, string what, output bit answered);
    answered = ring_replies != earlier;
    for (int i = 0; i < RING_TIMEOUT && !answered; i++) begin
      @(negedge ring_clk);
      answered = ring_replies != earlier;
    end
    // the node lost the request, so stop waiting for its reply
    if (!answered) begin
      fail($sformatf("no reply to %s within %0d ring cycles", what, RING_TIMEOUT));
      ring_open = 1'b0;
    end
  endtask

  bit ring_answered = 1'b0;

  function automatic string access_name(logic [1:0] kind);
    return kind == READ ? "read" : "write";
  endfunction

  task automatic ring_access(logic [1:0] kind, logic [5:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    int earlier = ring_replies;
    bit answered;
    ring_send(flit(kind, 6'd0, 2'd0, address, data));
    ring_quiet();
    ring_wait_reply(earlier, $sformatf("%s of register %0d", access_name(kind), address),
                    answered);
    ring_answered = answered;
    status = ring_reply[39:38];
    value = ring_reply[31:0];
  endtask

  // an access that may see status 3 while the ring node leaves reset, or 1 while the core does
  bit ring_settling = 1'b0;

  task automatic register_access(logic [1:0] kind, logic [5:0] address, logic [31:0] data,
                                 output logic [1:0] status, output logic [31:0] value);
    int tries = 0;
    do begin
      if (tries > 0)
        repeat (2) @(negedge ring_clk);
      ring_access(kind, address, data, status, value);
      tries++;
    end while (ring_answered && tries < SETTLE_TRIES
               && ((status == 2'd3 && ring_settling) || (status == 2'd1 && core_settling)));
    if (!ring_answered)
      return;
    if (tries > 1)
      $display("[%0.1f ns] %s of register %0d answered with status %0d on try %0d", $realtime,
               access_name(kind), address, status, tries);
    if (status == 2'd3)
      fail($sformatf("register %0d: status 3 (busy) from a lone request %s", address,
                     ring_settling ? $sformatf("after %0d tries", tries) : "with no ring reset"));
    else if (status == 2'd1)
      fail($sformatf("register %0d: status 1 (core in reset) with the core running", address));
    else if (status == 2'd0) begin
      core_settling = 1'b0;
      ring_settling = 1'b0;
    end
  endtask

  task automatic check_read(logic [5:0] address, logic [31:0] want, string name);
    logic [1:0] status;
    logic [31:0] value;
    register_access(READ, address, '0, status, value);
    if (!ring_answered)
      return;
    if (status != 2'd0)
      fail($sformatf("read of %s: status %0d", name, status));
    else if (value !== want)
      fail($sformatf("read of %s: expected %08h, got %08h", name, want, value));
    else
      $display("[%0.1f ns] %s reads %08h", $realtime, name, value);
  endtask

  task automatic check_write(logic [5:0] address, logic [31:0] data, string name);
    logic [1:0] status;
    logic [31:0] value;
    register_access(WRITE, address, data, status, value);
    if (!ring_answered)
      return;
    if (status != 2'd0)
      fail($sformatf("write of %s: status %0d", name, status));
    else if (value !== data)
      fail($sformatf("write of %s: reply carries %08h, not the written %08h", name, value,
                     data));
  endtask

  task automatic check_bad_address(logic [1:0] kind, logic [5:0] address);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(kind, address, 32'hDEAD_BEEF, status, value);
    if (ring_answered && (status != 2'd2 || value !== '0))
      fail($sformatf("%s of address %0d: expected status 2 and data 0, got status %0d data %08h",
                     access_name(kind), address, status, value));
  endtask

  // traffic control, always changed away from the clk edge
  task automatic start_segment(int index);
    @(negedge clk);
    clu_stop = segment_clu_end[index];
    ray_stop = segment_ray_end[index];
    exp_end = segment_exp_end[index];
  endtask

  task automatic wait_segment(int index);
    while (exp_next < segment_exp_end[index] || clu_next < segment_clu_end[index]
           || ray_next < segment_ray_end[index])
      @(negedge clk);
    // extra records would show within a few hundred cycles
    repeat (200) @(negedge clk);
    $display("[%0.1f ns] segment %0d complete: %0d records", $realtime, index, records_taken);
  endtask

  task automatic check_counters(int groups, int discards);
    check_read(GROUPS, groups & 32'hFFFF, "GROUPS");
    check_read(DISCARDS, discards, "DISCARDS");
  endtask

  task automatic core_reset_start();
    @(negedge clk);
    core_hold = 1'b1;
    rst_n = 1'b0;
  endtask

  // forget the pipeline's state, and feed the rest of the cut sequences as junk
  task automatic core_reset_forget(int next_segment, bit hold);
    @(negedge clk);
    open_tags.delete();
    clu_gap = 0;
    ray_gap = 0;
    clu_junk = clu_next < segment_clu_end[next_segment - 1];
    clu_junk_end = segment_clu_end[next_segment - 1];
    ray_junk = ray_next < segment_ray_end[next_segment - 1];
    ray_junk_end = segment_ray_end[next_segment - 1];
    exp_next = segment_exp_end[next_segment - 1];
    exp_end = segment_exp_end[next_segment];
    clu_stop = segment_clu_end[next_segment];
    ray_stop = segment_ray_end[next_segment];
    core_hold = hold;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_settling = 1'b1;
  endtask

  task automatic expect_reset_reply(string what, int earlier);
    bit answered;
    ring_wait_reply(earlier, what, answered);
    if (answered && ring_reply[39:38] != 2'd1)
      fail($sformatf("%s: expected status 1, got reply %012h", what, ring_reply));
    else if (answered)
      $display("[%0.1f ns] %s answered with status 1", $realtime, what);
  endtask

  task automatic expect_busy_reply(string what, int earlier, logic [47:0] request);
    bit answered;
    ring_wait_reply(earlier, what, answered);
    if (answered && ring_reply !== busy_reply(request))
      fail($sformatf("%s: expected busy reply %012h, got %012h", what, busy_reply(request),
                     ring_reply));
    else if (answered)
      $display("[%0.1f ns] %s answered with status 3 and its data", $realtime, what);
  endtask

  // runs
  task automatic run_stream();
    start_segment(0);
    wait_segment(0);
    check_counters(segment_groups[0], segment_discards[0]);
  endtask

  task automatic run_workload();
    longint cycles;
    int figure;
    run_stream();
    if (window_first < 0 || window_pairs <= 0 || window_end_cycle <= window_start_cycle) begin
      fail("the workload window was not measured");
      return;
    end
    cycles = window_end_cycle - window_start_cycle;
    figure = int'((cycles * 64 + rays_per_group * window_pairs)
                  / (2 * rays_per_group * window_pairs));
    $display("[%0.1f ns] %0d cycles for %0d pairs of %0d rays", $realtime, cycles, window_pairs,
             rays_per_group);
    $display("FIGURE pair_cycles %0d", figure);
    $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
  endtask

  task automatic run_idle();
    real start;
    start_segment(0);
    start = $realtime;
    $display("[%0.1f ns] watching %0d idle cycles", $realtime, idle_cycles);
    repeat (idle_cycles) begin
      @(negedge clk);
      if (hit_valid)
        fail($sformatf("hit_valid high with no traffic, record %016h", hit_data));
    end
    $display("FIGURE idle_start_ns %0d", longint'(start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_counters(0, 0);
  endtask

  task automatic run_mismatch();
    int held = 0;
    // clusters first, so the header waits for its group
    @(negedge clk);
    clu_stop = segment_clu_end[0];
    exp_end = segment_exp_end[0];
    repeat (300) begin
      @(negedge clk);
      held += clu_valid;
      if (clu_ready && clu_valid)
        fail("clu_ready high while the cluster port is ahead of the ray port");
    end
    if (held < 250)
      fail("the cluster source did not hold its header");
    $display("[%0.1f ns] cluster header held for %0d cycles with no group", $realtime, held);
    start_segment(0);
    wait_segment(0);
    check_counters(segment_groups[0], segment_discards[0]);
    check_write(DISCARDS, 32'h0000_FFFF, "DISCARDS");
    check_read(DISCARDS, '0, "DISCARDS after clearing");
    run_cut_header();
  endtask

  // send a header that cuts the last cluster of the only waiting group, and watch it wait
  task automatic hold_cut_header(int part, int cycles);
    int beat = cut_header_clu[part];
    int held = 0;
    @(negedge clk);

    // every earlier group has been answered, so none waits for clusters
    open_tags.delete();
    clu_stop = beat + 1;
    ray_stop = cut_header_ray[part];
    exp_end = exp_next;
    while (clu_next < beat || ray_next < ray_stop)
      @(negedge clk);
    if (!clu_beats[beat][127] || clu_beats[beat - 1][127] || !ray_beats[ray_stop][127])
      fail($sformatf("cluster beat %0d and ray beat %0d are not a cut and a group header",
                     beat, ray_stop));

    // no group waits for clusters, so the header waits and the cut cluster stays open
    while (held < cycles && clu_next == beat) begin
      @(posedge clk);
      if (clu_valid && clu_ready)
        fail($sformatf("clu_ready high while cluster header %032h waits with no group waiting",
                       clu_data));
      @(negedge clk);
      held++;
    end
    if (clu_next != beat)
      fail($sformatf("cut header %032h taken after %0d cycles with no group waiting",
                     clu_beats[beat], held));
    else
      $display("[%0.1f ns] cut header %032h held for %0d cycles, %0d records so far", $realtime,
               clu_beats[beat], held, records_taken);
  endtask

  task automatic run_cut_header();
    if (segments != MAX_SEGMENTS || unspecified_count == 0 || cut_header_clu[1] == 0) begin
      fail($sformatf("%s.cfg lacks the segments, unspecified or cut_header lines", stem));
      return;
    end

    // Run both sources at full rate with hit_ready high, the traffic in which the header cuts
    // the cluster while the group's rays still arrive.
    clu_gap_chance = 0;
    ray_gap_chance = 0;
    pause_chance = 0;
    stall_chance = 0;
    holdoff_chance = 0;

    // the header waits for its group, and then ends the cut cluster
    hold_cut_header(0, 300);
    start_segment(1);
    wait_segment(1);
    check_counters(segment_groups[0] + segment_groups[1], segment_discards[1]);

    // the same with a core reset while the header waits; it stays at the port through the reset
    hold_cut_header(1, 50);
    $display("[%0.1f ns] core reset with the cut header at the cluster port", $realtime);
    @(negedge clk);
    rst_n = 1'b0;

    // at least eight whole ring_clk cycles
    repeat (RESET_RING_CYCLES + 1) @(negedge ring_clk);
    open_tags.delete();
    core_reset_release();
    start_segment(3);
    wait_segment(3);
    check_counters(segment_groups[3], segment_discards[3]);
  endtask

  task automatic run_reset_core();
    int earlier;
    logic [31:0] scratch = 32'h600D_CAFE;
    check_write(SCRATCH, scratch, "SCRATCH");
    @(negedge clk);
    clu_stop = cut_clu;
    ray_stop = cut_ray;
    exp_end = segment_exp_end[0];
    while (records_taken < cut_records || clu_next != cut_clu || ray_next != cut_ray)
      @(negedge clk);
    $display("[%0.1f ns] core reset after %0d records, inside cluster beat %0d and ray beat %0d",
             $realtime, records_taken, clu_next, ray_next);
    if (clu_beats[clu_next][127] || ray_beats[ray_next][127])
      fail("the reset does not cut a cluster and a group in the middle");

    // a ring request that meets the reset before the node knows of it
    core_reset_start();
    #1.0;
    earlier = ring_replies;
    ring_send(flit(READ, 6'd0, 2'd0, SCRATCH, 32'h0C05_0004));
    ring_quiet();
    expect_reset_reply("read of SCRATCH open across the core reset", earlier);
    #20.0;
    earlier = ring_replies;
    ring_send(flit(WRITE, 6'd0, 2'd0, SCRATCH, 32'h0BAD_0BAD));
    ring_quiet();
    expect_reset_reply("write of SCRATCH during the core reset", earlier);
    #20.0;
    core_reset_forget(1, 1'b1);
    core_reset_release();

    // registers are back at their reset values
    check_read(GROUPS, '0, "GROUPS after reset");
    check_read(DISCARDS, '0, "DISCARDS after reset");
    check_read(SCRATCH, '0, "SCRATCH after reset");
    check_read(BIAS, '0, "BIAS after reset");
    @(negedge clk);
    core_hold = 1'b0;
    wait_segment(1);
    check_counters(segment_groups[1], segment_discards[1]);

    // a second reset, with headers waiting as it ends
    core_reset_start();
    #20.0;
    earlier = ring_replies;
    ring_send(flit(READ, 6'd0, 2'd0, ID, 32'hFFFF_0000));
    ring_quiet();
    expect_reset_reply("read of ID during the core reset", earlier);
    #20.0;
    core_reset_forget(2, 1'b0);
    core_reset_release();
    @(negedge clk);
    if (!clu_valid || !clu_data[127] || !ray_valid || !ray_data[127])
      fail("the sources did not present headers right after the reset");
    wait_segment(2);
    check_counters(segment_groups[2], segment_discards[2]);
  endtask

  task automatic run_reset_ring();
    int earlier;
    int busy;
    int behind;
    int lost_requests;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] scratch = 32'h5C4A_7C11;
    logic [31:0] lost = 32'h0105_7105;
    logic [47:0] first = flit(READ, 6'd0, 2'd0, BIAS, 32'h5EED_0003);
    check_write(SCRATCH, scratch, "SCRATCH");
    start_segment(0);
    while (records_taken < cut_records)
      @(negedge clk);

    // a write that waits for a free ring cycle when the ring resets
    $display("[%0.1f ns] ring reset after %0d records", $realtime, records_taken);
    ring_lost_guard = 1'b1;
    ring_lost_address = SCRATCH;
    ring_send(flit(WRITE, 6'd0, 2'd0, SCRATCH, lost));
    repeat (4)
      ring_send(flit(OTHER, 6'(next_random(ring_state)), 2'd0, 6'd63, next_random(ring_state)));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = flit(OTHER, 6'd1, 2'd0, 6'd63, 32'hF111_F111);

    // send a request and pass another while the synchronizer still lets the node work
    busy = ring_reset_busy_replies;
    behind = ring_busy_replies;
    lost_requests = ring_lost_requests;
    ring_send(flit(READ, 6'd0, 2'd0, BIAS, 32'hB1A5_0001));
    ring_send(flit(READ, 6'd5, 2'd0, 6'd63, next_random(ring_state)));

    // pass flits for other nodes once the node is in reset, and answer own requests as busy
    ring_send(flit(WRITE, 6'd0, 2'd0, BIAS, 32'h0000_0ABC));
    ring_send(flit(REPLY, 6'd0, 2'd2, 6'd62, next_random(ring_state)));
    ring_send(flit(WRITE, 6'd63, 2'd0, SCRATCH, next_random(ring_state)));
    ring_send(flit(READ, 6'd0, 2'd0, ID, 32'hFFFF_FFFF));
    ring_quiet();
    repeat (5) @(negedge ring_clk);
    if (ring_lost_requests - lost_requests + ring_busy_replies - behind != 1)
      fail($sformatf("read of BIAS in the second cycle of the ring reset: %0d lost, %0d busy",
                     ring_lost_requests - lost_requests, ring_busy_replies - behind));
    else
      $display("[%0.1f ns] read of BIAS in the second cycle of the ring reset %s", $realtime,
               ring_lost_requests != lost_requests ? "was taken and lost" : "got status 3");
    if (ring_reset_busy_replies != busy + 2)
      fail($sformatf("%0d busy replies during the ring reset, expected 2",
                     ring_reset_busy_replies - busy));

    // send a request in the first ring cycle after the reset, with flits for other nodes behind it
    earlier = ring_replies;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_settling = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = first;
    ring_send(flit(OTHER, 6'd0, 2'd3, 6'd63, next_random(ring_state)));
    ring_send(flit(WRITE, 6'd2, 2'd0, BIAS, next_random(ring_state)));
    expect_busy_reply("read of BIAS in the first ring cycle after the ring reset", earlier, first);

    // retry at once, which lands in the first cycle out of reset
    register_access(READ, BIAS, first[31:0], status, value);
    if (ring_answered && (status != 2'd0 || value !== (bias_value & 32'hFFF)))
      fail($sformatf("retried read of BIAS: expected status 0 and %08h, got status %0d and %08h",
                     bias_value & 32'hFFF, status, value));
    else if (ring_answered)
      $display("[%0.1f ns] retried read of BIAS reads %08h", $realtime, value);
    repeat (8) @(negedge ring_clk);
    ring_lost_guard = 1'b0;
    register_access(READ, SCRATCH, '0, status, value);
    if (ring_answered && (status != 2'd0 || (value !== scratch && value !== lost)))
      fail($sformatf("SCRATCH after the ring reset: status %0d, value %08h", status, value));
    wait_segment(0);
    check_read(BIAS, bias_value & 32'hFFF, "BIAS");
    check_counters(segment_groups[0], segment_discards[0]);
  endtask

  task automatic run_ring();
    int earlier;
    int busy;
    int swapped;
    bit answered;
    longint gap_cycle;
    logic [47:0] passing;
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5,
                                  32'h8000_0001, 32'h1234_5678};
    logic [5:0] bad [5] = '{6'd6, 6'd7, 6'd31, 6'd32, 6'd63};

    // read-only registers ignore writes
    check_read(ID, ID_VALUE, "ID");
    check_write(ID, 32'h1357_9BDF, "ID");
    check_read(ID, ID_VALUE, "ID after a write");
    check_write(PARAMS, 32'h0000_003F, "PARAMS");
    check_read(PARAMS, rays_per_group, "PARAMS after a write");

    // read and write registers
    foreach (patterns[i]) begin
      check_write(SCRATCH, patterns[i], "SCRATCH");
      check_read(SCRATCH, patterns[i], "SCRATCH");
    end
    foreach (patterns[i]) begin
      check_write(BIAS, patterns[i], "BIAS");
      check_read(BIAS, patterns[i] & 32'hFFF, "BIAS");
    end

    // bad addresses change nothing
    foreach (bad[i]) begin
      check_bad_address(READ, bad[i]);
      check_bad_address(WRITE, bad[i]);
    end
    check_read(SCRATCH, patterns[5], "SCRATCH after bad writes");
    check_read(BIAS, patterns[5] & 32'hFFF, "BIAS after bad writes");
    check_write(BIAS, '0, "BIAS");

    // counters count, and a write clears them
    run_stream();
    check_write(GROUPS, 32'hFFFF_FFFF, "GROUPS");
    check_read(GROUPS, '0, "GROUPS after clearing");
    check_write(DISCARDS, 32'h0000_0000, "DISCARDS");
    check_read(DISCARDS, '0, "DISCARDS after clearing");

    // flits for other nodes pass through, one cycle later
    for (int i = 0; i < 64; i++) begin
      passing = 48'({next_random(ring_state), next_random(ring_state)});
      if (passing[47:46] inside {READ, WRITE} && passing[45:40] == 0)
        passing[45:40] = 6'd1 + 6'(i % 63);
      ring_send(passing);
    end
    ring_quiet();
    $display("[%0.1f ns] 64 passing flits checked", $realtime);

    // a second request right behind an open one is busy, and has no effect
    busy = ring_busy_replies;
    earlier = ring_replies;
    ring_send(flit(READ, 6'd0, 2'd0, SCRATCH, '0));
    ring_send(flit(READ, 6'd0, 2'd0, ID, '0));
    ring_quiet();
    ring_wait_reply(earlier, "read of SCRATCH ahead of a busy request", answered);
    if (answered && (ring_reply[39:38] != 2'd0 || ring_reply[31:0] !== patterns[5]))
      fail($sformatf("read of SCRATCH ahead of a busy request: reply %012h", ring_reply));
    earlier = ring_replies;
    ring_send(flit(WRITE, 6'd0, 2'd0, SCRATCH, 32'h0000_1111));
    ring_send(flit(WRITE, 6'd0, 2'd0, SCRATCH, 32'h0000_2222));
    ring_quiet();
    ring_wait_reply(earlier, "write of SCRATCH ahead of a busy request", answered);
    if (ring_busy_replies != busy + 2)
      fail($sformatf("%0d busy replies, expected 2", ring_busy_replies - busy));
    check_read(SCRATCH, 32'h0000_1111, "SCRATCH after a busy write");

    // a reply waits for the first cycle without an incoming flit
    earlier = ring_replies;
    ring_send(flit(READ, 6'd0, 2'd0, ID, '0));
    for (int i = 0; i < 30; i++)
      ring_send(flit(REPLY, 6'd0, 2'(i), 6'(i), next_random(ring_state)));
    ring_quiet();
    @(negedge ring_clk);
    gap_cycle = ring_cycle;
    ring_wait_reply(earlier, "read of ID behind passing flits", answered);
    if (answered && ring_reply_cycle != gap_cycle + 1)
      fail($sformatf("the reply left %0d ring cycles after the first free cycle",
                     ring_reply_cycle - gap_cycle - 1));
    if (answered && ring_reply[31:0] !== ID_VALUE)
      fail($sformatf("read of ID behind passing flits: reply %012h", ring_reply));

    // a waiting reply leaves in the slot of the next request, which the node then takes
    swapped = ring_swapped_replies;
    earlier = ring_replies;
    ring_send(flit(READ, 6'd0, 2'd0, ID, '0));
    for (int i = 0; i < 30; i++)
      ring_send(flit(REPLY, 6'd0, 2'(i), 6'(i), next_random(ring_state)));
    ring_send(flit(READ, 6'd0, 2'd0, SCRATCH, 32'h7777_0004));
    ring_quiet();
    ring_wait_reply(earlier, "read of ID ahead of a second request", answered);
    if (answered && (ring_reply[39:38] != 2'd0 || ring_reply[31:0] !== ID_VALUE))
      fail($sformatf("read of ID ahead of a second request: reply %012h", ring_reply));
    if (ring_swapped_replies != swapped + 1)
      fail($sformatf("%0d replies left in the slot of a request, expected 1",
                     ring_swapped_replies - swapped));
    else
      $display("[%0.1f ns] read of ID answered in the slot of the next request", $realtime);
    earlier = ring_replies;
    ring_wait_reply(earlier, "read of SCRATCH taken in the slot of a waiting reply", answered);
    if (answered && (ring_reply[39:38] != 2'd0 || ring_reply[31:0] !== 32'h0000_1111))
      fail($sformatf("read of SCRATCH taken in the slot of a waiting reply: reply %012h",
                     ring_reply));
    check_counters(0, 0);
  endtask

  function automatic bit known_test(string name);
    case (name)
      "workload", "idle", "random", "edges", "ties", "shadow", "small", "mismatch",
      "reset_core", "reset_ring", "ring": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // main sequence
  int earlier_errors = 0;
  int earlier_replies = 0;
  logic [47:0] power_up_request = flit(READ, 6'd0, 2'd0, PARAMS, 32'hC0DE_0005);

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, running at %0.3f ns", period_ns);
    stem = test == "random" ? $sformatf("random_%0d", seed) : test;
    traffic_state ^= seed * 32'h0100_0193;
    ring_state ^= seed * 32'h0100_0193;
    $display("[%0.1f ns] run %s, seed %0d, clk period %0.3f ns", $realtime, stem, seed,
             period_ns);
    if (!known_test(test))
      fail($sformatf("unknown +test=%s", test));
    else begin
      read_settings({FOLDER, stem, ".cfg"});
      read_words({FOLDER, stem, ".clu"}, clu_beats);
      read_words({FOLDER, stem, ".ray"}, ray_beats);
      read_words({FOLDER, stem, ".exp"}, expected);
      if (segments > 0 && (clu_beats.size() != segment_clu_end[segments - 1]
                           || ray_beats.size() != segment_ray_end[segments - 1]
                           || expected.size() != segment_exp_end[segments - 1]))
        fail($sformatf("%s: the files hold %0d cluster beats, %0d ray beats, %0d records, not %0d, %0d, %0d",
                       stem, clu_beats.size(), ray_beats.size(), expected.size(),
                       segment_clu_end[segments - 1], segment_ray_end[segments - 1],
                       segment_exp_end[segments - 1]));
    end
    if (errors > 0)
      finish_run();
    $display("[%0.1f ns] %0d cluster beats, %0d ray beats, %0d records for R = %0d", $realtime,
             clu_beats.size(), ray_beats.size(), expected.size(), rays_per_group);
    settings_loaded = 1'b1;

    // release both resets apart, with a request in the ring node's first cycle
    #50.0;
    earlier_replies = ring_replies;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_settling = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = power_up_request;
    ring_quiet();
    #3.0;
    core_reset_release();
    core_hold = 1'b0;
    expect_busy_reply("read of PARAMS in the first ring cycle after power-up", earlier_replies,
                      power_up_request);

    // retry until the node and the core are out of reset
    earlier_errors = errors;
    check_read(PARAMS, rays_per_group, "PARAMS");
    if (errors > earlier_errors) begin
      fail($sformatf("PARAMS does not confirm the R = %0d of the vector files", rays_per_group));
      finish_run();
    end
    if (has_bias) begin
      check_write(BIAS, bias_value, "BIAS");
      check_read(BIAS, bias_value & 32'hFFF, "BIAS");
    end

    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "mismatch": run_mismatch();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      default: run_stream();
    endcase
    if (records_taken != expected.size() && test != "reset_core")
      fail($sformatf("%0d records taken, %0d expected", records_taken, expected.size()));
    $display("[%0.1f ns] %s finished: %0d records, %0d groups, %0d errors", $realtime, stem,
             records_taken, groups_done, errors);
    finish_run();
  end

endmodule
