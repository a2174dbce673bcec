// ----------------------------------------------------------------------------
// topi_tap.sv
// Test access port with memory BIST registers
// ----------------------------------------------------------------------------

module topi_tap (
  input  logic        clk,
  input  logic        rst_n,

  // Test access port
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Memory BIST
  output logic        bist_start_request,
  input  logic        bist_start_acknowledge,
  input  logic        bist_done,
  input  logic        bist_aborted,
  input  logic [10:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Instructions and identification
  // --------------------------------------------------------------------------

  localparam logic [3:0]  INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE                   = 32'h170E_1001;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // --------------------------------------------------------------------------
  // BIST status
  // --------------------------------------------------------------------------

  logic        acknowledge_sync;
  logic        done_sync;
  logic        busy;
  logic        result_valid;
  logic [13:0] status;

  // Reset high so that no request is raised before the real acknowledge has
  // been sampled
  topi_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_start_acknowledge),
    .data_out (acknowledge_sync)
  );

  topi_sync #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  assign busy         = bist_start_request || acknowledge_sync;
  assign result_valid = done_sync && !busy;

  // The aborted and fail bits are held in the video domain while done is
  // high, so they are read without synchronizers once done has been seen
  assign status = {bist_fail & {11{result_valid}}, bist_aborted && result_valid, result_valid, busy};

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // One shift register serves every data register, tdi enters at the top bit
  // of the selected length
  logic [31:0] data_shift;

  always_ff @(posedge clk) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift       <= IDCODE;
        INSTRUCTION_MBIST_CTRL:   data_shift[0]    <= busy;
        INSTRUCTION_MBIST_STATUS: data_shift[13:0] <= status;
        default:                  data_shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift       <= {tdi, data_shift[31:1]};
        INSTRUCTION_MBIST_STATUS: data_shift[13:0] <= {tdi, data_shift[13:1]};
        default:                  data_shift[0]    <= tdi;
      endcase
    end
  end

  // Start request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL && data_shift[0] && !busy) begin
      bist_start_request <= 1'b1;
    end else if (acknowledge_sync) begin
      bist_start_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output on the falling edge
  // --------------------------------------------------------------------------

  // tdo loads only while shifting, so it never shows an uncaptured register
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
