// Weights in use, read from the beamformer of the RTL.
module reset_x_weights (
  output logic [255:0] active
);

  for (genvar e = 0; e < 8; e++) begin : g_element
    assign active[32*e+:32] = reset_x_tb.dut.u_beamformer.active[e];
  end

endmodule
