// Block-exponent scaling of one covariance part to an 18-bit matrix value, over two cycles.
module mvdr_load_scale (
  input  logic               clk,        // gated by the load data valid
  input  logic signed [24:0] value,
  input  logic [4:0]         amount,     // bitlen(Dmax + loading), the shift plus 17
  output logic signed [17:0] result
);

  logic signed [42:0] widened;
  logic signed [42:0] shifted;
  logic [4:0]         sign_length;
  logic               sticky;

  logic signed [18:0] guarded;
  logic               round_up;
  logic               overflow;
  logic               negative;

  logic signed [19:0] incremented;
  logic signed [18:0] rounded;

  // FIRST CYCLE: SHIFT WITH GUARD BIT
  assign widened = {value, 18'b0};
  assign shifted = widened >>> amount;
  assign sticky = |(widened & ~({43{1'b1}} << amount));

  mvdr_bit_length #(.WIDTH(25)) u_sign_length (
    .value  (value ^ {25{value[24]}}),
    .length (sign_length)
  );

  always_ff @(posedge clk) begin
    guarded <= shifted[18:0];
    round_up <= (amount >= 5'd18) && (!value[24] || sticky);
    overflow <= sign_length > amount;
    negative <= value[24];
  end

  // SECOND CYCLE: ROUND AND SATURATE
  assign incremented = 20'(guarded) + 20'(round_up);
  assign rounded = incremented[19:1];
  assign result = (overflow || (rounded > 19'sd131071) || (rounded < -19'sd131072)) ? (negative ? -18'sd131072 : 18'sd131071) : rounded[17:0];

endmodule
