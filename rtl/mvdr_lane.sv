// Complex update lane computing X + s * (Y' * Z') with its multiplier and d registers.
module mvdr_lane
  import mvdr_solver_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // issue, with the file read in the same cycle
  input  logic        issue_valid,
  input  logic [1:0]  x_select,
  input  logic [1:0]  y_select,
  input  logic [2:0]  y_index,
  input  logic        y_conjugate,
  input  logic        z_conjugate,
  input  logic        negate,
  input  logic [2:0]  mode,
  input  logic [5:0]  destination,
  input  logic [35:0] x_file_value,
  input  logic [7:0]  x_file_exponent,
  input  logic [35:0] y_file_value,
  input  logic [7:0]  y_file_exponent,
  input  logic [35:0] z_file_value,
  input  logic [7:0]  z_file_exponent,
  input  logic [17:0] reciprocal_mantissa,
  input  logic [7:0]  reciprocal_exponent,

  // d register, read by the reciprocal unit
  output logic [17:0] d_mantissa,
  output logic [7:0]  d_exponent,

  // file write from the last stage
  output logic        file_write,
  output logic [5:0]  file_address,
  output logic [35:0] file_value,
  output logic [7:0]  file_exponent,

  output logic        weight_we,
  output logic [2:0]  weight_index,
  output logic [31:0] weight_data
);

  localparam logic signed [7:0] ZERO_EXPONENT = -8'sd128;

  // OPERAND STAGE
  logic               operand_clock;
  logic               valid_0;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [7:0]  x_exponent;
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [7:0]  y_exponent;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [7:0]  z_exponent;
  logic               y_conjugate_0;
  logic               z_conjugate_0;
  logic               negate_0;
  logic [2:0]         mode_0;
  logic [5:0]         destination_0;

  logic [23:0]        m_re [8];
  logic [23:0]        m_im [8];
  logic [7:0]         m_exponent [8];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    case (x_select)
      X_FILE: begin
        x_re <= x_file_value[35:18];
        x_im <= x_file_value[17:0];
        x_exponent <= x_file_exponent;
      end
      X_D: begin
        x_re <= d_mantissa;
        x_im <= '0;
        x_exponent <= d_exponent;
      end
      default: begin
        x_re <= '0;
        x_im <= '0;
        x_exponent <= ZERO_EXPONENT;
      end
    endcase

    case (y_select)
      Y_FILE: begin
        y_re <= 24'(signed'(y_file_value[35:18]));
        y_im <= 24'(signed'(y_file_value[17:0]));
        y_exponent <= y_file_exponent;
      end
      Y_M: begin
        y_re <= m_re[y_index];
        y_im <= m_im[y_index];
        y_exponent <= m_exponent[y_index];
      end
      default: begin
        y_re <= {6'b0, reciprocal_mantissa};
        y_im <= '0;
        y_exponent <= reciprocal_exponent;
      end
    endcase

    z_re <= z_file_value[35:18];
    z_im <= z_file_value[17:0];
    z_exponent <= z_file_exponent;
    y_conjugate_0 <= y_conjugate;
    z_conjugate_0 <= z_conjugate;
    negate_0 <= negate;
    mode_0 <= mode;
    destination_0 <= destination;
  end

  // STAGE 1: PRODUCTS AND EXPONENTS
  // X and T = Y' * Z' are brought to a common exponent E = max(ex + 17, et + 42) - 47, where
  // the top bits of both would sit at bit 47. The addend that starts lower is shifted right
  // by the difference, which is clamped to 63 because any larger shift leaves only the sticky bit.
  logic               stage1_clock;
  logic               valid_1;
  logic signed [41:0] product_re_re;
  logic signed [41:0] product_im_im;
  logic signed [41:0] product_re_im;
  logic signed [41:0] product_im_re;
  logic signed [17:0] x_re_1;
  logic signed [17:0] x_im_1;
  logic               x_leads_1;
  logic [5:0]         align_amount_1;
  logic signed [9:0]  block_exponent_1;
  logic               negate_re_re_1;
  logic               negate_im_im_1;
  logic               negate_re_im_1;
  logic               negate_im_re_1;
  logic [2:0]         mode_1;
  logic [5:0]         destination_1;

  logic signed [9:0]  product_exponent;
  logic signed [9:0]  exponent_difference;
  logic [9:0]         difference_magnitude;
  logic               x_leads;

  assign product_exponent = 10'(y_exponent) + 10'(z_exponent);
  assign exponent_difference = product_exponent - 10'(x_exponent) + 10'sd25;
  assign x_leads = exponent_difference <= 0;
  assign difference_magnitude = x_leads ? 10'(-exponent_difference) : 10'(exponent_difference);

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid_0),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    product_re_re <= y_re * z_re;
    product_im_im <= y_im * z_im;
    product_re_im <= y_re * z_im;
    product_im_re <= y_im * z_re;
    x_re_1 <= x_re;
    x_im_1 <= x_im;
    x_leads_1 <= x_leads;
    align_amount_1 <= (difference_magnitude > 10'd63) ? 6'd63 : difference_magnitude[5:0];
    block_exponent_1 <= x_leads ? 10'(x_exponent) - 10'sd30 : product_exponent - 10'sd5;
    negate_re_re_1 <= negate_0;
    negate_im_im_1 <= ~(negate_0 ^ y_conjugate_0 ^ z_conjugate_0);
    negate_re_im_1 <= negate_0 ^ z_conjugate_0;
    negate_im_re_1 <= negate_0 ^ y_conjugate_0;
    mode_1 <= mode_0;
    destination_1 <= destination_0;
  end

  // STAGE 2: SIGNED SUM OF PRODUCTS AND ALIGNMENT
  logic               stage2_clock;
  logic               valid_2;
  logic signed [42:0] leading_re_2;
  logic signed [42:0] leading_im_2;
  logic signed [48:0] trailing_re_2;
  logic signed [48:0] trailing_im_2;
  logic               round_re_2;
  logic               round_im_2;
  logic signed [9:0]  block_exponent_2;
  logic [6:0]         fixed_amount_2;
  logic [2:0]         mode_2;
  logic [5:0]         destination_2;

  logic signed [42:0] term_re;
  logic signed [42:0] term_im;
  logic signed [42:0] leading_re;
  logic signed [42:0] leading_im;
  logic signed [48:0] trailing_re;
  logic signed [48:0] trailing_im;
  logic               round_re;
  logic               round_im;
  logic signed [9:0]  fixed_shift;
  logic [6:0]         fixed_amount;

  assign term_re = signed'(43'(product_re_re) ^ {43{negate_re_re_1}}) + signed'(43'(product_im_im) ^ {43{negate_im_im_1}}) + 43'(negate_re_re_1) + 43'(negate_im_im_1);
  assign term_im = signed'(43'(product_re_im) ^ {43{negate_re_im_1}}) + signed'(43'(product_im_re) ^ {43{negate_im_re_1}}) + 43'(negate_re_im_1) + 43'(negate_im_re_1);

  mvdr_align u_align_re (
    .x_leads       (x_leads_1),
    .amount        (align_amount_1),
    .x_value       (x_re_1),
    .term          (term_re),
    .leading       (leading_re),
    .trailing      (trailing_re),
    .round         (round_re)
  );

  mvdr_align u_align_im (
    .x_leads       (x_leads_1),
    .amount        (align_amount_1),
    .x_value       (x_im_1),
    .term          (term_im),
    .leading       (leading_im),
    .trailing      (trailing_im),
    .round         (round_im)
  );

  // Fixed-point results take the shift -E (matrix) or -14 - E (weights), held to -23..50.
  assign fixed_shift = (mode_1 == MODE_W16) ? -10'sd14 - block_exponent_1 : -block_exponent_1;
  assign fixed_amount = (fixed_shift < -10'sd23) ? 7'd0 : (fixed_shift > 10'sd50) ? 7'd73 : 7'(fixed_shift + 10'sd23);

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    leading_re_2 <= leading_re;
    leading_im_2 <= leading_im;
    trailing_re_2 <= trailing_re;
    trailing_im_2 <= trailing_im;
    round_re_2 <= round_re;
    round_im_2 <= round_im;
    block_exponent_2 <= block_exponent_1;
    fixed_amount_2 <= fixed_amount;
    mode_2 <= mode_1;
    destination_2 <= destination_1;
  end

  // STAGE 3: ADDITION
  logic               stage3_clock;
  logic               valid_3;
  logic signed [48:0] sum_re_3;
  logic signed [48:0] sum_im_3;
  logic               negative_power_re_3;
  logic               negative_power_im_3;
  logic signed [9:0]  block_exponent_3;
  logic [6:0]         fixed_amount_3;
  logic [2:0]         mode_3;
  logic [5:0]         destination_3;

  logic signed [49:0] double_sum_re;
  logic signed [49:0] double_sum_im;
  logic signed [48:0] sum_re;
  logic signed [48:0] sum_im;
  logic               real_result;

  // The trailing addend carries one guard bit, so the sum is formed at twice its scale and halved.
  assign double_sum_re = 50'(signed'({leading_re_2, 6'b0})) + 50'(trailing_re_2) + 50'(round_re_2);
  assign double_sum_im = 50'(signed'({leading_im_2, 6'b0})) + 50'(trailing_im_2) + 50'(round_im_2);
  assign real_result = (mode_2 == MODE_FIX18_REAL) || (mode_2 == MODE_FLT18_REAL);
  assign sum_re = double_sum_re[49:1];
  assign sum_im = real_result ? '0 : double_sum_im[49:1];

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  // A negative power of two has one more magnitude bit than its complement shows.
  always_ff @(posedge stage3_clock) begin
    sum_re_3 <= sum_re;
    sum_im_3 <= sum_im;
    negative_power_re_3 <= sum_re[48] && (&(~sum_re[47:0] | sum_re[48:1]));
    negative_power_im_3 <= sum_im[48] && (&(~sum_im[47:0] | sum_im[48:1]));
    block_exponent_3 <= block_exponent_2;
    fixed_amount_3 <= fixed_amount_2;
    mode_3 <= mode_2;
    destination_3 <= destination_2;
  end

  // STAGE 4: NORMALISATION AMOUNT
  // The output shift is held as amount = shift + 23, so 0..73 covers left shifts up to 23.
  logic               stage4_clock;
  logic               valid_4;
  logic signed [48:0] sum_re_4;
  logic signed [48:0] sum_im_4;
  logic [6:0]         output_amount_4;
  logic               overflow_re_4;
  logic               overflow_im_4;
  logic               zero_4;
  logic signed [9:0]  block_exponent_4;
  logic [2:0]         mode_4;
  logic [5:0]         destination_4;

  logic [5:0]         sign_length_re;
  logic [5:0]         sign_length_im;
  logic [5:0]         magnitude_length_re;
  logic [5:0]         magnitude_length_im;
  logic [5:0]         magnitude_length;
  logic               fixed_result;
  logic [6:0]         output_amount;

  mvdr_bit_length #(.WIDTH(49)) u_length_re (
    .value  (sum_re_3 ^ {49{sum_re_3[48]}}),
    .length (sign_length_re)
  );

  mvdr_bit_length #(.WIDTH(49)) u_length_im (
    .value  (sum_im_3 ^ {49{sum_im_3[48]}}),
    .length (sign_length_im)
  );

  assign magnitude_length_re = sign_length_re + 6'(negative_power_re_3);
  assign magnitude_length_im = sign_length_im + 6'(negative_power_im_3);
  assign magnitude_length = (magnitude_length_re > magnitude_length_im) ? magnitude_length_re : magnitude_length_im;
  assign fixed_result = (mode_3 == MODE_FIX18) || (mode_3 == MODE_FIX18_REAL) || (mode_3 == MODE_W16);

  always_comb begin
    case (mode_3)
      MODE_FLT24: output_amount = 7'(magnitude_length);
      MODE_FLT18, MODE_FLT18_REAL: output_amount = 7'(magnitude_length) + 7'd6;
      default: output_amount = fixed_amount_3;
    endcase
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  // The shifted value overflows 25 bits when its sign length exceeds the amount.
  always_ff @(posedge stage4_clock) begin
    sum_re_4 <= sum_re_3;
    sum_im_4 <= sum_im_3;
    output_amount_4 <= output_amount;
    overflow_re_4 <= fixed_result && (7'(sign_length_re) > fixed_amount_3);
    overflow_im_4 <= fixed_result && (7'(sign_length_im) > fixed_amount_3);
    zero_4 <= !fixed_result && (magnitude_length == '0);
    block_exponent_4 <= block_exponent_3;
    mode_4 <= mode_3;
    destination_4 <= destination_3;
  end

  // STAGE 5: ROUNDING, SATURATION AND WRITE
  logic signed [23:0] result_re;
  logic signed [23:0] result_im;
  logic signed [9:0]  result_exponent;
  logic               floating_result;
  logic               result_zero;
  logic [7:0]         stored_exponent;
  logic [1:0]         result_width;

  always_comb begin
    case (mode_4)
      MODE_FLT24: result_width = 2'd2;
      MODE_W16: result_width = 2'd0;
      default: result_width = 2'd1;
    endcase
  end

  mvdr_round u_round_re (
    .value    (sum_re_4),
    .amount   (output_amount_4),
    .overflow (overflow_re_4),
    .width    (result_width),
    .result   (result_re)
  );

  mvdr_round u_round_im (
    .value    (sum_im_4),
    .amount   (output_amount_4),
    .overflow (overflow_im_4),
    .width    (result_width),
    .result   (result_im)
  );

  assign result_exponent = block_exponent_4 + 10'(output_amount_4) - 10'sd23;
  assign floating_result = (mode_4 == MODE_FLT18) || (mode_4 == MODE_FLT18_REAL) || (mode_4 == MODE_FLT24);
  assign result_zero = zero_4 || (floating_result && (result_exponent < -10'sd127));
  assign stored_exponent = result_zero ? ZERO_EXPONENT : (result_exponent > 10'sd127) ? 8'sd127 : result_exponent[7:0];

  // file entries
  assign file_write = valid_4 && ((mode_4 == MODE_FIX18) || (mode_4 == MODE_FIX18_REAL) || (mode_4 == MODE_FLT18));
  assign file_address = destination_4;
  assign file_value = result_zero ? '0 : {result_re[17:0], result_im[17:0]};
  assign file_exponent = stored_exponent;

  // multiplier registers M[0..7]
  for (genvar i = 0; i < 8; i++) begin : g_multiplier
    logic        multiplier_clock;
    logic [23:0] stored_re;
    logic [23:0] stored_im;
    logic [7:0]  stored_multiplier_exponent;

    clock_gate u_multiplier_gate (
      .clk         (clk),
      .enable      (valid_4 && (mode_4 == MODE_FLT24) && (destination_4[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (multiplier_clock)
    );

    always_ff @(posedge multiplier_clock) begin
      stored_re <= result_zero ? '0 : result_re;
      stored_im <= result_zero ? '0 : result_im;
      stored_multiplier_exponent <= stored_exponent;
    end

    assign m_re[i] = stored_re;
    assign m_im[i] = stored_im;
    assign m_exponent[i] = stored_multiplier_exponent;
  end

  // d register
  logic d_clock;

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (valid_4 && (mode_4 == MODE_FLT18_REAL)),
    .test_enable (scan_en),
    .gated_clk   (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_mantissa <= result_zero ? '0 : result_re[17:0];
    d_exponent <= stored_exponent;
  end

  // shadow-weight write
  logic weight_clock;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (valid_4 && (mode_4 == MODE_W16)),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_index <= destination_4[2:0];
    weight_data <= {result_re[15:0], result_im[15:0]};
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      weight_we <= 1'b0;
    end else begin
      valid_0 <= issue_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      weight_we <= valid_4 && (mode_4 == MODE_W16);
    end
  end

endmodule
