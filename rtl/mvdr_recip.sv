// Pipelined reciprocal of a real pivot or of d, with the reciprocal registers r[0..8].
module mvdr_recip
  import mvdr_solver_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_select,
  input  logic [3:0]  issue_destination,
  input  logic [17:0] pivot_value,
  input  logic [17:0] d_mantissa,
  input  logic [7:0]  d_exponent,

  input  logic [3:0]  read_index,
  output logic [17:0] read_mantissa,
  output logic [7:0]  read_exponent,

  output logic        reject
);

  localparam int DIVIDE_STAGES = 6;
  localparam int STEPS_PER_STAGE = 3;
  localparam int QUOTIENT_BITS = 17;         // quotient bits 16..0 below the leading one
  localparam logic signed [7:0] ZERO_EXPONENT = -8'sd128;

  // OPERAND STAGE
  logic               operand_clock;
  logic               valid_0;
  logic signed [17:0] value;
  logic signed [7:0]  value_exponent;
  logic [3:0]         destination_0;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    value <= (issue_select == RECIP_D) ? d_mantissa : pivot_value;
    value_exponent <= (issue_select == RECIP_D) ? d_exponent : '0;
    destination_0 <= issue_destination;
  end

  // STAGE 1: NORMALISATION
  // pm = v << (17 - n) lies in [2^16, 2^17). The leading quotient bit of 2^34 / pm is then
  // always one, so the first remainder is 2 * (2^17 - pm).
  logic               stage1_clock;
  logic [16:0]        divisor_1;
  logic [17:0]        remainder_1;
  logic [7:0]         exponent_1;
  logic               zero_1;
  logic [3:0]         destination_1;

  logic               nonpositive;
  logic [4:0]         value_length;
  logic [16:0]        divisor;
  logic signed [9:0]  exponent;

  assign nonpositive = value[17] || (value == '0);

  mvdr_bit_length #(.WIDTH(17)) u_value_length (
    .value  (value[16:0]),
    .length (value_length)
  );

  assign divisor = value[16:0] << (5'd17 - value_length);
  assign exponent = -10'sd16 - 10'(value_length) - 10'(value_exponent);

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid_0),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    divisor_1 <= divisor;
    remainder_1 <= {17'(18'd131072 - 18'(divisor)), 1'b0};
    exponent_1 <= (exponent > 10'sd127) ? 8'sd127 : exponent[7:0];
    zero_1 <= nonpositive || (exponent < -10'sd127);
    destination_1 <= destination_0;
  end

  // STAGES 2-7: RESTORING DIVISION
  logic [DIVIDE_STAGES:1] valid_stage;   // valid_stage[s] marks the stage s + 1 inputs

  for (genvar j = 0; j < DIVIDE_STAGES; j++) begin : g_divide
    localparam int DONE_BEFORE = j * STEPS_PER_STAGE;
    localparam int STEPS = (DONE_BEFORE + STEPS_PER_STAGE > QUOTIENT_BITS) ? QUOTIENT_BITS - DONE_BEFORE : STEPS_PER_STAGE;
    localparam int DONE_AFTER = DONE_BEFORE + STEPS;

    logic [16:0]           divisor_in;
    logic [17:0]           remainder_in;
    logic [7:0]            exponent_in;
    logic                  zero_in;
    logic [3:0]            destination_in;
    logic [STEPS-1:0]      new_bits;
    logic [DONE_AFTER-1:0] quotient_next;
    logic [17:0]           remainder_next;

    if (j == 0) begin : g_first
      assign divisor_in = divisor_1;
      assign remainder_in = remainder_1;
      assign exponent_in = exponent_1;
      assign zero_in = zero_1;
      assign destination_in = destination_1;
    end else begin : g_next
      assign divisor_in = g_divide[j-1].g_register.divisor_out;
      assign remainder_in = g_divide[j-1].g_register.remainder_out;
      assign exponent_in = g_divide[j-1].g_register.exponent_out;
      assign zero_in = g_divide[j-1].g_register.zero_out;
      assign destination_in = g_divide[j-1].g_register.destination_out;
    end

    // Each step subtracts the divisor where it fits and doubles the remainder.
    always_comb begin
      logic [17:0] remainder;
      remainder = remainder_in;
      for (int step = 0; step < STEPS; step++) begin
        new_bits[STEPS-1-step] = remainder >= {1'b0, divisor_in};
        remainder = (new_bits[STEPS-1-step] ? remainder - {1'b0, divisor_in} : remainder) << 1;
      end
      remainder_next = remainder;
    end

    if (j > 0) begin : g_carry
      assign quotient_next = {g_divide[j-1].g_register.quotient_out, new_bits};
    end else begin : g_start
      assign quotient_next = new_bits;
    end

    if (j < DIVIDE_STAGES - 1) begin : g_register
      logic                  stage_clock;
      logic [16:0]           divisor_out;
      logic [17:0]           remainder_out;
      logic [DONE_AFTER-1:0] quotient_out;
      logic [7:0]            exponent_out;
      logic                  zero_out;
      logic [3:0]            destination_out;

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (valid_stage[j+1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        divisor_out <= divisor_in;
        remainder_out <= remainder_next;
        quotient_out <= quotient_next;
        exponent_out <= exponent_in;
        zero_out <= zero_in;
        destination_out <= destination_in;
      end
    end
  end

  // RECIPROCAL REGISTERS
  // mant = (q + 1) >> 1 with q = {1, quotient bits 16..0}. A zero result stands for v <= 0
  // and for an exponent below -127.
  localparam int LAST = DIVIDE_STAGES - 1;

  logic [17:0] quotient;
  logic [17:0] mantissa;
  logic [17:0] r_mantissa [9];
  logic [7:0]  r_exponent [9];

  assign quotient = {1'b1, g_divide[LAST].quotient_next};
  assign mantissa = 18'(quotient[17:1]) + 18'(quotient[0]);

  for (genvar k = 0; k < 9; k++) begin : g_reciprocal
    logic reciprocal_clock;

    clock_gate u_reciprocal_gate (
      .clk         (clk),
      .enable      (valid_stage[DIVIDE_STAGES] && (g_divide[LAST].destination_in == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (reciprocal_clock)
    );

    logic [17:0] stored_mantissa;
    logic [7:0]  stored_exponent;

    always_ff @(posedge reciprocal_clock) begin
      stored_mantissa <= g_divide[LAST].zero_in ? '0 : mantissa;
      stored_exponent <= g_divide[LAST].zero_in ? ZERO_EXPONENT : g_divide[LAST].exponent_in;
    end

    assign r_mantissa[k] = stored_mantissa;
    assign r_exponent[k] = stored_exponent;
  end

  always_comb begin
    read_mantissa = '0;
    read_exponent = '0;
    for (int k = 0; k < 9; k++) begin
      read_mantissa |= r_mantissa[k] & {18{read_index == 4'(k)}};
      read_exponent |= r_exponent[k] & {8{read_index == 4'(k)}};
    end
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_stage <= '0;
      reject <= 1'b0;
    end else begin
      valid_0 <= issue_valid;
      valid_stage <= {valid_stage[DIVIDE_STAGES-1:1], valid_0};
      reject <= valid_0 && nonpositive;
    end
  end

endmodule
