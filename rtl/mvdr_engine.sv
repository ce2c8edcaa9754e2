// Eight-element adaptive MVDR beamforming engine.
module mvdr_engine #(
  parameter int LANES = `MVDR_LANES        // set by the level's design file, 1 or 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_type,
  input  logic [47:0] in_data,
  output logic        beam_valid,
  output logic        beam_first,
  output logic [17:0] beam_i,
  output logic [17:0] beam_q,
  output logic        stat_weights,
  output logic        stat_solve_fail,
  output logic        stat_frame_err,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,           // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // RESET
  logic rst;

  mvdr_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // INPUT PORT
  logic        port_valid;
  logic [1:0]  port_type;
  logic [47:0] port_data;

  mvdr_input u_input (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_type    (in_type),
    .in_data    (in_data),
    .port_valid (port_valid),
    .port_type  (port_type),
    .port_data  (port_data)
  );

  // FRAMING
  logic       read_valid;
  logic [1:0] read_slot;
  logic [6:0] read_address;
  logic       word_valid;
  logic [1:0] word_slot;
  logic [7:0] word_frame;
  logic       word_window_first;
  logic       word_window_last;
  logic       config_valid;
  logic       half_start;
  logic       window_close;
  logic       frame_error;

  mvdr_framer #(
    .LANES (LANES)
  ) u_framer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .port_valid        (port_valid),
    .port_type         (port_type),
    .port_tag          (port_data[39:36]),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_address      (read_address),
    .word_valid        (word_valid),
    .word_slot         (word_slot),
    .word_frame        (word_frame),
    .word_window_first (word_window_first),
    .word_window_last  (word_window_last),
    .config_valid      (config_valid),
    .half_start        (half_start),
    .window_close      (window_close),
    .frame_error       (frame_error)
  );

  // TRANSFORM
  logic [47:0] word_data;
  logic        y_valid;
  logic [1:0]  y_slot;
  logic [6:0]  y_index;
  logic        y_window_first;
  logic        y_window_last;
  logic [51:0] y_data;

  mvdr_transform u_transform (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .port_data         (port_data),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_address      (read_address),
    .word_valid        (word_valid),
    .word_slot         (word_slot),
    .word_frame        (word_frame),
    .word_window_first (word_window_first),
    .word_window_last  (word_window_last),
    .word_data         (word_data),
    .y_valid           (y_valid),
    .y_slot            (y_slot),
    .y_index           (y_index),
    .y_window_first    (y_window_first),
    .y_window_last     (y_window_last),
    .y_data            (y_data)
  );

  // CONFIGURATION
  logic [287:0] steer_copy;
  logic [22:0]  loading_copy;
  logic         freeze_copy;
  logic [4:0]   shift_copy;

  mvdr_config u_config (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .word_data    (word_data),
    .window_close (window_close),
    .half_start   (half_start),
    .steer_copy   (steer_copy),
    .loading_copy (loading_copy),
    .freeze_copy  (freeze_copy),
    .shift_copy   (shift_copy)
  );

  // COVARIANCE
  logic        close_valid;
  logic [22:0] close_dmax;
  logic        load_ren;
  logic [4:0]  load_addr;
  logic [45:0] load_rdata0;
  logic [45:0] load_rdata1;

  mvdr_covariance #(
    .LANES (LANES)
  ) u_covariance (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .y_valid        (y_valid),
    .y_slot         (y_slot),
    .y_index        (y_index),
    .y_window_first (y_window_first),
    .y_window_last  (y_window_last),
    .y_data         (y_data),
    .close_valid    (close_valid),
    .close_dmax     (close_dmax),
    .load_ren       (load_ren),
    .load_addr      (load_addr),
    .load_rdata0    (load_rdata0),
    .load_rdata1    (load_rdata1)
  );

  // SOLVER
  logic        weight_we;
  logic [2:0]  weight_index;
  logic [31:0] weight_data;
  logic        weight_swap;
  logic        solve_done_ok;
  logic        solve_done_fail;

  mvdr_solver u_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .close_valid     (close_valid),
    .close_dmax      (close_dmax),
    .load_ren        (load_ren),
    .load_addr       (load_addr),
    .load_rdata0     (load_rdata0),
    .load_rdata1     (load_rdata1),
    .steer_copy      (steer_copy),
    .loading_copy    (loading_copy),
    .freeze_copy     (freeze_copy),
    .weight_we       (weight_we),
    .weight_index    (weight_index),
    .weight_data     (weight_data),
    .weight_swap     (weight_swap),
    .solve_done_ok   (solve_done_ok),
    .solve_done_fail (solve_done_fail)
  );

  // BEAMFORMER
  logic        beam_valid_next;
  logic        beam_first_next;
  logic [17:0] beam_i_next;
  logic [17:0] beam_q_next;

  mvdr_beamformer u_beamformer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .y_valid         (y_valid),
    .y_slot          (y_slot),
    .y_index         (y_index),
    .y_data          (y_data),
    .shift_copy      (shift_copy),
    .weight_we       (weight_we),
    .weight_index    (weight_index),
    .weight_data     (weight_data),
    .weight_swap     (weight_swap),
    .beam_valid_next (beam_valid_next),
    .beam_first_next (beam_first_next),
    .beam_i_next     (beam_i_next),
    .beam_q_next     (beam_q_next)
  );

  // OUTPUT PORT
  mvdr_output u_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beam_valid_next (beam_valid_next),
    .beam_first_next (beam_first_next),
    .beam_i_next     (beam_i_next),
    .beam_q_next     (beam_q_next),
    .solve_done_ok   (solve_done_ok),
    .solve_done_fail (solve_done_fail),
    .frame_error     (frame_error),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_i          (beam_i),
    .beam_q          (beam_q),
    .stat_weights    (stat_weights),
    .stat_solve_fail (stat_solve_fail),
    .stat_frame_err  (stat_frame_err)
  );

endmodule
