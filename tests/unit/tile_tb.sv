// Tile unit testbench

`timescale 1ns / 1ps

module tile_tb #(
  parameter int MAX_CYCLES = 1000000
);

  localparam int MAX_REPORTED = 20;

  logic         clk;
  logic         rst_n;
  logic         clk_en;
  logic         bcast_valid;
  logic         bcast_swap;
  logic [15:0]  bcast_u;
  logic [15:0]  bcast_v;
  logic         load_valid;
  logic [200:0] load_data;
  logic         cand_valid;
  logic         cand_hit;
  logic [23:0]  cand_depth;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  rti_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_en      (clk_en),
    .bcast_valid (bcast_valid),
    .bcast_swap  (bcast_swap),
    .bcast_u     (bcast_u),
    .bcast_v     (bcast_v),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .cand_valid  (cand_valid),
    .cand_hit    (cand_hit),
    .cand_depth  (cand_depth),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run a 1 GHz clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Stop a run that never finishes
  initial begin
    #(MAX_CYCLES * 1.0);
    $display("TILE FAIL: time-out after %0d cycles", MAX_CYCLES);
    $fatal(1);
  end

  string  path;
  string  line;
  string  section;
  int     file;
  int     status;
  int     fields;
  int     cycles;
  int     declared_cycles;
  int     candidates;
  int     section_candidates;
  int     mismatches;
  int     section_mismatches;
  logic   finished;
  logic   rst_n_next;
  logic   clk_en_next;
  logic   scan_en_next;
  logic   valid_next;
  logic   swap_next;
  logic [15:0]  u_next;
  logic [15:0]  v_next;
  logic         load_valid_next;
  logic [200:0] load_data_next;
  logic [1:0]   expect_valid;
  logic         expect_hit;
  logic [23:0]  expect_depth;

  task automatic close_section();
    if (section.len() > 0) begin
      $display("  %s: %0d candidates, %0d mismatches", section, section_candidates,
               section_mismatches);
    end
  endtask

  task automatic fail_run(input string reason);
    $display("TILE FAIL: %s", reason);
    $display("TILE FAIL: %0d mismatches in %0d candidates", mismatches, candidates);
    $fatal(1);
  endtask

  // Compare the candidate of this cycle
  task automatic check_candidate();
    logic bad;

    bad = 1'b0;
    if (expect_valid != 2'd2) begin
      bad = (cand_valid !== expect_valid[0]) || (cand_hit !== expect_hit) ||
            (cand_depth !== expect_depth);
    end
    if (expect_valid == 2'd1) begin
      candidates++;
      section_candidates++;
    end
    if (bad) begin
      mismatches++;
      section_mismatches++;
      if (mismatches <= MAX_REPORTED) begin
        $display("  mismatch at cycle %0d (%s): valid %b hit %b depth %h, expected valid %0d hit %b depth %h",
                 cycles, section, cand_valid, cand_hit, cand_depth, expect_valid, expect_hit,
                 expect_depth);
      end
    end
  endtask

  // Play one vector line, checking outputs before driving inputs
  task automatic play_line();
    byte character;

    if (line[0] == "S" && line.len() > 2 && line[1] == " ") begin
      close_section();
      section = line.substr(2, line.len() - 1);
      section_candidates = 0;
      section_mismatches = 0;
      $display("tile_tb: section %s at cycle %0d", section, cycles);
    end else if (line[0] == "C") begin
      for (int index = 1; index < line.len(); index++) begin
        character = line[index];
        if (!(character == " " || (character >= "0" && character <= "9") ||
              (character >= "a" && character <= "f"))) begin
          fail_run({"unparsed line: ", line});
        end
      end
      fields = $sscanf(line, "C %h %h %h %h %h %h %h %h %h %h %h %h", rst_n_next, clk_en_next,
                       scan_en_next, valid_next, swap_next, u_next, v_next, load_valid_next,
                       load_data_next, expect_valid, expect_hit, expect_depth);
      if (fields != 12 || expect_valid == 2'd3) begin
        fail_run({"unparsed line: ", line});
      end
      @(negedge clk);
      check_candidate();
      rst_n = rst_n_next;
      clk_en = clk_en_next;
      scan_en = scan_en_next;
      bcast_valid = valid_next;
      bcast_swap = swap_next;
      bcast_u = u_next;
      bcast_v = v_next;
      load_valid = load_valid_next;
      load_data = load_data_next;
      cycles++;
    end else if (line[0] == "E") begin
      fields = $sscanf(line, "E %d", declared_cycles);
      if (fields != 1) begin
        fail_run({"unparsed line: ", line});
      end
      finished = 1'b1;
    end else begin
      fail_run({"unparsed line: ", line});
    end
  endtask

  initial begin
    rst_n = 1'b0;
    clk_en = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    bcast_valid = 1'b0;
    bcast_swap = 1'b0;
    bcast_u = '0;
    bcast_v = '0;
    load_valid = 1'b0;
    load_data = '0;
    cycles = 0;
    declared_cycles = -1;
    candidates = 0;
    section_candidates = 0;
    mismatches = 0;
    section_mismatches = 0;
    section = "";
    finished = 1'b0;

    if (!$value$plusargs("cycles=%s", path)) begin
      path = "tests/cases/tile/tile_cycles.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail_run({"cannot open ", path});
    end
    $display("tile_tb: reading %s", path);

    // Read the vectors
    status = $fgets(line, file);
    while (status > 0 && !finished) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() > 0 && line[0] != "#") begin
        play_line();
      end
      status = $fgets(line, file);
    end
    $fclose(file);
    close_section();

    if (!finished) begin
      fail_run("vector file has no end line");
    end
    if (declared_cycles != cycles) begin
      fail_run($sformatf("played %0d cycles, file declares %0d", cycles, declared_cycles));
    end
    if (candidates == 0) begin
      fail_run("no candidate checked");
    end
    if (mismatches != 0) begin
      fail_run("candidates differ from the model");
    end
    $display("TILE PASS: 0 mismatches in %0d candidates over %0d cycles", candidates, cycles);
    $finish;
  end

endmodule
