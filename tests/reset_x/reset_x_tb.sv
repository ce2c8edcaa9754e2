`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime HALF_PERIOD = 0.508625ns;
  localparam int RESET_START = 2;          // rst_n is unknown before this cycle
  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 64;
  localparam int BLOCKS = 4 / `MVDR_LANES; // one covariance window
  localparam int FRAMES_PER_BLOCK = 256;
  localparam int SLOTS = 8;
  localparam int TAIL_CYCLES = 600;        // past the weight latency limit of 512 cycles
  localparam int REPORT_LIMIT = 10;

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_valid = 1'b0;
  logic [1:0] in_type = '0;
  logic [47:0] in_data = '0;
  logic beam_valid;
  logic beam_first;
  logic [17:0] beam_i;
  logic [17:0] beam_q;
  logic stat_weights;
  logic stat_solve_fail;
  logic stat_frame_err;
  logic [15:0] scan_out;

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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // STIMULUS
  // Twelve-bit samples from a fixed hash, so that the window is well conditioned.
  function automatic logic [11:0] sample(int cycle, int part);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9e3779b1 + 32'(part + 1) * 32'h85ebca77;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 16);
    return mix[11:0];
  endfunction

  // Inputs of one cycle of traffic: four sample words a frame, idle slots empty. The stream stops
  // after the last block, so the missing block start that follows is a framing error.
  task automatic drive(int cycle, int traffic_start);
    int offset;
    int frame;
    int slot;
    offset = cycle - traffic_start;
    frame = offset / SLOTS;
    slot = offset % SLOTS;
    in_valid = 1'b0;
    in_type = 2'd0;
    in_data = '0;
    if (offset >= 0 && frame < BLOCKS * FRAMES_PER_BLOCK && slot < 4) begin
      in_valid = 1'b1;
      in_type = (frame % FRAMES_PER_BLOCK == 0 && slot == 0) ? 2'd1 : 2'd0;
      in_data = {sample(cycle, 0), sample(cycle, 1), sample(cycle, 2), sample(cycle, 3)};
    end
  endtask

  // CHECK
  int unknown_cycles;
  int beam_samples;
  int first_samples;
  int weight_pulses;
  int fail_pulses;
  int frame_errors;
  int reset_value_errors;

  task automatic check(int cycle, bit in_reset);
    logic [40:0] outputs;
    outputs = {beam_valid, beam_first, stat_weights, stat_solve_fail, stat_frame_err, beam_i, beam_q};
    if ($isunknown(outputs)) begin
      if (unknown_cycles < REPORT_LIMIT)
        $display("cycle %0d: beam_valid %b beam_first %b stat_weights %b stat_solve_fail %b stat_frame_err %b beam_i %h beam_q %h",
                 cycle, beam_valid, beam_first, stat_weights, stat_solve_fail, stat_frame_err, beam_i, beam_q);
      unknown_cycles++;
    end else if (in_reset && outputs != '0) begin
      if (reset_value_errors < REPORT_LIMIT)
        $display("cycle %0d: outputs %h in reset, not their reset values", cycle, outputs);
      reset_value_errors++;
    end
    beam_samples += int'(beam_valid === 1'b1);
    first_samples += int'(beam_first === 1'b1);
    weight_pulses += int'(stat_weights === 1'b1);
    fail_pulses += int'(stat_solve_fail === 1'b1);
    frame_errors += int'(stat_frame_err === 1'b1);
  endtask

  // RUN
  // rst_n is low in cycles j .. k-1; outputs hold their reset values from j+3 to k+2 and are
  // checked in every cycle from j+3 on.
  int release_cycle;
  int traffic_start;
  int last_cycle;

  initial begin
    release_cycle = RESET_START + RESET_CYCLES;
    traffic_start = release_cycle + IDLE_CYCLES;
    last_cycle = traffic_start + BLOCKS * FRAMES_PER_BLOCK * SLOTS + TAIL_CYCLES;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_START + 3)
        check(cycle, cycle <= release_cycle + 2);
      if (cycle >= RESET_START)
        rst_n = cycle >= release_cycle;
      drive(cycle, traffic_start);
    end

    $display("%0d cycles checked: %0d beam samples, %0d block starts, %0d weight swaps, %0d rejected solves, %0d framing errors",
             last_cycle - RESET_START - 2, beam_samples, first_samples, weight_pulses, fail_pulses, frame_errors);
    if (unknown_cycles != 0)
      $error("RESET X FAIL: unknown outputs in %0d cycles", unknown_cycles);
    else if (reset_value_errors != 0)
      $error("RESET X FAIL: outputs off their reset values in %0d cycles", reset_value_errors);
    else if (beam_samples == 0 || first_samples == 0 || weight_pulses + fail_pulses == 0 || frame_errors == 0)
      $error("RESET X FAIL: the traffic did not reach every output");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
