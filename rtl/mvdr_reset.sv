// Synchronous reset: pin flop and one registered distribution stage.
module mvdr_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_pin;  // captured beside the rst_n pin

  always_ff @(posedge clk) begin
    reset_pin <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= reset_pin;
  end

endmodule
