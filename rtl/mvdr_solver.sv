// MVDR weight solver: window load, program sequencing, and the verdict of each solve.
module mvdr_solver
  import mvdr_solver_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         close_valid,
  input  logic [22:0]  close_dmax,
  output logic         load_ren,
  output logic [4:0]   load_addr,
  input  logic [45:0]  load_rdata0,
  input  logic [45:0]  load_rdata1,
  input  logic [287:0] steer_copy,
  input  logic [22:0]  loading_copy,
  input  logic         freeze_copy,

  output logic         weight_we,
  output logic [2:0]   weight_index,
  output logic [31:0]  weight_data,
  output logic         weight_swap,
  output logic         solve_done_ok,
  output logic         solve_done_fail
);

  localparam int MATRIX_HALF = 18;
  localparam int LAST_LOAD_STEP = LOAD_CYCLES - 1;
  localparam logic [7:0] STEER_EXPONENT = -8'sd16;

  // LOAD SEQUENCER
  // Step 0 is the close_valid cycle. Steering pairs are written in steps 0-3, bank reads
  // return in steps 3-20 and their scaled entries are written one step later, so the
  // program's first word is issued in step 22.
  logic [4:0]  load_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_step <= '0;
    end else if (close_valid) begin
      load_step <= 5'd1;
    end else if (load_step != '0) begin
      load_step <= (load_step == 5'(LAST_LOAD_STEP)) ? '0 : load_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ren <= 1'b0;
      load_addr <= '0;
    end else if (close_valid) begin
      load_ren <= 1'b1;
      load_addr <= '0;
    end else if (load_ren) begin
      load_ren <= load_addr != 5'(MATRIX_HALF - 1);
      load_addr <= load_addr + 5'd1;
    end
  end

  // Block exponent: the shift is bitlen(Dmax + loading) - 17, held as the shift plus 17.
  // The sum is registered at the close and its length one cycle later.
  logic        load_sum_clock;
  logic [23:0] load_sum;
  logic        load_amount_clock;
  logic [4:0]  load_sum_length;
  logic [4:0]  load_amount;

  clock_gate u_load_sum_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (load_sum_clock)
  );

  always_ff @(posedge load_sum_clock) begin
    load_sum <= 24'(close_dmax) + 24'(loading_copy);
  end

  mvdr_bit_length #(.WIDTH(24)) u_load_sum_length (
    .value  (load_sum),
    .length (load_sum_length)
  );

  clock_gate u_load_amount_gate (
    .clk         (clk),
    .enable      (load_step == 5'd1),
    .test_enable (scan_en),
    .gated_clk   (load_amount_clock)
  );

  always_ff @(posedge load_amount_clock) begin
    load_amount <= load_sum_length;
  end

  // STEERING ENTRIES
  logic        steer_write;
  logic [1:0]  steer_pair;
  logic [35:0] steer_even;
  logic [35:0] steer_odd;

  assign steer_write = close_valid || ((load_step != '0) && (load_step < 5'd4));
  assign steer_pair = close_valid ? 2'd0 : load_step[1:0];
  assign steer_even = steer_copy[72 * steer_pair +: 36];
  assign steer_odd = steer_copy[72 * steer_pair + 36 +: 36];

  // MATRIX ENTRIES
  // The read address follows the bank latency, so the entry address and its diagonal flags
  // are registers when the data arrives. Loading is added to the diagonals q(i, i) = 0, 8, 15
  // (bank 0) and 21, 26, 30, 33, 35 (bank 1).
  logic        request_valid;
  logic [4:0]  request_address;
  logic        bank_valid;
  logic [4:0]  bank_address;
  logic        bank0_diagonal;
  logic        bank1_diagonal;
  logic        bank_clock;
  logic        scale_clock;
  logic        scaled_valid;
  logic [4:0]  scaled_address;
  logic [17:0] scaled_re0;
  logic [17:0] scaled_im0;
  logic [17:0] scaled_re1;
  logic [17:0] scaled_im1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      bank_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      request_valid <= load_ren;
      bank_valid <= request_valid;
      scaled_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= load_addr;
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_address <= request_address;
    bank0_diagonal <= (request_address == 5'd0) || (request_address == 5'd8) || (request_address == 5'd15);
    bank1_diagonal <= (request_address == 5'd3) || (request_address == 5'd8) || (request_address == 5'd12) || (request_address == 5'd15) || (request_address == 5'd17);
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (bank_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  mvdr_load_scale u_scale_re0 (
    .clk    (scale_clock),
    .value  (25'(signed'(load_rdata0[45:23])) + (bank0_diagonal ? 25'(loading_copy) : 25'd0)),
    .amount (load_amount),
    .result (scaled_re0)
  );

  mvdr_load_scale u_scale_im0 (
    .clk    (scale_clock),
    .value  (25'(signed'(load_rdata0[22:0]))),
    .amount (load_amount),
    .result (scaled_im0)
  );

  mvdr_load_scale u_scale_re1 (
    .clk    (scale_clock),
    .value  (25'(signed'(load_rdata1[45:23])) + (bank1_diagonal ? 25'(loading_copy) : 25'd0)),
    .amount (load_amount),
    .result (scaled_re1)
  );

  mvdr_load_scale u_scale_im1 (
    .clk    (scale_clock),
    .value  (25'(signed'(load_rdata1[22:0]))),
    .amount (load_amount),
    .result (scaled_im1)
  );

  always_ff @(posedge scale_clock) begin
    scaled_address <= bank_address;
  end

  // PROGRAM
  logic                            running;
  logic [PROGRAM_COUNTER_BITS-1:0] program_counter;
  microword_t                      program_word;
  microword_t                      issue;
  logic                            issue_clock;

  mvdr_solver_program u_program (
    .program_counter (program_counter),
    .microword       (program_word)
  );

  always_ff @(posedge clk) begin
    if (rst || close_valid) begin
      running <= 1'b0;
      program_counter <= '0;
    end else if (load_step == 5'(LAST_LOAD_STEP - 1)) begin
      running <= 1'b1;
      program_counter <= '0;
    end else if (running) begin
      running <= !program_word.last;
      program_counter <= program_counter + 1'b1;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (rst || running || issue.last),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (rst || !running) begin
      issue <= '0;
    end else begin
      issue <= program_word;
    end
  end

  // REGISTER FILE
  logic        write0_enable;
  logic [5:0]  write0_address;
  logic [35:0] write0_value;
  logic [7:0]  write0_exponent;
  logic        write1_enable;
  logic [5:0]  write1_address;
  logic [35:0] write1_value;
  logic [7:0]  write1_exponent;
  logic [35:0] x_file_value;
  logic [7:0]  x_file_exponent;
  logic [35:0] y_file_value;
  logic [7:0]  y_file_exponent;
  logic [35:0] z_file_value;
  logic [7:0]  z_file_exponent;
  logic [17:0] pivot_value;

  logic        lane_write;
  logic [5:0]  lane_address;
  logic [35:0] lane_value;
  logic [7:0]  lane_exponent;
  logic        lane_port1;

  // Port 1 owns entries 18-35 and the odd right-hand-side entries.
  assign lane_port1 = (lane_address >= 6'd36) ? lane_address[0] : (lane_address >= 6'(MATRIX_HALF));

  always_comb begin
    if (steer_write) begin
      write0_enable = 1'b1;
      write0_address = 6'd36 + {3'b0, steer_pair, 1'b0};
      write0_value = steer_even;
      write0_exponent = STEER_EXPONENT;
      write1_enable = 1'b1;
      write1_address = 6'd37 + {3'b0, steer_pair, 1'b0};
      write1_value = steer_odd;
      write1_exponent = STEER_EXPONENT;
    end else if (scaled_valid) begin
      write0_enable = 1'b1;
      write0_address = 6'(scaled_address);
      write0_value = {scaled_re0, scaled_im0};
      write0_exponent = '0;
      write1_enable = 1'b1;
      write1_address = 6'(scaled_address) + 6'(MATRIX_HALF);
      write1_value = {scaled_re1, scaled_im1};
      write1_exponent = '0;
    end else begin
      write0_enable = lane_write && !lane_port1;
      write0_address = lane_address;
      write0_value = lane_value;
      write0_exponent = lane_exponent;
      write1_enable = lane_write && lane_port1;
      write1_address = lane_address;
      write1_value = lane_value;
      write1_exponent = lane_exponent;
    end
  end

  mvdr_regfile u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .write0_enable   (write0_enable),
    .write0_address  (write0_address),
    .write0_value    (write0_value),
    .write0_exponent (write0_exponent),
    .write1_enable   (write1_enable),
    .write1_address  (write1_address),
    .write1_value    (write1_value),
    .write1_exponent (write1_exponent),
    .x_address       (issue.x_addr),
    .x_value         (x_file_value),
    .x_exponent      (x_file_exponent),
    .y_address       (issue.y_addr),
    .y_value         (y_file_value),
    .y_exponent      (y_file_exponent),
    .z_address       (issue.z_addr),
    .z_value         (z_file_value),
    .z_exponent      (z_file_exponent),
    .pivot_address   (issue.recip_addr),
    .pivot_value     (pivot_value)
  );

  // LANE AND RECIPROCAL UNIT
  logic [17:0] d_mantissa;
  logic [7:0]  d_exponent;
  logic [17:0] reciprocal_mantissa;
  logic [7:0]  reciprocal_exponent;
  logic        reject;

  mvdr_lane u_lane (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue.lane_valid),
    .x_select            (issue.x_sel),
    .y_select            (issue.y_sel),
    .y_index             (issue.y_addr[2:0]),
    .y_conjugate         (issue.y_conj),
    .z_conjugate         (issue.z_conj),
    .negate              (issue.neg),
    .mode                (issue.mode),
    .destination         (issue.dest),
    .x_file_value        (x_file_value),
    .x_file_exponent     (x_file_exponent),
    .y_file_value        (y_file_value),
    .y_file_exponent     (y_file_exponent),
    .z_file_value        (z_file_value),
    .z_file_exponent     (z_file_exponent),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_exponent (reciprocal_exponent),
    .d_mantissa          (d_mantissa),
    .d_exponent          (d_exponent),
    .file_write          (lane_write),
    .file_address        (lane_address),
    .file_value          (lane_value),
    .file_exponent       (lane_exponent),
    .weight_we           (weight_we),
    .weight_index        (weight_index),
    .weight_data         (weight_data)
  );

  mvdr_recip u_recip (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .issue_valid       (issue.recip_valid),
    .issue_select      (issue.recip_sel),
    .issue_destination (issue.recip_dest),
    .pivot_value       (pivot_value),
    .d_mantissa        (d_mantissa),
    .d_exponent        (d_exponent),
    .read_index        (issue.y_addr[3:0]),
    .read_mantissa     (reciprocal_mantissa),
    .read_exponent     (reciprocal_exponent),
    .reject            (reject)
  );

  // VERDICT
  // The rejection flag is cleared as the program starts, after any reciprocal of an earlier
  // solve has left the pipeline. The last word is issued once its weight write has landed,
  // so the swap follows the last shadow write by one cycle.
  logic rejected;
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst || (load_step == 5'(LAST_LOAD_STEP - 1))) begin
      rejected <= 1'b0;
    end else if (reject) begin
      rejected <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      weight_swap <= 1'b0;
      solve_done_ok <= 1'b0;
      solve_done_fail <= 1'b0;
    end else begin
      finishing <= issue.last;
      weight_swap <= finishing && !rejected && !freeze_copy;
      solve_done_ok <= finishing && !rejected && !freeze_copy;
      solve_done_fail <= finishing && rejected;
    end
  end

endmodule
