// Output flops beside the east pins.
module mvdr_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beam_valid_next,
  input  logic        beam_first_next,
  input  logic [17:0] beam_i_next,
  input  logic [17:0] beam_q_next,
  input  logic        solve_done_ok,
  input  logic        solve_done_fail,
  input  logic        frame_error,
  output logic        beam_valid,
  output logic        beam_first,
  output logic [17:0] beam_i,
  output logic [17:0] beam_q,
  output logic        stat_weights,
  output logic        stat_solve_fail,
  output logic        stat_frame_err
);

  // BEAM SAMPLE
  logic beam_clk;

  clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (rst | beam_valid_next),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    if (rst) begin
      beam_i <= 18'd0;
      beam_q <= 18'd0;
    end else begin
      beam_i <= beam_i_next;
      beam_q <= beam_q_next;
    end
  end

  // STROBES AND STATUS
  // The framing error crosses the block from the west side, so it takes one relay flop.
  logic frame_error_relay;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
      stat_weights <= 1'b0;
      stat_solve_fail <= 1'b0;
      frame_error_relay <= 1'b0;
      stat_frame_err <= 1'b0;
    end else begin
      beam_valid <= beam_valid_next;
      beam_first <= beam_first_next;
      stat_weights <= solve_done_ok;
      stat_solve_fail <= solve_done_fail;
      frame_error_relay <= frame_error;
      stat_frame_err <= frame_error_relay;
    end
  end

endmodule
