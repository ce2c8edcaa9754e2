`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;          // bound of the chain lengths read from the expectation
  localparam int WALK = 32;               // cycles of the walking one
  localparam int ALTERNATE = 64;          // cycles of the alternating pattern
  localparam int REPORT_LIMIT = 3;

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  beam_valid;
  wire  beam_first;
  wire  [17:0] beam_i;
  wire  [17:0] beam_q;
  wire  stat_weights;
  wire  stat_solve_fail;
  wire  stat_frame_err;

  mvdr_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_type(2'b00),
    .in_data(48'd0),
    .beam_valid(beam_valid),
    .beam_first(beam_first),
    .beam_i(beam_i),
    .beam_q(beam_q),
    .stat_weights(stat_weights),
    .stat_solve_fail(stat_solve_fail),
    .stat_frame_err(stat_frame_err),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;                   // shift clock of 10 ns

  // EXPECTATION
  // One word a chain: bit 16 set where the chain inverts, bits 15:0 its length in flops.
  logic [31:0] expected [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  // Shift pattern of a chain: a walking one at a place of its own, then alternating bits, then a
  // sequence of its own, so that a swapped or shortened chain cannot match by accident.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    if (cycle < WALK) return logic'(cycle == 4 + chain);
    if (cycle < WALK + ALTERNATE) return logic'((cycle + chain) % 2);
    mix = 32'(cycle) * 32'h9e3779b1 + 32'(chain + 1) * 32'h85ebca77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // SHIFT
  logic observed [CHAINS][2 * LONGEST + WALK + ALTERNATE + 16];
  int pattern_cycles;
  int run_cycles;
  int errors [CHAINS];
  int failed;
  string expect_file;

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $error("no +expect=FILE given");
      $finish;
    end
    $readmemh(expect_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $error("no expectation for chain %0d in %s", chain, expect_file);
        $finish;
      end
      length[chain] = int'(expected[chain][15:0]);
      inverted[chain] = expected[chain][16];
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest == 0 || longest > LONGEST) begin
      $error("chain lengths out of range (longest %0d)", longest);
      $finish;
    end

    // The pattern is longer than the longest chain, and the run lets its last bit reach every end.
    pattern_cycles = WALK + ALTERNATE + longest + 16;
    run_cycles = pattern_cycles + longest;

    // In cycle u the chain's end shows the bit that entered in cycle u - length.
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_cycles ? pattern(chain, cycle) : 1'b0;
      end
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      for (int cycle = length[chain]; cycle < length[chain] + pattern_cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern(chain, cycle - length[chain]) ^ inverted[chain])) begin
          if (errors[chain] < REPORT_LIMIT)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle],
                     pattern(chain, cycle - length[chain]) ^ inverted[chain]);
          errors[chain]++;
        end
      end
      if (errors[chain] == 0) begin
        $display("chain %2d: %0d flops, %s, passes", chain, length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        failed++;
        report_fit(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, run_cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // Delay and polarity that explain most of a failing chain's output, to show what it looks like.
  task automatic report_fit(int chain);
    int best_delay;
    int best_hits;
    bit best_inverted;
    int hits;
    best_delay = -1;
    best_hits = -1;
    best_inverted = 1'b0;
    for (int delay = 0; delay <= 2 * longest; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        hits = 0;
        for (int cycle = delay; cycle < run_cycles && cycle - delay < pattern_cycles; cycle++) begin
          if (observed[chain][cycle] === (pattern(chain, cycle - delay) ^ logic'(polarity))) hits++;
        end
        if (hits > best_hits) begin
          best_hits = hits;
          best_delay = delay;
          best_inverted = polarity[0];
        end
      end
    end
    $display("chain %2d: %0d flops, %s, fails in %0d cycles; best fit %0d cycles %s (%0d of %0d bits)", chain,
             length[chain], inverted[chain] ? "inverted" : "true", errors[chain], best_delay,
             best_inverted ? "inverted" : "true", best_hits, pattern_cycles);
  endtask

endmodule
