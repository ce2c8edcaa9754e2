// Alignment of the lane's two addends in a 49-bit frame that carries one guard bit.
module mvdr_align (
  input  logic               x_leads,
  input  logic [5:0]         amount,
  input  logic signed [17:0] x_value,
  input  logic signed [42:0] term,
  output logic signed [42:0] leading,
  output logic signed [48:0] trailing,
  output logic               round
);

  logic signed [48:0] source;
  logic               sticky;

  // The addend that starts lower is shifted, and the bits it drops below the guard bit form the sticky bit.
  assign source = x_leads ? {term, 6'b0} : {x_value, 31'b0};
  assign trailing = source >>> amount;
  assign sticky = |(source & ~({49{1'b1}} << amount));
  assign round = (amount != '0) && (!source[48] || sticky);
  assign leading = x_leads ? {x_value, 25'b0} : term;

endmodule
