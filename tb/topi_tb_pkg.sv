// ----------------------------------------------------------------------------
// topi_tb_pkg.sv
// Testbench types, ring map and failure reporting
// ----------------------------------------------------------------------------

package topi_tb_pkg;

  // ==========================================================================
  // Ring node and register map
  // ==========================================================================

  localparam logic [6:0] RING_NODE           = 7'h1D;

  localparam logic [7:0] REG_CONTROL         = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_WIDTH           = 8'h02;
  localparam logic [7:0] REG_HEIGHT          = 8'h03;
  localparam logic [7:0] REG_MATCH_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_EDGE_THRESHOLD  = 8'h05;
  localparam logic [7:0] REG_EDGE_MIN        = 8'h06;
  localparam logic [7:0] REG_VOTE_MIN        = 8'h07;
  localparam logic [7:0] REG_CONFIDENCE_ON   = 8'h08;
  localparam logic [7:0] REG_ALPHA_SHIFT     = 8'h09;
  localparam logic [7:0] REG_ERRORS          = 8'h10;
  localparam logic [7:0] REG_FRAME_COUNT     = 8'h11;
  localparam logic [7:0] REG_IDENTITY        = 8'h12;

  localparam logic [15:0] CONTROL_APPLY      = 16'h0001;
  localparam logic [15:0] CONTROL_SNAPSHOT   = 16'h0002;

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE          = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL      = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS    = 4'b1001;
  localparam logic [3:0]  IR_BYPASS          = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE         = 4'b0101;
  localparam logic [31:0] IDCODE             = 32'h170E_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_tap_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // ==========================================================================
  // Register ring words
  // ==========================================================================

  // Kinds of driven word
  localparam int WORD_PASS           = 0;
  localparam int WORD_READ_DATA      = 1;

  // Forwarding checker modes
  localparam int RING_SILENT         = 0;
  localparam int RING_FORWARD        = 1;

  // ==========================================================================
  // Stream beats
  // ==========================================================================

  // A beat offered by a source, with its index and frame number
  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [59:0] data;
    int          index;
    int          frame;
  } source_beat_t;

  // A beat expected on the output, with its place for the report
  typedef struct packed {
    logic [59:0] data;
    logic [59:0] background;
    logic        tuser;
    logic        tlast;
    int          frame;
    int          line;
    int          beat;
  } expected_beat_t;

  typedef enum int {
    FAULT_TLAST_EARLY,
    FAULT_TLAST_MISSING,
    FAULT_TUSER_MIDDLE,
    FAULT_JUNK_BEFORE
  } fault_kind_t;

  // One malformed detail of one input stream (0 prev, 1 next, 2 bg)
  typedef struct packed {
    int          stream;
    fault_kind_t kind;
    int          position;
  } stream_fault_t;

  // ==========================================================================
  // Hashing
  // ==========================================================================

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c = 0, int unsigned d = 0);
    return mix(a ^ mix(b ^ mix(c ^ mix(d + 32'h9E37_79B9))));
  endfunction

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic string pixel_text(logic [29:0] pixel);
    return $sformatf("Y %0d Cb %0d Cr %0d", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

endpackage
