// Solver register file of 36 matrix entries and 8 right-hand-side entries with exponents.
module mvdr_regfile (
  input  logic        clk,
  input  logic        scan_en,

  // Write port 0 owns entries 0-17 and the even right-hand-side entries, port 1 the rest.
  input  logic        write0_enable,
  input  logic [5:0]  write0_address,
  input  logic [35:0] write0_value,
  input  logic [7:0]  write0_exponent,
  input  logic        write1_enable,
  input  logic [5:0]  write1_address,
  input  logic [35:0] write1_value,
  input  logic [7:0]  write1_exponent,

  input  logic [5:0]  x_address,
  output logic [35:0] x_value,
  output logic [7:0]  x_exponent,
  input  logic [5:0]  y_address,
  output logic [35:0] y_value,
  output logic [7:0]  y_exponent,
  input  logic [5:0]  z_address,
  output logic [35:0] z_value,
  output logic [7:0]  z_exponent,
  input  logic [5:0]  pivot_address,
  output logic [17:0] pivot_value
);

  localparam int MATRIX_ENTRIES = 36;
  localparam int RHS_ENTRIES = 8;
  localparam int ENTRIES = MATRIX_ENTRIES + RHS_ENTRIES;

  logic [35:0] entry_value [ENTRIES];       // {re[17:0], im[17:0]}
  logic [7:0]  rhs_exponent [RHS_ENTRIES];

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam bit ON_PORT1 = (e < MATRIX_ENTRIES) ? (e >= MATRIX_ENTRIES / 2) : (e % 2 == 1);

    logic        write_enable;
    logic        entry_clock;
    logic [35:0] stored_value;

    if (ON_PORT1) begin : g_port1
      assign write_enable = write1_enable && (write1_address == 6'(e));
    end else begin : g_port0
      assign write_enable = write0_enable && (write0_address == 6'(e));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_value <= ON_PORT1 ? write1_value : write0_value;
    end

    assign entry_value[e] = stored_value;

    if (e >= MATRIX_ENTRIES) begin : g_exponent
      logic [7:0] stored_exponent;

      always_ff @(posedge entry_clock) begin
        stored_exponent <= ON_PORT1 ? write1_exponent : write0_exponent;
      end

      assign rhs_exponent[e - MATRIX_ENTRIES] = stored_exponent;
    end
  end

  // READ PORTS
  // Each port is a flat AND-OR select of all entries. Matrix entries read exponent 0.
  always_comb begin
    x_value = '0;
    y_value = '0;
    z_value = '0;
    pivot_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      x_value |= entry_value[e] & {36{x_address == 6'(e)}};
      y_value |= entry_value[e] & {36{y_address == 6'(e)}};
      z_value |= entry_value[e] & {36{z_address == 6'(e)}};
      pivot_value |= entry_value[e][35:18] & {18{pivot_address == 6'(e)}};
    end
  end

  always_comb begin
    x_exponent = '0;
    y_exponent = '0;
    z_exponent = '0;
    for (int m = 0; m < RHS_ENTRIES; m++) begin
      x_exponent |= rhs_exponent[m] & {8{x_address == 6'(MATRIX_ENTRIES + m)}};
      y_exponent |= rhs_exponent[m] & {8{y_address == 6'(MATRIX_ENTRIES + m)}};
      z_exponent |= rhs_exponent[m] & {8{z_address == 6'(MATRIX_ENTRIES + m)}};
    end
  end

endmodule
