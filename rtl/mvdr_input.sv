// Input port flops beside the west pins.
module mvdr_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_type,
  input  logic [47:0] in_data,
  output logic        port_valid,
  output logic [1:0]  port_type,
  output logic [47:0] port_data
);

  logic valid_pin;
  logic reset_hold;  // internal reset one cycle late

  // PORT FLOPS
  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
    port_type <= in_type;
    port_data <= in_data;
  end

  // The valid flop has no reset gate in front of it, so the pin-to-flop path stays bare.
  // A word captured during the last reset cycle is masked here instead.
  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  assign port_valid = valid_pin & ~reset_hold;

endmodule
