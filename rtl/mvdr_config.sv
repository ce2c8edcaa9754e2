// Configuration decoder, pending registers and the copies taken for a solve.
module mvdr_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         config_valid,
  input  logic [47:0]  word_data,
  input  logic         window_close,
  input  logic         half_start,
  output logic [287:0] steer_copy,       // element e in [36e+35:36e], I above Q
  output logic [22:0]  loading_copy,
  output logic         freeze_copy,
  output logic [4:0]   shift_copy        // output shift of the current second half
);

  localparam logic [35:0] BROADSIDE = {18'sd65536, 18'sd0};

  localparam logic [7:0] ADDRESS_APPLY = 8'h08;
  localparam logic [7:0] ADDRESS_LOADING = 8'h09;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h0A;
  localparam logic [7:0] ADDRESS_FREEZE = 8'h0B;

  logic [7:0]   address;
  logic [35:0]  value;
  logic [287:0] staging;
  logic [287:0] committed;
  logic [22:0]  loading;
  logic [4:0]   shift;
  logic         freeze;

  assign address = word_data[47:40];
  assign value = word_data[35:0];

  // Bits 39:36 are the tag, which the framer has checked already.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reserved = word_data[39:36];

  // STEERING STAGING
  for (genvar e = 0; e < 8; e++) begin : g_staging
    logic        staging_clk;
    logic [35:0] element;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (config_valid & (address == 8'(e)))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (rst) begin
        element <= BROADSIDE;
      end else begin
        element <= value;
      end
    end

    assign staging[36*e+:36] = element;
  end

  // STEERING APPLY
  logic committed_clk;

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (rst | (config_valid & (address == ADDRESS_APPLY))),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst) begin
      committed <= {8{BROADSIDE}};
    end else begin
      committed <= staging;
    end
  end

  // LOADING, SHIFT AND FREEZE
  logic loading_clk;
  logic shift_clk;
  logic freeze_clk;

  clock_gate u_loading_gate (
    .clk         (clk),
    .enable      (rst | (config_valid & (address == ADDRESS_LOADING))),
    .test_enable (scan_en),
    .gated_clk   (loading_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (rst | (config_valid & (address == ADDRESS_SHIFT))),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      (rst | (config_valid & (address == ADDRESS_FREEZE))),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge loading_clk) begin
    if (rst) begin
      loading <= 23'd0;
    end else begin
      loading <= value[22:0];
    end
  end

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      shift <= 5'd14;
    end else begin
      shift <= value[4:0];
    end
  end

  always_ff @(posedge freeze_clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else begin
      freeze <= value[0];
    end
  end

  // COPIES AT THE WINDOW CLOSE
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rst | window_close),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      steer_copy <= {8{BROADSIDE}};
      loading_copy <= 23'd0;
      freeze_copy <= 1'b0;
    end else begin
      steer_copy <= committed;
      loading_copy <= loading;
      freeze_copy <= freeze;
    end
  end

  // SHIFT COPY AT THE HALF START
  logic shift_copy_clk;

  clock_gate u_shift_copy_gate (
    .clk         (clk),
    .enable      (rst | half_start),
    .test_enable (scan_en),
    .gated_clk   (shift_copy_clk)
  );

  always_ff @(posedge shift_copy_clk) begin
    if (rst) begin
      shift_copy <= 5'd14;
    end else begin
      shift_copy <= shift;
    end
  end

endmodule
