// Covariance accumulator: lanes, bank pairs, window close and the solver's load port.
module mvdr_covariance #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [1:0]  y_slot,
  input  logic [6:0]  y_index,
  input  logic        y_window_first,
  input  logic        y_window_last,
  input  logic [51:0] y_data,
  output logic        close_valid,
  output logic [22:0] close_dmax,
  input  logic        load_ren,
  input  logic [4:0]  load_addr,
  output logic [45:0] load_rdata0,
  output logic [45:0] load_rdata1
);

  localparam int ENTRIES = 36 / LANES;           // update cycles per snapshot
  localparam int STRIDE = 8 / LANES;             // one snapshot in STRIDE is accepted
  localparam int STRIDE_BITS = $clog2(STRIDE);
  localparam logic [6:0] LAST_INDEX = 7'(128 - STRIDE);
  localparam logic [5:0] LAST_ENTRY = 6'(ENTRIES - 1);
  localparam logic [5:0] MERGE_ENTRY = 6'd16;    // lane 1 takes lane 0's maximum here

  function automatic logic is_diagonal(input logic [5:0] q);
    return (q == 6'd0) | (q == 6'd8) | (q == 6'd15) | (q == 6'd21) |
           (q == 6'd26) | (q == 6'd30) | (q == 6'd33) | (q == 6'd35);
  endfunction

  // SNAPSHOT BUFFER
  // Only accepted snapshots are loaded, so the buffer holds still for a whole update.
  logic         accepted_index;
  logic [207:0] snapshot;

  assign accepted_index = (y_index[STRIDE_BITS-1:0] == '0);

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic        buffer_clk;
    logic [51:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (y_valid & accepted_index & (y_slot == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= y_data;
    end

    assign snapshot[52*k+:52] = word;
  end

  // UPDATE SEQUENCER
  logic       start;
  logic       start_first;
  logic       start_last;
  logic       busy;
  logic [5:0] count;
  logic       snapshot_first;
  logic       snapshot_last;
  logic       active_pair;       // pair of the window in progress
  logic       close_pair;        // pair of the last closed window, read by the solver
  logic       a_valid;
  logic       sequence_clk;

  assign start = y_valid & accepted_index & (y_slot == 2'd3);
  assign start_first = y_window_first & (y_index == 7'd0);
  assign start_last = y_window_last & (y_index == LAST_INDEX);
  assign a_valid = start | busy;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | a_valid),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 6'd1;
    end else if (count == LAST_ENTRY) begin
      busy <= 1'b0;
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (start) begin
      snapshot_first <= start_first;
      snapshot_last <= start_last;
    end
  end

  // STAGE TAGS
  // a: product and bank read, b: combine and read data, c: accumulate, d: sum and bank write
  logic [5:0] a_entry;
  logic       a_first;
  logic       a_last;
  logic       b_valid;
  logic [5:0] b_entry;
  logic       b_first;
  logic       b_last;
  logic       b_pair;
  logic       c_valid;
  logic [5:0] c_entry;
  logic       c_first;
  logic       c_last;
  logic       c_pair;
  logic       d_valid;
  logic [5:0] d_entry;
  logic       d_last;
  logic       d_pair;

  assign a_entry = count;
  assign a_first = busy ? snapshot_first : start_first;
  assign a_last = busy ? snapshot_last : start_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_entry <= a_entry;
    b_first <= a_first;
    b_last <= a_last;
    b_pair <= active_pair;
    c_entry <= b_entry;
    c_first <= b_first;
    c_last <= b_last;
    c_pair <= b_pair;
    d_entry <= c_entry;
    d_last <= c_last;
    d_pair <= c_pair;
  end

  // LANES
  logic [45:0] bank_read_data [4];
  logic [45:0] lane_sum [LANES];
  logic [5:0]  a_q [LANES];
  logic [2:0]  a_row [LANES];
  logic [2:0]  a_column [LANES];
  logic [5:0]  b_q [LANES];
  logic [5:0]  d_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [2:0] FIRST_ROW = (l == 0) ? 3'd0 : 3'd2;
    localparam logic [2:0] FIRST_COLUMN = (l == 0) ? 3'd0 : 3'd5;

    logic b_position;

    // The element pair steps along the upper triangle row by row and rests on the lane's
    // first entry, so the operand select comes straight from flops.
    always_ff @(posedge sequence_clk) begin
      if (rst | (a_entry == LAST_ENTRY)) begin
        a_row[l] <= FIRST_ROW;
        a_column[l] <= FIRST_COLUMN;
      end else begin
        if (a_column[l] == 3'd7) begin
          a_row[l] <= a_row[l] + 3'd1;
          a_column[l] <= a_row[l] + 3'd1;
        end else begin
          a_column[l] <= a_column[l] + 3'd1;
        end
      end
    end

    assign a_q[l] = a_entry + 6'(18 * l);
    assign b_q[l] = b_entry + 6'(18 * l);
    assign d_q[l] = d_entry + 6'(18 * l);
    assign b_position = (b_q[l] >= 6'd18);

    mvdr_covariance_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .snapshot         (snapshot),
      .row              (a_row[l]),
      .column           (a_column[l]),
      .product_valid    (a_valid),
      .combine_valid    (b_valid),
      .accumulate_valid (c_valid),
      .accumulate_first (c_first),
      .bank_data        (bank_read_data[{b_pair, b_position}]),
      .sum              (lane_sum[l])
    );
  end

  // BANKS
  // Bank 2p + h holds entries 18h to 18h + 17 of pair p. The solver reads the closed pair
  // while the lanes use the other one, so the two never meet on a bank.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic HALF = 1'(b % 2);
    localparam logic PAIR = 1'(b / 2);

    logic       lane_read;
    logic [4:0] lane_read_address;
    logic       lane_write;
    logic [4:0] lane_write_address;
    logic [45:0] lane_write_data;
    logic       load_read;

    always_comb begin
      lane_read = 1'b0;
      lane_read_address = 5'd0;
      lane_write = 1'b0;
      lane_write_address = 5'd0;
      lane_write_data = lane_sum[0];
      for (int l = 0; l < LANES; l++) begin
        if ((a_q[l] >= 6'd18) == HALF) begin
          lane_read = lane_read | (a_valid & ~a_first & (active_pair == PAIR));
          lane_read_address = 5'(HALF ? a_q[l] - 6'd18 : a_q[l]);
        end
        if ((d_q[l] >= 6'd18) == HALF) begin
          lane_write = lane_write | (d_valid & (d_pair == PAIR));
          lane_write_address = 5'(HALF ? d_q[l] - 6'd18 : d_q[l]);
          lane_write_data = lane_sum[l];
        end
      end
    end

    assign load_read = load_ren & (close_pair == PAIR);

    bank_32x46 u_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (lane_read | load_read),
      .read_address  (lane_read ? lane_read_address : load_addr),
      .read_data     (bank_read_data[b]),
      .write_enable  (lane_write),
      .write_address (lane_write_address),
      .write_data    (lane_write_data)
    );
  end

  // LOAD PORT
  always_ff @(posedge clk) begin
    load_rdata0 <= bank_read_data[{close_pair, 1'b0}];
    load_rdata1 <= bank_read_data[{close_pair, 1'b1}];
  end

  // LARGEST DIAGONAL
  // Only the last snapshot's sums are final, so the maxima restart with it. At two lanes,
  // lane 0 has its last diagonal at entry 15 and lane 1 folds that maximum in at entry 16.
  logic [22:0] lane_max [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_max
    logic        clear;
    logic        diagonal;
    logic        merge;
    logic [22:0] candidate;
    logic [22:0] maximum;
    logic        max_clk;

    assign clear = start & start_last;
    assign diagonal = d_valid & d_last & is_diagonal(d_q[l]);
    if (l == 1) begin : g_merge
      assign merge = d_valid & d_last & (d_entry == MERGE_ENTRY);
    end else begin : g_no_merge
      assign merge = 1'b0;
    end
    assign candidate = merge ? lane_max[0] : lane_sum[l][45:23];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | diagonal | merge),
      .test_enable (scan_en),
      .gated_clk   (max_clk)
    );

    always_ff @(posedge max_clk) begin
      if (clear) begin
        maximum <= 23'd0;
      end else if (candidate > maximum) begin
        maximum <= candidate;
      end
    end

    assign lane_max[l] = maximum;
  end

  assign close_dmax = lane_max[LANES-1];

  // WINDOW CLOSE
  logic close_now;
  logic pair_clk;

  assign close_now = d_valid & d_last & (d_entry == LAST_ENTRY);

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst | close_now),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_now;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      close_pair <= 1'b0;
      active_pair <= 1'b0;
    end else begin
      close_pair <= d_pair;
      active_pair <= ~d_pair;
    end
  end

endmodule
