// ----------------------------------------------------------------------------
// topi_mbist.sv
// March C- memory BIST engine
// ----------------------------------------------------------------------------

module topi_mbist
  import topi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Test access port
  input  logic                         start_request,
  output logic                         start_acknowledge,
  output logic                         result_done,
  output logic                         result_aborted,
  output logic [MEMORIES-1:0]          result_fail,

  // Frame control
  input  logic                         video_idle,
  output logic                         bist_request,
  output logic                         bist_done,

  // Memories
  output logic [MEMORIES-1:0]          bist_enable,
  output logic [MEMORIES-1:0]          bist_mem_enable,
  output logic                         bist_write,
  output logic [8:0]                   bist_address,
  output logic [63:0]                  bist_write_data,
  output logic                         bist_expected,
  input  logic [MEMORIES-1:0]          bist_mismatch
);

  // --------------------------------------------------------------------------
  // Sequencer states
  // --------------------------------------------------------------------------

  localparam logic [4:0] STARTUP_0   = 5'd0;
  localparam logic [4:0] STARTUP_1   = 5'd1;
  localparam logic [4:0] DECIDE      = 5'd2;
  localparam logic [4:0] IDLE        = 5'd3;
  localparam logic [4:0] WAIT_VIDEO  = 5'd4;
  localparam logic [4:0] SETTLE      = 5'd5;
  localparam logic [4:0] ENTER_0     = 5'd6;
  localparam logic [4:0] ENTER_1     = 5'd7;
  localparam logic [4:0] RUN         = 5'd8;
  localparam logic [4:0] DRAIN_0     = 5'd9;
  localparam logic [4:0] DRAIN_1     = 5'd10;
  localparam logic [4:0] DRAIN_2     = 5'd11;
  localparam logic [4:0] DRAIN_3     = 5'd12;
  localparam logic [4:0] EXIT_0      = 5'd13;
  localparam logic [4:0] EXIT_1      = 5'd14;
  localparam logic [4:0] ACKNOWLEDGE = 5'd15;

  localparam logic [1:0] LAST_GROUP   = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  logic [4:0] state;
  logic       request_sync;
  logic       gated_clk;
  logic       clock_enable;

  // --------------------------------------------------------------------------
  // Request synchronizer and clock gate
  // --------------------------------------------------------------------------

  topi_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_request),
    .data_out (request_sync)
  );

  // Between runs the clock stops, and wakes when the request and the
  // acknowledge disagree
  assign clock_enable = !(state == IDLE || state == ACKNOWLEDGE) || (request_sync != start_acknowledge);

  topi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // March C- sequence
  // --------------------------------------------------------------------------

  logic [1:0]          group;
  logic                alternating;
  logic [2:0]          element;
  logic                second_operation;
  logic [8:0]          address_count;
  logic                two_operations;
  logic                operation_read;
  logic                read_value;
  logic                write_value;
  logic                descending;
  logic                address_last;
  logic [MEMORIES-1:0] group_mask;

  // Elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign operation_read = (element != 3'd0) && !second_operation;
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign address_last   = (address_count == LAST_ADDRESS);

  // Memory groups
  always_comb begin
    case (group)
      2'd0:    group_mask = 11'b000_0000_0111;
      2'd1:    group_mask = 11'b000_0011_1000;
      2'd2:    group_mask = 11'b001_1100_0000;
      default: group_mask = 11'b110_0000_0000;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic bist_active;
  logic withdrawn;

  // After reset the synchronizer output is valid from the third cycle, so the
  // decision on a request left high waits in two startup states
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= STARTUP_0;
      start_acknowledge <= 1'b0;
      bist_request      <= 1'b0;
      bist_active       <= 1'b0;
      result_done       <= 1'b0;
    end else begin
      case (state)
        STARTUP_0: begin
          state <= STARTUP_1;
        end

        STARTUP_1: begin
          state <= DECIDE;
        end

        // A request that survived the reset is answered without a run
        DECIDE: begin
          if (request_sync) begin
            result_done       <= 1'b1;
            start_acknowledge <= 1'b1;
            state             <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            result_done    <= 1'b0;
            bist_request   <= 1'b1;
            state          <= WAIT_VIDEO;
          end
        end

        WAIT_VIDEO: begin
          if (video_idle) begin
            state <= SETTLE;
          end
        end

        // Two idle cycles seen before the memories are taken
        SETTLE: begin
          if (video_idle) begin
            bist_active <= 1'b1;
            state       <= ENTER_0;
          end else begin
            state <= WAIT_VIDEO;
          end
        end

        // The macro samples A_BIST_EN on the clock, so the first access waits
        // for a third quiet cycle to leave two after the sampling edge
        ENTER_0: begin
          state <= ENTER_1;
        end

        ENTER_1: begin
          state <= RUN;
        end

        RUN: begin
          if (address_last && element == LAST_ELEMENT) begin
            state <= DRAIN_0;
          end
        end

        // The last read of a pass is compared in the wrappers until DRAIN_3,
        // so the background and the group mask may change only after it
        DRAIN_0: begin
          state <= DRAIN_1;
        end

        DRAIN_1: begin
          state <= DRAIN_2;
        end

        DRAIN_2: begin
          state <= DRAIN_3;
        end

        DRAIN_3: begin
          if (!alternating && group == LAST_GROUP) begin
            bist_active <= 1'b0;
            state       <= EXIT_0;
          end else begin
            state <= RUN;
          end
        end

        EXIT_0: begin
          state <= EXIT_1;
        end

        // A request withdrawn during the run gets no acknowledge, and one
        // raised again afterwards starts a fresh run from IDLE
        EXIT_1: begin
          result_done  <= 1'b1;
          bist_request <= 1'b0;
          if (request_sync && !withdrawn) begin
            start_acknowledge <= 1'b1;
            state             <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            start_acknowledge <= 1'b0;
            state             <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request withdrawn by a TAP reset
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // Counters
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      group            <= 2'd0;
      alternating      <= 1'b1;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address_count    <= 9'd0;
    end else if (state == DRAIN_3) begin
      alternating <= !alternating;
      if (!alternating) begin
        group <= group + 2'd1;
      end
    end else if (state == RUN) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        address_count    <= address_count + 9'd1;
        if (address_last) begin
          element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory bus
  // --------------------------------------------------------------------------

  logic       data_value;
  logic [1:0] data_pair;

  assign data_value = operation_read ? read_value : write_value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_enable <= '0;
    end else begin
      bist_mem_enable <= (state == RUN) ? group_mask : '0;
    end
  end

  // Reads carry their expected value on the data bus
  always_ff @(posedge gated_clk) begin
    if (state == RUN) begin
      bist_write   <= !operation_read;
      bist_address <= descending ? ~address_count : address_count;
      data_pair    <= {data_value ^ alternating, data_value};
    end
  end

  // The alternating background inverts the odd bits. The wrappers tell the
  // background from bits 0 and 1 of each byte of this bus, because the state
  // units pass them only the bus and one expected bit.
  assign bist_enable     = {MEMORIES{bist_active}};
  assign bist_write_data = {32{data_pair}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic                read_issued;
  logic                read_delayed;
  logic                read_captured;
  logic                compare_valid;
  logic                compare_done;
  logic [MEMORIES-1:0] compare_mask;

  assign read_issued = (bist_mem_enable != '0) && !bist_write;

  // Read data sits in the wrapper capture register two cycles after the
  // read. The wrapper registers the mismatch of each byte a cycle later and
  // their OR a cycle after that.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed  <= 1'b0;
      read_captured <= 1'b0;
      compare_valid <= 1'b0;
      compare_done  <= 1'b0;
    end else begin
      read_delayed  <= read_issued;
      read_captured <= read_delayed;
      compare_valid <= read_captured;
      compare_done  <= compare_valid;
    end
  end

  // Each wrapper registers the expected value again beside its columns, so
  // it leaves here one cycle after the read
  always_ff @(posedge gated_clk) begin
    bist_expected <= data_pair[0];
    compare_mask  <= group_mask;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic request_taken;

  assign request_taken = request_sync && (state == IDLE || state == DECIDE);

  // The aborted and fail bits have no reset. A video reset clears only done,
  // while the TAP may still see its synchronized done for two tck edges, so
  // the bits it qualifies must not move then. They clear when a request is
  // taken, which the TAP sees as busy.
  always_ff @(posedge gated_clk) begin
    if (request_taken) begin
      result_aborted <= (state == DECIDE);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_taken) begin
      result_fail <= '0;
    end else if (compare_done) begin
      result_fail <= result_fail | (bist_mismatch & compare_mask);
    end
  end

  // End of run pulse, on the free clock because the gated clock may stop in
  // the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= (state == EXIT_1);
    end
  end

endmodule
