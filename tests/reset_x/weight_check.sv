// Weights in use after reset, checked beside the reset testbench that it is bound into.
module reset_x_weight_check;

  localparam logic [31:0] WEIGHT_RESET = {16'd2048, 16'd0};   // broadside, 1/8 on every element
  localparam int REPORT_LIMIT = 10;

  // The RTL or a netlist supplies this module, which reads the active set out of the design.
  logic [255:0] active;

  reset_x_weights u_weights (
    .active(active)
  );

  // CHECK
  // The count follows the testbench's cycles, which start at its first falling edge. The check
  // runs from cycle j+3, when the internal reset has acted, to the end of the traffic. The first
  // swap comes later, because it follows the window's close by the weight latency.
  int cycle = 0;
  int traffic_end;
  int checked_cycles = 0;
  int error_cycles = 0;

  always @(negedge reset_x_tb.clk) begin
    traffic_end = reset_x_tb.traffic_start
                + reset_x_tb.BLOCKS * reset_x_tb.FRAMES_PER_BLOCK * reset_x_tb.SLOTS;
    if (cycle >= reset_x_tb.RESET_START + 3 && cycle < traffic_end) begin
      checked_cycles++;
      if (active !== {8{WEIGHT_RESET}}) begin
        for (int e = 0; e < 8; e++)
          if (active[32*e+:32] !== WEIGHT_RESET) begin
            if (error_cycles < REPORT_LIMIT)
              $display("cycle %0d: weights in use of element %0d are %h, not %h", cycle, e,
                       active[32*e+:32], WEIGHT_RESET);
            break;
          end
        error_cycles++;
      end
    end
    cycle++;
  end

  // The weights must have left their reset value at the swap, which shows that the flops read
  // are the ones in use. Their value at the end lets a netlist's run be compared with the RTL's.
  final begin
    $display("weights in use checked in %0d cycles before the first swap, %0d of them off %h",
             checked_cycles, error_cycles, WEIGHT_RESET);
    $display("weights in use at the end: %h", active);
    if (checked_cycles == 0)
      $error("RESET X FAIL: no cycle of the weights in use was checked");
    else if (error_cycles != 0)
      $error("RESET X FAIL: weights in use off their reset value in %0d cycles", error_cycles);
    else if (active === {8{WEIGHT_RESET}})
      $error("RESET X FAIL: the weights in use did not change at the swap");
    else
      $display("RESET X WEIGHTS PASS");
  end

endmodule

bind reset_x_tb reset_x_weight_check u_weight_check ();
