`timescale 1ns/1ps

module mvdr_engine_tb;

  // SPECIFICATION CONSTANTS
  localparam int BEAM_LATENCY = 14;
  localparam int BEAM_LATENCY_LIMIT = 20;
  localparam int FERR_LATENCY = 4;
  localparam int WEIGHT_LATENCY_PLAN = 448;
  localparam int WEIGHT_LATENCY_LIMIT = 512;
  localparam int SAMPLE_INTERVAL = 8;
  localparam int FRAMES_PER_BLOCK = 256;
  localparam int HALF_FRAMES = 128;

  // BUILD
  // The level's design file sets the lane count for the design and the bench alike, and each
  // lane count has its own vectors.
  localparam int LANES = `MVDR_LANES;
  localparam string CASE_ROOT = LANES == 1 ? "tests/cases/l1" : "tests/cases";

  // BENCH LIMITS
  localparam int INPUT_DEPTH = 1 << 19;
  localparam int OUTPUT_DEPTH = 1 << 17;
  localparam int MASK_DEPTH = 256;
  localparam int CYCLE_LIMIT = 1 << 22;
  localparam int REPORT_LIMIT = 10;

  // DESIGN UNDER TEST
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [1:0] in_type;
  logic [47:0] in_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic beam_valid;
  logic beam_first;
  logic signed [17:0] beam_i;
  logic signed [17:0] beam_q;
  logic stat_weights;
  logic stat_solve_fail;
  logic stat_frame_err;
  logic [15:0] scan_out;                 // not compared: the stitched netlist drives it from the chains

  mvdr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_type(in_type),
    .in_data(in_data),
    .beam_valid(beam_valid),
    .beam_first(beam_first),
    .beam_i(beam_i),
    .beam_q(beam_q),
    .stat_weights(stat_weights),
    .stat_solve_fail(stat_solve_fail),
    .stat_frame_err(stat_frame_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_root;
  string case_dir;
  real period_ns;
  real half_period_ns;
  int lanes;

  // VECTORS
  logic [31:0] meta_words [4];
  logic [95:0] input_lines [INPUT_DEPTH];
  logic [95:0] output_lines [OUTPUT_DEPTH];
  logic [63:0] mask_lines [MASK_DEPTH];
  int run_cycles;
  int input_count;
  int output_count;
  int mask_count;
  int input_index;
  int output_index;

  // VERDICT
  int mismatches;
  int violations;
  int vector_errors;
  bit vectors_ok;
  bit stop_run;

  // RESET HISTORY
  // Pin values of rst_n one, two and three cycles back. Cycles before 0 count as released.
  logic rst_n_1;
  logic rst_n_2;
  logic rst_n_3;
  bit armed;                                   // the first reset has reached the outputs
  int resets;

  // EXPECTED TRACE
  logic signed [17:0] expected_i;
  logic signed [17:0] expected_q;
  int compared_cycles;
  int masked_cycles;
  bit held_i_wrong;
  bit held_q_wrong;

  // FRAMING TRACKER
  typedef struct packed {
    int word3_cycle;
    int snapshot;
    int block;
  } beam_entry_t;

  typedef struct packed {
    int cycle;
    bit frozen;
  } close_entry_t;

  bit synced;
  int slot;
  int frame;
  int blocks_since_sync;
  int block_serial;
  bit freeze;
  beam_entry_t beams_due [$];
  close_entry_t closes_due [$];
  bit [63:0] frame_err_due;

  // OBSERVATION STATE
  logic signed [17:0] last_i;
  logic signed [17:0] last_q;
  int previous_beam_cycle;
  int previous_beam_block;
  int weight_latency_reference;

  // FIGURES AND COVERAGE
  int beam_latency_max;
  int beam_latency_min;
  int beam_interval_max;
  int weight_latency_max;
  int samples;
  int complete_halves;
  int intervals;
  int blocks;
  int syncs;
  int closes;
  int frozen_closes;
  int swaps;
  int fails;
  int frame_errors_seen;
  int frame_errors_missing_word;
  int frame_errors_idle_sample;
  int frame_errors_early_start;
  int frame_errors_missing_start;
  int config_writes;
  int tagged_words;
  int steering_applies;
  int shift_writes;
  int freeze_writes;

  // REPORTING
  function automatic void violation(int cycle, string message);
    violations++;
    if (mismatches + violations <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (mismatches + violations >= REPORT_LIMIT)
      stop_run = 1'b1;
  endfunction

  function automatic void vector_error(string message);
    vectors_ok = 1'b0;
    vector_errors++;
    if (vector_errors <= REPORT_LIMIT)
      $display("ERROR vectors of %s: %s", test_name, message);
  endfunction

  function automatic void compare_port(int cycle, string port, longint expected, longint got);
    if (expected == got)
      return;
    mismatches++;
    if (mismatches + violations <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d port %s expected %0d got %0d", cycle, port, expected, got);
    if (mismatches + violations >= REPORT_LIMIT)
      stop_run = 1'b1;
  endfunction

  // VECTOR LOADING
  function automatic bit file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string path;

    path = {case_dir, "/meta.hex"};
    if (!file_present(path)) begin
      vector_error({"cannot open ", path});
      return;
    end
    foreach (meta_words[i])
      meta_words[i] = '1;
    $readmemh(path, meta_words);
    foreach (meta_words[i])
      if (meta_words[i] == '1) begin
        vector_error("meta.hex holds fewer than four words");
        return;
      end
    run_cycles = int'(meta_words[0]);
    input_count = int'(meta_words[1]);
    output_count = int'(meta_words[2]);
    mask_count = int'(meta_words[3]);
    if (run_cycles <= 0 || run_cycles > CYCLE_LIMIT)
      vector_error($sformatf("run length %0d cycles is outside 1..%0d", run_cycles, CYCLE_LIMIT));
    if (input_count < 0 || input_count >= INPUT_DEPTH)
      vector_error($sformatf("in.hex line count %0d exceeds the bench's %0d", input_count, INPUT_DEPTH - 1));
    if (output_count < 0 || output_count >= OUTPUT_DEPTH)
      vector_error($sformatf("out.hex line count %0d exceeds the bench's %0d", output_count, OUTPUT_DEPTH - 1));
    if (mask_count < 0 || mask_count >= MASK_DEPTH)
      vector_error($sformatf("mask.hex line count %0d exceeds the bench's %0d", mask_count, MASK_DEPTH - 1));
    if (!vectors_ok)
      return;

    // Every slot up to the stated count is preset to all ones, which no valid line holds,
    // so a file shorter or longer than meta.hex says is caught.
    path = {case_dir, "/in.hex"};
    if (!file_present(path))
      vector_error({"cannot open ", path});
    else begin
      for (int i = 0; i <= input_count; i++)
        input_lines[i] = '1;
      $readmemh(path, input_lines);
      for (int i = 0; i < input_count; i++) begin
        if (input_lines[i] == '1) begin
          vector_error($sformatf("in.hex has %0d lines, meta.hex says %0d", i, input_count));
          break;
        end
        if (input_lines[i][63:56] != 0 || input_lines[i][54:53] != 0 || input_lines[i][51:50] != 0)
          vector_error($sformatf("in.hex line %0d sets reserved bits", i + 1));
        if (input_lines[i][95:64] >= run_cycles)
          vector_error($sformatf("in.hex line %0d lies beyond the run length", i + 1));
        if (i > 0 && input_lines[i][95:64] <= input_lines[i - 1][95:64])
          vector_error($sformatf("in.hex line %0d is out of cycle order", i + 1));
      end
      if (input_lines[input_count] != '1)
        vector_error($sformatf("in.hex holds more than the %0d lines meta.hex says", input_count));
    end

    path = {case_dir, "/out.hex"};
    if (!file_present(path))
      vector_error({"cannot open ", path});
    else begin
      for (int i = 0; i <= output_count; i++)
        output_lines[i] = '1;
      $readmemh(path, output_lines);
      for (int i = 0; i < output_count; i++) begin
        if (output_lines[i] == '1) begin
          vector_error($sformatf("out.hex has %0d lines, meta.hex says %0d", i, output_count));
          break;
        end
        if (output_lines[i][63:45] != 0 || output_lines[i][39:36] != 0)
          vector_error($sformatf("out.hex line %0d sets reserved bits", i + 1));
        if (output_lines[i][95:64] >= run_cycles)
          vector_error($sformatf("out.hex line %0d lies beyond the run length", i + 1));
        if (i > 0 && output_lines[i][95:64] <= output_lines[i - 1][95:64])
          vector_error($sformatf("out.hex line %0d is out of cycle order", i + 1));
      end
      if (output_lines[output_count] != '1)
        vector_error($sformatf("out.hex holds more than the %0d lines meta.hex says", output_count));
    end

    path = {case_dir, "/mask.hex"};
    if (!file_present(path))
      vector_error({"cannot open ", path});
    else begin
      for (int i = 0; i <= mask_count; i++)
        mask_lines[i] = '1;
      $readmemh(path, mask_lines);
      for (int i = 0; i < mask_count; i++) begin
        if (mask_lines[i] == '1) begin
          vector_error($sformatf("mask.hex has %0d lines, meta.hex says %0d", i, mask_count));
          break;
        end
        if (mask_lines[i][63:32] > mask_lines[i][31:0])
          vector_error($sformatf("mask.hex line %0d ends before it starts", i + 1));
      end
      if (mask_lines[mask_count] != '1)
        vector_error($sformatf("mask.hex holds more than the %0d lines meta.hex says", mask_count));
    end
  endtask

  function automatic bit masked(int cycle);
    for (int i = 0; i < mask_count; i++)
      if (cycle >= int'(mask_lines[i][63:32]) && cycle <= int'(mask_lines[i][31:0]))
        return 1'b1;
    return 1'b0;
  endfunction

  // TRACKER STEPS
  function automatic void reset_tracker();
    synced = 1'b0;
    slot = 0;
    frame = 0;
    blocks_since_sync = 0;
    freeze = 1'b0;
    beams_due.delete();
    closes_due.delete();
    frame_err_due = '0;
    previous_beam_block = -1;
  endfunction

  function automatic void start_block();
    synced = 1'b1;
    slot = 0;
    frame = 0;
    blocks_since_sync = 0;
    block_serial++;
    blocks++;
    syncs++;
  endfunction

  function automatic void advance_slot();
    slot++;
    if (slot == 8) begin
      slot = 0;
      frame++;
      if (frame == FRAMES_PER_BLOCK) begin
        frame = 0;
        blocks_since_sync++;
        block_serial++;
      end
    end
  endfunction

  // A word with a nonzero tag is for another receiver and changes nothing
  function automatic void apply_config(logic [7:0] address, logic [3:0] tag, logic value_bit);
    if (tag != 4'd0) begin
      tagged_words++;
      return;
    end
    config_writes++;
    case (address)
      8'h08: steering_applies++;
      8'h0A: shift_writes++;
      8'h0B: begin
        freeze = value_bit;
        freeze_writes++;
      end
      default: ;
    endcase
  endfunction

  // One pin cycle of input through the framing rules. A word at a cycle with the internal
  // reset active is dropped, and the reset clears every prediction still in flight.
  function automatic void track_input(int cycle, logic valid, logic [1:0] kind, logic [7:0] address,
                                      logic [3:0] tag, logic value_bit);
    bit sample_word;
    bit start_word;
    bit config_word;
    bit offending;
    bit restart;
    int last_snapshot;
    int blocks_per_window;

    if (rst_n_2 == 1'b0) begin
      reset_tracker();
      return;
    end

    sample_word = valid && kind == 2'd0;
    start_word = valid && kind == 2'd1;
    config_word = valid && kind == 2'd2;

    if (!synced) begin
      if (start_word) begin
        start_block();
        advance_slot();
      end
      else if (config_word)
        apply_config(address, tag, value_bit);
      return;
    end

    offending = 1'b0;
    restart = 1'b0;
    if (slot < 4) begin
      if (slot == 0 && frame == 0) begin
        if (!start_word) begin
          offending = 1'b1;
          frame_errors_missing_start++;
        end
      end
      else if (start_word) begin
        offending = 1'b1;
        restart = 1'b1;
        frame_errors_early_start++;
      end
      else if (!sample_word) begin
        offending = 1'b1;
        frame_errors_missing_word++;
      end
    end
    else begin
      if (sample_word) begin
        offending = 1'b1;
        frame_errors_idle_sample++;
      end
      else if (start_word) begin
        offending = 1'b1;
        restart = 1'b1;
        frame_errors_early_start++;
      end
      else if (config_word)
        apply_config(address, tag, value_bit);
    end

    if (offending) begin
      frame_err_due[(cycle + FERR_LATENCY) % 64] = 1'b1;
      synced = 1'b0;
      if (restart) begin
        start_block();
        advance_slot();
      end
      return;
    end

    if (slot == 0 && frame == 0)
      blocks++;

    // Word 3 of a second-half frame completes a transformed snapshot, and the last accepted
    // snapshot of a window closes it.
    if (slot == 3 && frame >= HALF_FRAMES) begin
      beams_due.push_back('{word3_cycle: cycle, snapshot: frame - HALF_FRAMES, block: block_serial});
      blocks_per_window = 4 / lanes;
      last_snapshot = HALF_FRAMES - 8 / lanes;
      if (frame == HALF_FRAMES + last_snapshot && blocks_since_sync % blocks_per_window == blocks_per_window - 1) begin
        closes_due.push_back('{cycle: cycle, frozen: freeze});
        closes++;
        if (freeze)
          frozen_closes++;
      end
    end
    advance_slot();
  endfunction

  // RULE CHECKS
  function automatic void check_beam(int cycle);
    beam_entry_t entry;
    int latency;

    while (beams_due.size() > 0 && beams_due[0].word3_cycle + BEAM_LATENCY_LIMIT < cycle) begin
      violation(cycle, $sformatf("no beam sample for snapshot %0d (word 3 at cycle %0d) within %0d cycles",
                                 beams_due[0].snapshot, beams_due[0].word3_cycle, BEAM_LATENCY_LIMIT));
      void'(beams_due.pop_front());
    end

    if (!beam_valid) begin
      if (beam_first)
        violation(cycle, "beam_first without beam_valid");
      if (beam_i != last_i || beam_q != last_q)
        violation(cycle, $sformatf("beam_i/beam_q changed from %0d/%0d to %0d/%0d without beam_valid",
                                   last_i, last_q, beam_i, beam_q));
      return;
    end

    if (beams_due.size() == 0) begin
      violation(cycle, "beam_valid with no second-half snapshot in flight");
      return;
    end

    entry = beams_due.pop_front();
    latency = cycle - entry.word3_cycle;
    samples++;
    if (latency > beam_latency_max)
      beam_latency_max = latency;
    if (latency < beam_latency_min)
      beam_latency_min = latency;
    if (latency != BEAM_LATENCY)
      violation(cycle, $sformatf("beam sample %0d latency %0d cycles from word 3, specified %0d",
                                 entry.snapshot, latency, BEAM_LATENCY));
    if (beam_first != (entry.snapshot == 0))
      violation(cycle, $sformatf("beam_first is %0d on sample %0d", beam_first, entry.snapshot));
    if (entry.snapshot == HALF_FRAMES - 1)
      complete_halves++;

    if (entry.block == previous_beam_block) begin
      intervals++;
      if (cycle - previous_beam_cycle > beam_interval_max)
        beam_interval_max = cycle - previous_beam_cycle;
      if (cycle - previous_beam_cycle != SAMPLE_INTERVAL)
        violation(cycle, $sformatf("beam sample %0d follows the previous one after %0d cycles, not %0d",
                                   entry.snapshot, cycle - previous_beam_cycle, SAMPLE_INTERVAL));
    end
    previous_beam_cycle = cycle;
    previous_beam_block = entry.block;
  endfunction

  function automatic void check_frame_error(int cycle);
    bit expected;

    expected = frame_err_due[cycle % 64];
    frame_err_due[cycle % 64] = 1'b0;
    if (stat_frame_err)
      frame_errors_seen++;
    if (stat_frame_err && !expected)
      violation(cycle, $sformatf("stat_frame_err with no offending slot at cycle %0d", cycle - FERR_LATENCY));
    if (!stat_frame_err && expected)
      violation(cycle, $sformatf("no stat_frame_err for the offending slot at cycle %0d", cycle - FERR_LATENCY));
  endfunction

  function automatic void check_weights(int cycle);
    close_entry_t entry;
    int latency;
    string pulse;

    while (closes_due.size() > 0 && closes_due[0].cycle + WEIGHT_LATENCY_LIMIT < cycle) begin
      if (!closes_due[0].frozen)
        violation(cycle, $sformatf("no stat_weights or stat_solve_fail within %0d cycles of the window close at cycle %0d",
                                   WEIGHT_LATENCY_LIMIT, closes_due[0].cycle));
      void'(closes_due.pop_front());
    end

    if (!stat_weights && !stat_solve_fail)
      return;
    if (stat_weights && stat_solve_fail)
      violation(cycle, "stat_weights and stat_solve_fail together");
    if (closes_due.size() == 0) begin
      pulse = stat_weights ? "stat_weights" : "stat_solve_fail";
      violation(cycle, $sformatf("%s with no window close in the last %0d cycles", pulse, WEIGHT_LATENCY_LIMIT));
      return;
    end

    entry = closes_due.pop_front();
    latency = cycle - entry.cycle;
    pulse = stat_weights ? "stat_weights" : "stat_solve_fail";
    $display("INFO window close at cycle %0d answered by %s at cycle %0d after %0d cycles, freeze %0d",
             entry.cycle, pulse, cycle, latency, entry.frozen);
    if (latency > WEIGHT_LATENCY_PLAN)
      violation(cycle, $sformatf("weight latency %0d cycles exceeds %0d", latency, WEIGHT_LATENCY_PLAN));
    if (weight_latency_reference < 0)
      weight_latency_reference = latency;
    else if (latency != weight_latency_reference)
      violation(cycle, $sformatf("weight latency %0d cycles differs from the earlier %0d",
                                 latency, weight_latency_reference));

    if (stat_solve_fail) begin
      fails++;
      return;
    end
    swaps++;
    if (latency > weight_latency_max)
      weight_latency_max = latency;
    if (entry.frozen)
      violation(cycle, $sformatf("stat_weights after the close at cycle %0d with the freeze bit set", entry.cycle));
    if (beams_due.size() > 0 || (synced && frame >= HALF_FRAMES))
      violation(cycle, "stat_weights while second-half snapshots are in flight");
  endfunction

  function automatic void check_reset_outputs(int cycle);
    if (beam_valid || beam_first || stat_weights || stat_solve_fail || stat_frame_err)
      violation(cycle, "output strobe or pulse during reset");
    if (beam_i != 0 || beam_q != 0)
      violation(cycle, $sformatf("beam_i/beam_q are %0d/%0d during reset", beam_i, beam_q));
  endfunction

  // ONE CYCLE
  // Outputs of cycle t are read at its falling edge, before the word of cycle t enters the
  // tracker, because no output can answer a word in the cycle that carries it.
  task automatic observe(int cycle, logic rst_now);
    bit reset_outputs;
    bit settling;
    bit holding;
    logic expected_valid;
    logic expected_first;
    logic expected_weights;
    logic expected_fail;
    logic expected_frame_err;

    reset_outputs = rst_n_3 == 1'b0;
    settling = !reset_outputs && (rst_now == 1'b0 || rst_n_1 == 1'b0 || rst_n_2 == 1'b0);
    if (reset_outputs)
      armed = 1'b1;

    // Expected trace
    expected_valid = 1'b0;
    expected_first = 1'b0;
    expected_weights = 1'b0;
    expected_fail = 1'b0;
    expected_frame_err = 1'b0;
    if (reset_outputs) begin
      expected_i = '0;
      expected_q = '0;
    end
    if (output_index < output_count && int'(output_lines[output_index][95:64]) == cycle) begin
      expected_valid = output_lines[output_index][40];
      expected_first = output_lines[output_index][41];
      expected_weights = output_lines[output_index][42];
      expected_fail = output_lines[output_index][43];
      expected_frame_err = output_lines[output_index][44];
      expected_i = output_lines[output_index][35:18];
      expected_q = output_lines[output_index][17:0];
      output_index++;
    end

    if (armed && !settling && masked(cycle))
      masked_cycles++;
    if (armed && !settling && !masked(cycle)) begin
      compared_cycles++;
      compare_port(cycle, "beam_valid", longint'(expected_valid), longint'(beam_valid));
      compare_port(cycle, "beam_first", longint'(expected_first), longint'(beam_first));
      // A wrong held value is reported once, not again in every cycle that it is held
      holding = !expected_valid && !beam_valid;
      if (!(holding && held_i_wrong))
        compare_port(cycle, "beam_i", longint'(expected_i), longint'(beam_i));
      if (!(holding && held_q_wrong))
        compare_port(cycle, "beam_q", longint'(expected_q), longint'(beam_q));
      held_i_wrong = expected_i != beam_i;
      held_q_wrong = expected_q != beam_q;
      compare_port(cycle, "stat_weights", longint'(expected_weights), longint'(stat_weights));
      compare_port(cycle, "stat_solve_fail", longint'(expected_fail), longint'(stat_solve_fail));
      compare_port(cycle, "stat_frame_err", longint'(expected_frame_err), longint'(stat_frame_err));
    end

    // Rules of the specification, independent of the trace
    if (armed && !settling) begin
      if (reset_outputs)
        check_reset_outputs(cycle);
      else begin
        check_beam(cycle);
        check_frame_error(cycle);
        check_weights(cycle);
      end
    end
    last_i = beam_i;
    last_q = beam_q;
  endtask

  // FINAL REPORT
  task automatic final_report();
    bit pass;

    if (beams_due.size() > 0)
      $display("INFO %0d beam samples still in flight at the end of the run, unchecked", beams_due.size());
    if (closes_due.size() > 0)
      $display("INFO %0d window closes still unanswered at the end of the run, unchecked", closes_due.size());
    $display("INFO test %s: %0d cycles, %0d compared, %0d masked, %0d resets", test_name, run_cycles,
             compared_cycles, masked_cycles, resets);
    $display("INFO blocks %0d (%0d from unsynced), beam samples %0d, complete second halves %0d", blocks, syncs,
             samples, complete_halves);
    $display("INFO window closes %0d (%0d frozen), swaps %0d, solve fails %0d", closes, frozen_closes, swaps, fails);
    $display("INFO stat_frame_err pulses %0d; offending slots: missing word %0d, sample in idle slot %0d, early block start %0d, missing block start %0d",
             frame_errors_seen, frame_errors_missing_word, frame_errors_idle_sample, frame_errors_early_start,
             frame_errors_missing_start);
    $display("INFO configuration words %0d: steering applies %0d, shift writes %0d, freeze writes %0d",
             config_writes, steering_applies, shift_writes, freeze_writes);
    $display("INFO tagged configuration words outside sample slots %0d", tagged_words);

    if (vectors_ok && !armed)
      violation(run_cycles, "the run never reset the design, so nothing was compared");
    if (vectors_ok && compared_cycles == 0)
      violation(run_cycles, "no cycle was compared");
    if (vectors_ok && test_name == "workload" && complete_halves == 0)
      violation(run_cycles, "the workload run completed no second half, so throughput was not measured");

    if (samples > 0) begin
      $display("FIGURE beam_latency_cycles %0d", beam_latency_max);
      $display("FIGURE beam_latency_min_cycles %0d", beam_latency_min);
    end
    if (test_name == "workload" && intervals > 0)
      $display("FIGURE beam_interval_cycles %0d", beam_interval_max);
    if (swaps > 0)
      $display("FIGURE weight_latency_cycles %0d", weight_latency_max);

    pass = vectors_ok && mismatches == 0 && violations == 0;
    if (!pass)
      $display("INFO %0d mismatches, %0d rule violations", mismatches, violations);
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  // MAIN SEQUENCE
  task automatic read_settings();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    lanes = LANES;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      vector_error("no +test=NAME given");
    end
    if (lanes != 1 && lanes != 2)
      vector_error($sformatf("MVDR_LANES is %0d, the design has 1 or 2", lanes));
    if (!(period_ns > 0.0))
      vector_error("+period_ns must be positive");
    if (!$value$plusargs("cases=%s", case_root))
      case_root = CASE_ROOT;
    case_dir = {case_root, "/", test_name};
  endtask

  // Cycle t runs from the rising edge that starts it to the next one. Its inputs are driven
  // at its falling edge and its outputs are read there.
  task automatic run_cycles_of_case();
    logic next_rst_n;
    logic next_valid;
    logic [1:0] next_type;
    logic [47:0] next_data;
    real watchdog_ns;

    half_period_ns = period_ns / 2.0;
    watchdog_ns = (real'(run_cycles) + 1000.0) * period_ns;
    // Both delays come from +period_ns, which is checked to be positive.
    /* verilator lint_off ZERODLY */
    fork
      forever #(half_period_ns) clk = ~clk;
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: the run did not finish within %0d cycles", run_cycles + 1000);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    /* verilator lint_on ZERODLY */

    input_index = 0;
    output_index = 0;
    for (int cycle = 0; cycle < run_cycles && !stop_run; cycle++) begin
      @(negedge clk);
      next_rst_n = 1'b1;
      next_valid = 1'b0;
      next_type = 2'd0;
      next_data = 48'd0;
      if (input_index < input_count && int'(input_lines[input_index][95:64]) == cycle) begin
        next_rst_n = input_lines[input_index][55];
        next_valid = input_lines[input_index][52];
        next_type = input_lines[input_index][49:48];
        next_data = input_lines[input_index][47:0];
        input_index++;
      end
      if (next_rst_n == 1'b0 && rst_n_1 == 1'b1)
        resets++;

      observe(cycle, next_rst_n);
      track_input(cycle, next_valid, next_type, next_data[47:40], next_data[39:36], next_data[0]);

      rst_n = next_rst_n;
      in_valid = next_valid;
      in_type = next_type;
      in_data = next_data;
      rst_n_3 = rst_n_2;
      rst_n_2 = rst_n_1;
      rst_n_1 = next_rst_n;
    end
    if (stop_run)
      $display("INFO run stopped early after %0d reports", REPORT_LIMIT);
  endtask

  // Every bench variable is set here, because a gate-level run may start them at random.
  function automatic void clear_state();
    clk = 1'b0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_type = 2'd0;
    in_data = 48'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rst_n_1 = 1'b1;
    rst_n_2 = 1'b1;
    rst_n_3 = 1'b1;
    armed = 1'b0;
    resets = 0;
    run_cycles = 0;
    input_count = 0;
    output_count = 0;
    mask_count = 0;
    input_index = 0;
    output_index = 0;
    mismatches = 0;
    violations = 0;
    vector_errors = 0;
    vectors_ok = 1'b1;
    stop_run = 1'b0;
    expected_i = '0;
    expected_q = '0;
    compared_cycles = 0;
    masked_cycles = 0;
    held_i_wrong = 1'b0;
    held_q_wrong = 1'b0;
    block_serial = 0;
    last_i = '0;
    last_q = '0;
    previous_beam_cycle = 0;
    weight_latency_reference = -1;
    beam_latency_max = 0;
    beam_latency_min = 1 << 30;
    beam_interval_max = 0;
    weight_latency_max = 0;
    samples = 0;
    complete_halves = 0;
    intervals = 0;
    blocks = 0;
    syncs = 0;
    closes = 0;
    frozen_closes = 0;
    swaps = 0;
    fails = 0;
    frame_errors_seen = 0;
    frame_errors_missing_word = 0;
    frame_errors_idle_sample = 0;
    frame_errors_early_start = 0;
    frame_errors_missing_start = 0;
    config_writes = 0;
    tagged_words = 0;
    steering_applies = 0;
    shift_writes = 0;
    freeze_writes = 0;
    reset_tracker();
  endfunction

  initial begin
    clear_state();
    read_settings();
    if (vectors_ok)
      load_vectors();
    if (vectors_ok) begin
      $display("INFO test %s from %s, %0d cycles of %f ns, L = %0d", test_name, case_dir, run_cycles,
               period_ns, lanes);
      run_cycles_of_case();
      final_report();
    end
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
