// Frame and block tracking of the input stream, with framing errors.
module mvdr_framer #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       port_valid,
  input  logic [1:0] port_type,
  input  logic [3:0] port_tag,            // bits [39:36] of the word in the port flops
  output logic       read_valid,          // transform read for the word in the port flops
  output logic [1:0] read_slot,
  output logic [6:0] read_address,
  output logic       word_valid,          // accepted sample word, one cycle after the port flops
  output logic [1:0] word_slot,
  output logic [7:0] word_frame,
  output logic       word_window_first,
  output logic       word_window_last,
  output logic       config_valid,
  output logic       half_start,          // word 0 of frame 128
  output logic       window_close,        // word 3 of the last accepted snapshot of a window
  output logic       frame_error
);

  localparam int WINDOW_BLOCKS = 4 / LANES;
  localparam int BLOCK_BITS = (WINDOW_BLOCKS > 1) ? $clog2(WINDOW_BLOCKS) : 1;
  localparam logic [BLOCK_BITS-1:0] LAST_BLOCK = BLOCK_BITS'(WINDOW_BLOCKS - 1);
  localparam logic [7:0] CLOSE_FRAME = 8'(256 - 8 / LANES);

  localparam logic [1:0] TYPE_SAMPLE = 2'd0;
  localparam logic [1:0] TYPE_START = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;

  logic                  synced;
  logic [2:0]            slot;
  logic [7:0]            frame;
  logic [BLOCK_BITS-1:0] block;       // block within the window

  logic is_sample;
  logic is_start;
  logic is_config;
  logic sample_slot;
  logic expect_start;
  logic slot_ok;
  logic restart;
  logic error;
  logic accept_word;
  logic accept_config;
  logic [BLOCK_BITS-1:0] next_block;

  // WORD CLASSIFICATION
  assign is_sample = port_valid & (port_type == TYPE_SAMPLE);
  assign is_start = port_valid & (port_type == TYPE_START);
  assign is_config = port_valid & (port_type == TYPE_CONFIG);
  assign sample_slot = ~slot[2];
  assign expect_start = (slot == 3'd0) & (frame == 8'd0);
  assign slot_ok = expect_start ? is_start : is_sample;

  always_comb begin
    if (!synced) begin
      restart = is_start;
      error = 1'b0;
      accept_word = 1'b0;
      accept_config = is_config;
    end else if (sample_slot) begin
      restart = is_start & ~expect_start;
      error = ~slot_ok;
      accept_word = slot_ok;
      accept_config = 1'b0;
    end else begin
      restart = is_start;
      error = is_sample | is_start;
      accept_word = 1'b0;
      accept_config = is_config;
    end
  end

  assign next_block = (block == LAST_BLOCK) ? '0 : block + 1'b1;

  // POSITION STATE
  // The position holds while the engine waits unsynced for a block start.
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (rst | synced | is_start),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      synced <= 1'b0;
      slot <= 3'd0;
      frame <= 8'd0;
      block <= '0;
    end else if (restart) begin
      synced <= 1'b1;
      slot <= 3'd1;
      frame <= 8'd0;
      block <= '0;
    end else if (error) begin
      synced <= 1'b0;
      slot <= 3'd0;
      frame <= 8'd0;
    end else if (synced) begin
      slot <= slot + 3'd1;
      if (slot == 3'd7) begin
        frame <= frame + 8'd1;
      end
      if (expect_start) begin
        block <= next_block;
      end
    end
  end

  // TRANSFORM READ
  assign read_valid = synced & frame[7] & sample_slot;
  assign read_slot = slot[1:0];
  assign read_address = frame[6:0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      config_valid <= 1'b0;
      half_start <= 1'b0;
      window_close <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      word_valid <= accept_word | restart;
      // A configuration word with a nonzero tag is meant for another receiver and is dropped
      // here, at the one register that every configuration write passes through.
      config_valid <= accept_config & (port_tag == 4'd0);
      half_start <= accept_word & (slot == 3'd0) & (frame == 8'd128);
      window_close <= accept_word & (slot == 3'd3) & (frame == CLOSE_FRAME) & (block == LAST_BLOCK);
      frame_error <= error;
    end
  end

  // Position tags need no reset because every consumer qualifies them with word_valid.
  always_ff @(posedge clk) begin
    word_slot <= restart ? 2'd0 : slot[1:0];
    word_frame <= restart ? 8'd0 : frame;
    word_window_first <= (block == '0);
    word_window_last <= (block == LAST_BLOCK);
  end

endmodule
