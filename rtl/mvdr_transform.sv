// Half-block transform: first halves wait in four SRAMs, second halves subtract from them.
module mvdr_transform (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [47:0] port_data,
  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [6:0]  read_address,
  input  logic        word_valid,
  input  logic [1:0]  word_slot,
  input  logic [7:0]  word_frame,
  input  logic        word_window_first,
  input  logic        word_window_last,
  output logic [47:0] word_data,          // registered word, also read by the configuration decoder
  output logic        y_valid,            // transformed word of a second-half frame
  output logic [1:0]  y_slot,
  output logic [6:0]  y_index,
  output logic        y_window_first,
  output logic        y_window_last,
  output logic [51:0] y_data              // element 2k in [25:0], element 2k+1 in [51:26]; I above Q
);

  logic        write_valid;
  logic        subtract_valid;
  logic [63:0] read_data [4];
  logic [47:0] stored;
  logic [51:0] difference;
  logic        y_clk;

  // WORD REGISTER
  always_ff @(posedge clk) begin
    word_data <= port_data;
  end

  // SRAMS
  // A second-half word reads its memory while it sits in the port flops, and a first-half word
  // writes one cycle later from the word register. Consecutive words belong to different
  // memories, so no memory sees a read and a write in the same cycle.
  assign write_valid = word_valid & ~word_frame[7];

  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic       write_here;
    logic       read_here;
    logic [6:0] address;

    assign write_here = write_valid & (word_slot == 2'(k));
    assign read_here = read_valid & (read_slot == 2'(k));
    assign address = write_here ? word_frame[6:0] : read_address;

    sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (write_here | read_here),
      .write       (write_here),
      .address     (address),
      .write_data  ({16'd0, word_data}),
      .read_data   (read_data[k])
    );
  end

  // SUBTRACT
  assign subtract_valid = word_valid & word_frame[7];
  assign stored = read_data[word_slot][47:0];

  assign difference[51:39] = {stored[47], stored[47:36]} - {word_data[47], word_data[47:36]};
  assign difference[38:26] = {stored[35], stored[35:24]} - {word_data[35], word_data[35:24]};
  assign difference[25:13] = {stored[23], stored[23:12]} - {word_data[23], word_data[23:12]};
  assign difference[12:0] = {stored[11], stored[11:0]} - {word_data[11], word_data[11:0]};

  // TRANSFORMED WORD
  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (subtract_valid),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_data <= difference;
    y_slot <= word_slot;
    y_index <= word_frame[6:0];
    y_window_first <= word_window_first;
    y_window_last <= word_window_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= subtract_valid;
    end
  end

endmodule
