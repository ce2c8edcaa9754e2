// Solver microword, operand selects and pipeline constants.
package mvdr_solver_pkg;

  // PIPELINE CONSTANTS
  localparam int LANE_DEPTH = 6;            // issue to first reader of the result
  localparam int RECIPROCAL_LATENCY = 8;    // issue to first reader of r[k]
  localparam int LOAD_CYCLES = 22;          // close_valid to the issue of word 0
  localparam int OUT_CYCLES = 2;            // issue of the last word to solve_done
  localparam int PROGRAM_COUNTER_BITS = 9;

  // FIELD ENCODINGS
  typedef enum logic [1:0] {
    X_FILE = 2'd0,
    X_D    = 2'd1,
    X_ZERO = 2'd2
  } x_select_t;

  typedef enum logic [1:0] {
    Y_FILE = 2'd0,
    Y_M    = 2'd1,
    Y_R    = 2'd2
  } y_select_t;

  typedef enum logic [2:0] {
    MODE_FIX18      = 3'd0,
    MODE_FIX18_REAL = 3'd1,
    MODE_FLT18      = 3'd2,
    MODE_FLT18_REAL = 3'd3,
    MODE_FLT24      = 3'd4,
    MODE_W16        = 3'd5
  } lane_mode_t;

  typedef enum logic {
    RECIP_PIVOT = 1'b0,
    RECIP_D     = 1'b1
  } recip_select_t;

  // MICROWORD
  // Fields are plain vectors, so the generated ROM can assign a packed concatenation.
  typedef struct packed {
    logic       lane_valid;
    logic [1:0] x_sel;
    logic [5:0] x_addr;
    logic [1:0] y_sel;
    logic [5:0] y_addr;
    logic [5:0] z_addr;
    logic       y_conj;
    logic       z_conj;
    logic       neg;
    logic [2:0] mode;
    logic [5:0] dest;
    logic       recip_valid;
    logic       recip_sel;
    logic [5:0] recip_addr;
    logic [3:0] recip_dest;
    logic       last;
  } microword_t;

endpackage
