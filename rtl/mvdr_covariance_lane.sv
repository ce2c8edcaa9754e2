// One complex multiply-accumulate lane of the covariance accumulator.
module mvdr_covariance_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [207:0] snapshot,          // element e in [26e+25:26e], I above Q
  input  logic [2:0]   row,               // element pair of the product stage
  input  logic [2:0]   column,
  input  logic         product_valid,
  input  logic         combine_valid,
  input  logic         accumulate_valid,
  input  logic         accumulate_first,  // first snapshot of the window: nothing to add to
  input  logic [45:0]  bank_data,         // macro read data, one cycle after the read
  output logic [45:0]  sum                // {re, im}, 23 bits each
);

  // OPERANDS
  logic signed [12:0] row_i;
  logic signed [12:0] row_q;
  logic signed [12:0] column_i;
  logic signed [12:0] column_q;

  assign row_i = snapshot[26*row+13+:13];
  assign row_q = snapshot[26*row+:13];
  assign column_i = snapshot[26*column+13+:13];
  assign column_q = snapshot[26*column+:13];

  // PARTIAL PRODUCTS
  // The column operand is split into a signed upper six bits and an unsigned lower seven, so
  // each stage holds about half a multiplier. An upper product reaches (-4,096) x (-32) = 2^17, so
  // it takes 19 bits, and a lower one 21.
  logic signed [18:0] ii_high;
  logic signed [20:0] ii_low;
  logic signed [18:0] qq_high;
  logic signed [20:0] qq_low;
  logic signed [18:0] qi_high;
  logic signed [20:0] qi_low;
  logic signed [18:0] iq_high;
  logic signed [20:0] iq_low;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii_high <= row_i * $signed(column_i[12:7]);
    ii_low <= row_i * $signed({1'b0, column_i[6:0]});
    qq_high <= row_q * $signed(column_q[12:7]);
    qq_low <= row_q * $signed({1'b0, column_q[6:0]});
    qi_high <= row_q * $signed(column_i[12:7]);
    qi_low <= row_q * $signed({1'b0, column_i[6:0]});
    iq_high <= row_i * $signed(column_q[12:7]);
    iq_low <= row_i * $signed({1'b0, column_q[6:0]});
  end

  // COMBINE
  // re = Ii Ij + Qi Qj and im = Qi Ij - Ii Qj, exact in 26 bits
  logic signed [25:0] product_re;
  logic signed [25:0] product_im;
  logic signed [45:0] read_word;
  logic               combine_clk;

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (combine_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    product_re <= ((26'(ii_high) + 26'(qq_high)) <<< 7) + 26'(ii_low) + 26'(qq_low);
    product_im <= ((26'(qi_high) - 26'(iq_high)) <<< 7) + 26'(qi_low) - 26'(iq_low);
    read_word <= bank_data;
  end

  // ROUND AND ACCUMULATE
  // rsr(x, 9) is floor(x / 512) plus a carry from the low nine bits, and that carry enters the
  // accumulator's adder as its carry-in.
  logic               carry_re;
  logic               carry_im;
  logic signed [22:0] base_re;
  logic signed [22:0] base_im;
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic               accumulate_clk;

  assign carry_re = (product_re[8:0] > 9'd256) | ((product_re[8:0] == 9'd256) & ~product_re[25]);
  assign carry_im = (product_im[8:0] > 9'd256) | ((product_im[8:0] == 9'd256) & ~product_im[25]);
  assign base_re = accumulate_first ? 23'sd0 : read_word[45:23];
  assign base_im = accumulate_first ? 23'sd0 : read_word[22:0];
  assign sum_re = base_re + 23'($signed(product_re[25:9])) + 23'(carry_re);
  assign sum_im = base_im + 23'($signed(product_im[25:9])) + 23'(carry_im);

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum <= {sum_re, sum_im};
  end

endmodule
