// Sizes, branch kinds and record types shared by the Vettore-LB units.
package vlb_pkg;

  // SIZES
  localparam int PC_WIDTH = 48;
  localparam int LANES = 8;
  localparam int UOP_WIDTH = 64;
  localparam int LINES = 64;
  localparam int LINE_BITS = 6;
  localparam int COUNT_BITS = 8;
  localparam int PRED_ENTRIES = 8;
  localparam int DETECTOR_ENTRIES = 16;
  localparam int TRACKER_ENTRIES = 16;
  localparam int NEST_LEVELS = 4;
  localparam int OUT_ENTRIES = 5;
  // The smallest size the plan accepts: even so the placed count is above the planned 50,000.
  localparam int TRIP_ENTRIES = 32;
  localparam int TRIP_TAG_BITS = 12;
  localparam int TRIP_TAG_LOW = 2;
  localparam int CAPTURE_CLEAR_BELOW = 8;

  // BRANCH KINDS
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_FORWARD = 3'd1;
  localparam logic [2:0] KIND_BACKWARD = 3'd2;
  localparam logic [2:0] KIND_CALL = 3'd3;
  localparam logic [2:0] KIND_RETURN = 3'd4;
  localparam logic [2:0] KIND_JUMP = 3'd5;
  localparam logic [2:0] KIND_INDIRECT = 3'd6;
  localparam logic [2:0] KIND_RESERVED = 3'd7;

  // RESOLUTION WORD LANE CODES
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_FORWARD = 2'd1;
  localparam logic [1:0] CODE_BACKWARD = 2'd2;
  localparam logic [1:0] CODE_OTHER = 2'd3;

  // CAPTURE STATES
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_ACTIVE = 2'd2;

  // REDIRECT SOURCES
  localparam logic [1:0] REDIRECT_NONE = 2'd0;
  localparam logic [1:0] REDIRECT_SUCCESSOR = 2'd1;
  localparam logic [1:0] REDIRECT_ALTERNATE = 2'd2;
  localparam logic [1:0] REDIRECT_ENTRY = 2'd3;

  typedef logic [PC_WIDTH-1:0] pc_t;
  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // One predictor entry, as taken from the port
  typedef struct packed {
    pc_t pc;
    logic bwd_valid;
    logic bwd_taken;
    pc_t bwd_pc;
    pc_t target;
    pc_t next_pc;
    logic [2*LANES-1:0] ctr;
  } pred_entry_t;

  // One line-control row
  typedef struct packed {
    line_t next;
    logic next_valid;
    logic next_start;    // next line starts a held inner body
    logic end_mark;
    logic call_mark;
    logic return_mark;
    logic last_held;
    logic [LANES-1:0] check_mask;     // conditional branches checked at issue
    logic [LANES-1:0] check_taken;    // their recorded directions
    count_t trip;
    logic confident;
  } line_ctrl_t;

  // One nest level
  typedef struct packed {
    line_t start;
    count_t count;
    count_t trip;
    logic confident;
    logic last;
  } nest_level_t;

endpackage
