// Rounding shift with saturation of one part of the lane sum.
module mvdr_round (
  input  logic signed [48:0] value,
  input  logic [6:0]         amount,     // shift + 23
  input  logic               overflow,   // shifted value beyond 25 bits
  input  logic [1:0]         width,      // 0: 16 bits, 1: 18 bits, 2: 24 bits
  output logic signed [23:0] result
);

  logic signed [72:0] widened;
  logic signed [72:0] shifted;
  logic               sticky;
  logic               round_up;
  logic signed [25:0] incremented;
  logic signed [23:0] rounded;
  logic signed [24:0] guarded;
  logic signed [23:0] upper;
  logic signed [23:0] lower;
  logic signed [24:0] above;
  logic [24:0]        below_mask;
  logic               at_upper;
  logic               at_lower;
  logic               saturate;

  // The shift keeps one guard bit, and ties round away from zero.
  assign widened = {value, 24'b0};
  assign shifted = widened >>> amount;
  assign sticky = |(widened & ~({73{1'b1}} << amount));
  assign round_up = (amount >= 7'd24) && (!value[48] || sticky);
  assign guarded = shifted[24:0];
  assign incremented = 26'(guarded) + 26'(round_up);
  assign rounded = incremented[24:1];

  always_comb begin
    case (width)
      2'd0: begin
        upper = 24'sd32767;
        lower = -24'sd32768;
        above = guarded >>> 16;
        below_mask = 25'h000ffff;
      end
      2'd2: begin
        upper = 24'sd8388607;
        lower = -24'sd8388608;
        above = guarded >>> 24;
        below_mask = 25'h0ffffff;
      end
      default: begin
        upper = 24'sd131071;
        lower = -24'sd131072;
        above = guarded >>> 18;
        below_mask = 25'h003ffff;
      end
    endcase
  end

  // The range is judged on the guarded value, beside the increment, so the increment stays off
  // the select. Next to each limit exactly one guarded value is moved across it by rounding.
  assign at_upper = (above == 25'sd0) && ((guarded & below_mask) == below_mask);
  assign at_lower = (above == -25'sd2) && ((guarded & below_mask) == below_mask);
  assign saturate = overflow || (above > 25'sd0) || (at_upper && round_up) || (above < -25'sd1 && !(at_lower && round_up));
  assign result = saturate ? (value[48] ? lower : upper) : rounded;

endmodule
