// Beamformer: double-buffered weights and one complex multiply-accumulate per cycle.
module mvdr_beamformer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [1:0]  y_slot,
  input  logic [6:0]  y_index,
  input  logic [51:0] y_data,
  input  logic [4:0]  shift_copy,
  input  logic        weight_we,
  input  logic [2:0]  weight_index,
  input  logic [31:0] weight_data,       // {I, Q}, Q2.14
  input  logic        weight_swap,
  output logic        beam_valid_next,   // to the output flops
  output logic        beam_first_next,
  output logic [17:0] beam_i_next,
  output logic [17:0] beam_q_next
);

  // SNAPSHOT BUFFER
  // This is the registered stage between the transform and the east side of the block.
  logic [207:0] snapshot;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic        buffer_clk;
    logic [51:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (y_valid & (y_slot == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= y_data;
    end

    assign snapshot[52*k+:52] = word;
  end

  // WEIGHTS
  logic [31:0] shadow [8];
  logic [31:0] active [8];
  logic        active_clk;

  for (genvar e = 0; e < 8; e++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] weight;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (weight_we & (weight_index == 3'(e)))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        weight <= 32'd0;
      end else begin
        weight <= weight_data;
      end
    end

    assign shadow[e] = weight;
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | weight_swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // The weights in use reset to the conventional broadside weights, 1/8 on every element
  // (I = 2,048, Q = 0 in Q2.14), so that beam samples before the first accepted solve are the
  // scaled sum of the elements. The shadow set keeps its reset to zero: every swap follows a
  // solve that has written all eight shadow words.
  always_ff @(posedge active_clk) begin
    for (int e = 0; e < 8; e++) begin
      if (rst) begin
        active[e] <= {16'sd2048, 16'sd0};
      end else begin
        active[e] <= shadow[e];
      end
    end
  end

  // ELEMENT SEQUENCER
  // Word 0 starts a sample, element e is loaded 1 + e cycles later, and word 3 must have
  // been accepted by the time element 7 is loaded.
  logic       start;
  logic       running;
  logic [2:0] element;
  logic       sample_first;
  logic       last_word;
  logic       last_word_seen;
  logic       sequence_clk;

  assign start = y_valid & (y_slot == 2'd0);
  assign last_word = y_valid & (y_slot == 2'd3);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | start | running | last_word),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      last_word_seen <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
      end else if (running) begin
        element <= element + 3'd1;
        if (element == 3'd7) begin
          running <= 1'b0;
        end
      end
      if (start) begin
        last_word_seen <= 1'b0;
      end else if (last_word) begin
        last_word_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (start) begin
      sample_first <= (y_index == 7'd0);
    end
  end

  // OPERANDS
  logic signed [12:0] operand_yi;
  logic signed [12:0] operand_yq;
  logic signed [15:0] operand_wi;
  logic signed [15:0] operand_wq;
  logic               x_valid;
  logic [2:0]         x_element;
  logic               operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    {operand_yi, operand_yq} <= snapshot[26*element+:26];
    {operand_wi, operand_wq} <= active[element];
    x_element <= element;
  end

  // Sample tags are taken with element 7 and read when its sum leaves the accumulator.
  logic       final_ok;
  logic       final_first;
  logic [4:0] final_shift;
  logic       final_clk;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (running & (element == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_ok <= last_word_seen;
    final_first <= sample_first;
    final_shift <= shift_copy;
  end

  // PARTIAL PRODUCTS
  // The snapshot operand is split into a signed upper six bits and an unsigned lower seven. An
  // upper product reaches (-32,768) x (-32) = 2^20, so it takes 22 bits, and a lower one 23.
  logic signed [21:0] ii_high;
  logic signed [22:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [22:0] qq_low;
  logic signed [21:0] iq_high;
  logic signed [22:0] iq_low;
  logic signed [21:0] qi_high;
  logic signed [22:0] qi_low;
  logic               p_valid;
  logic [2:0]         p_element;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii_high <= operand_wi * $signed(operand_yi[12:7]);
    ii_low <= operand_wi * $signed({1'b0, operand_yi[6:0]});
    qq_high <= operand_wq * $signed(operand_yq[12:7]);
    qq_low <= operand_wq * $signed({1'b0, operand_yq[6:0]});
    iq_high <= operand_wi * $signed(operand_yq[12:7]);
    iq_low <= operand_wi * $signed({1'b0, operand_yq[6:0]});
    qi_high <= operand_wq * $signed(operand_yi[12:7]);
    qi_low <= operand_wq * $signed({1'b0, operand_yi[6:0]});
    p_element <= x_element;
  end

  // TERMS
  // conj(w) y: re = wI yI + wQ yQ, im = wI yQ - wQ yI, exact in 29 bits
  logic signed [28:0] term_re;
  logic signed [28:0] term_im;
  logic               t_valid;
  logic [2:0]         t_element;
  logic               term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_re <= ((29'(ii_high) + 29'(qq_high)) <<< 7) + 29'(ii_low) + 29'(qq_low);
    term_im <= ((29'(iq_high) - 29'(qi_high)) <<< 7) + 29'(iq_low) - 29'(qi_low);
    t_element <= p_element;
  end

  // ACCUMULATE
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic               s_final;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (t_element == 3'd0) begin
      sum_re <= 32'(term_re);
      sum_im <= 32'(term_im);
    end else begin
      sum_re <= sum_re + 32'(term_re);
      sum_im <= sum_im + 32'(term_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      p_valid <= 1'b0;
      t_valid <= 1'b0;
      s_final <= 1'b0;
    end else begin
      x_valid <= running;
      p_valid <= x_valid;
      t_valid <= p_valid;
      s_final <= t_valid & (t_element == 3'd7);
    end
  end

  // SHIFT
  // rsr(x, s) = floor(x / 2^s) + 1 when the dropped half bit is set, except for an exact
  // negative tie, which stays at the floor (ties away from zero).
  logic signed [31:0] floor_re;
  logic signed [31:0] floor_im;
  logic               round_re;
  logic               round_im;
  logic               r_valid;
  logic               r_first;
  logic               round_clk;

  function automatic logic round_up(input logic signed [31:0] value, input logic [4:0] shift);
    logic [31:0] half_mask;
    logic [31:0] sticky_mask;
    half_mask = (32'd1 << shift) >> 1;
    sticky_mask = half_mask - 32'd1;
    return ((value & half_mask) != 32'd0) & (~value[31] | ((value & sticky_mask) != 32'd0));
  endfunction

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (s_final),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    floor_re <= sum_re >>> final_shift;
    floor_im <= sum_im >>> final_shift;
    round_re <= round_up(sum_re, final_shift);
    round_im <= round_up(sum_im, final_shift);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_first <= 1'b0;
    end else begin
      r_valid <= s_final & final_ok;
      r_first <= s_final & final_ok & final_first;
    end
  end

  // ROUND AND SATURATE
  function automatic logic [17:0] saturate(input logic signed [31:0] value, input logic carry);
    logic signed [32:0] rounded;
    rounded = 33'(value) + 33'(carry);
    if (rounded > 33'sd131071) begin
      return 18'h1FFFF;
    end
    if (rounded < -33'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  assign beam_valid_next = r_valid;
  assign beam_first_next = r_first;
  assign beam_i_next = saturate(floor_re, round_re);
  assign beam_q_next = saturate(floor_im, round_im);

endmodule
