// ----------------------------------------------------------------------------
// topi_frame_control.sv
// Frame start, lockstep steps and position counters
// ----------------------------------------------------------------------------

module topi_frame_control
  import topi_pkg::*;
#(
  parameter int SOURCE_LEAD = 6
) (
  input  logic                  clk,
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic                  pipe_en,

  // Input heads
  input  logic                  prev_head_valid,
  input  logic [59:0]           prev_head_data,
  input  logic                  prev_head_last,
  input  logic                  prev_head_user,
  output logic                  prev_pop,
  input  logic                  next_head_valid,
  input  logic [59:0]           next_head_data,
  input  logic                  next_head_last,
  input  logic                  next_head_user,
  output logic                  next_pop,
  input  logic                  bg_head_valid,
  input  logic [59:0]           bg_head_data,
  input  logic                  bg_head_last,
  input  logic                  bg_head_user,
  output logic                  bg_pop,

  // Input readiness
  input  logic                  prev_offer_first,
  input  logic                  prev_offer_other,
  input  logic [1:0]            prev_fill_next,
  input  logic                  prev_frame_open_next,
  input  logic                  next_offer_first,
  input  logic                  next_offer_other,
  input  logic [1:0]            next_fill_next,
  input  logic                  next_frame_open_next,
  input  logic                  bg_offer_first,
  input  logic                  bg_offer_other,
  input  logic                  bg_fill_next,
  input  logic                  bg_frame_open_next,
  input  logic                  pipe_en_next,
  output logic                  take_first,
  output logic                  prev_take_discard,
  output logic                  next_take_discard,
  output logic                  bg_take_discard,
  output logic                  prev_take_more,
  output logic                  next_take_more,
  output logic                  bg_take_more,
  output logic [9:0]            beats_last,
  output logic [10:0]           lines_last,

  // Configuration and status
  input  logic                  config_ready,
  input  config_t               active_config,
  output logic                  config_taken,
  output logic [ERROR_BITS-1:0] error_events,
  output logic                  frame_done,

  // Memory BIST
  input  logic                  bist_request,
  input  logic                  bist_done,
  output logic                  video_idle,

  // Frame completion
  input  logic                  state_busy,
  input  logic                  out_frame_end,
  input  logic                  out_empty,

  // Step and token bus
  output logic                  step,
  output logic                  frame_start,
  output config_t               frame_config,
  output logic                  frame_state_valid,
  output logic                  src_valid,
  output logic [59:0]           src_prev,
  output logic [59:0]           src_next,
  output logic [9:0]            src_x_beat,
  output logic [10:0]           src_line,
  output logic                  src_line_last,
  output logic                  src_frame_last,
  output logic                  bg_valid,
  output logic [59:0]           bg_data,
  output logic [9:0]            bg_x_beat,
  output logic [10:0]           bg_line,
  output logic                  bg_line_last,
  output logic                  bg_frame_first,
  output logic                  bg_frame_last
);

  localparam int LEAD_BITS = $clog2(SOURCE_LEAD + 1);

  localparam logic [LEAD_BITS-1:0] LEAD_FULL = LEAD_BITS'(SOURCE_LEAD);

  logic                 frame_active;
  logic                 src_pending;
  logic                 bg_pending;
  logic                 output_done;
  logic                 state_valid;
  logic [LEAD_BITS-1:0] lead_count;
  logic [9:0]           src_x;
  logic [10:0]          src_y;
  logic [9:0]           bg_x;
  logic [10:0]          bg_y;

  logic                 heads_first;
  logic                 start_take;
  logic                 lead_done;
  logic                 need_bg;
  logic                 step_take;
  logic                 src_take;
  logic                 bg_take;
  logic                 prev_discard;
  logic                 next_discard;
  logic                 bg_discard;
  logic                 frame_complete;
  logic                 size_change;
  logic                 src_line_end;
  logic                 src_frame_end;
  logic                 src_first;
  logic                 bg_line_end;
  logic                 bg_frame_end;
  logic                 bg_first;

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  assign beats_last = frame_config.width[10:1] - 10'd1;
  assign lines_last = frame_config.height - 11'd1;

  assign src_line_end  = src_x == beats_last;
  assign src_frame_end = src_line_end & (src_y == lines_last);
  assign src_first     = (src_x == 10'd0) & (src_y == 11'd0);

  assign bg_line_end   = bg_x == beats_last;
  assign bg_frame_end  = bg_line_end & (bg_y == lines_last);
  assign bg_first      = (bg_x == 10'd0) & (bg_y == 11'd0);

  // --------------------------------------------------------------------------
  // Start, steps and discards
  // --------------------------------------------------------------------------

  assign heads_first = prev_head_valid & prev_head_user
                     & next_head_valid & next_head_user
                     & bg_head_valid   & bg_head_user;

  // The configuration and BIST conditions were met when the three first
  // beats were taken, so a frame whose first beats are in starts
  assign start_take = ~frame_active & pipe_en & heads_first;

  assign lead_done = lead_count == LEAD_FULL;
  assign need_bg   = lead_done & bg_pending;

  assign step_take = frame_active & pipe_en
                   & (~src_pending | (prev_head_valid & next_head_valid))
                   & (~need_bg | bg_head_valid);

  assign src_take = step_take & src_pending;
  assign bg_take  = step_take & need_bg;

  assign prev_discard = ~frame_active & prev_head_valid & ~prev_head_user;
  assign next_discard = ~frame_active & next_head_valid & ~next_head_user;
  assign bg_discard   = ~frame_active & bg_head_valid & ~bg_head_user;

  assign prev_pop = src_take | prev_discard;
  assign next_pop = src_take | next_discard;
  assign bg_pop   = bg_take | bg_discard;

  // --------------------------------------------------------------------------
  // State in the next cycle
  // --------------------------------------------------------------------------

  logic                 frame_active_next;
  logic                 src_pending_next;
  logic                 bg_pending_next;
  logic [LEAD_BITS-1:0] lead_count_next;
  logic                 need_bg_next;
  logic                 step_next;
  logic                 src_pop_next;
  logic                 bg_pop_next;
  logic                 lead_done_after;
  logic                 sources_after;
  logic                 frame_idle_next;
  logic                 starting;
  logic                 starting_next;

  assign frame_active_next = start_take | (frame_active & ~frame_complete);
  assign src_pending_next  = start_take | (src_pending & ~(src_take & src_frame_end));
  assign bg_pending_next   = start_take | (bg_pending & ~(bg_take & bg_frame_end));
  assign starting_next     = take_first | (starting & ~start_take);

  always_comb begin
    if (start_take) begin
      lead_count_next = '0;
    end else if (step_take && !lead_done) begin
      lead_count_next = lead_count + 1'b1;
    end else begin
      lead_count_next = lead_count;
    end
  end

  // The step of the next cycle, known now except for the output buffer's
  // enable, which m_out_tready sets late in this cycle
  assign need_bg_next = (lead_count_next == LEAD_FULL) & bg_pending_next;
  assign step_next    = frame_active_next & pipe_en_next
                      & (~src_pending_next | (prev_fill_next[0] & next_fill_next[0]))
                      & (~need_bg_next | bg_fill_next);
  assign src_pop_next = step_next & src_pending_next;
  assign bg_pop_next  = step_next & need_bg_next;

  // --------------------------------------------------------------------------
  // Input readiness
  // --------------------------------------------------------------------------

  // All three inputs take their first beat of a frame in one cycle, and only
  // once the previous frame is complete and every buffer is empty. Each
  // producer holds an offered beat, so a beat seen now is still offered in
  // the next cycle. This keeps the inputs on one frame across a reset.
  assign frame_idle_next = ~frame_active_next & ~prev_fill_next[0] & ~next_fill_next[0] & ~bg_fill_next;

  assign take_first = frame_idle_next & prev_offer_first & next_offer_first & bg_offer_first
                    & config_ready & ~bist_request;

  assign prev_take_discard = frame_idle_next & prev_offer_other;
  assign next_take_discard = frame_idle_next & next_offer_other;
  assign bg_take_discard   = frame_idle_next & bg_offer_other;

  // A source takes a beat while its two-beat buffer has room after the next
  // step
  assign prev_take_more = ~prev_fill_next[1] | src_pop_next;
  assign next_take_more = ~next_fill_next[1] | src_pop_next;

  // A background beat is taken only when the step of the cycle after takes
  // it: the lead is then complete, both sources still hold a beat for that
  // step, and the background head is free. Its latency is then fixed. The
  // sources count only when both buffers are full, which the buffers reach
  // whenever the sources keep up, so that m_out_tready enters only through
  // the pop of the background head.
  assign lead_done_after = lead_count_next == LEAD_FULL;

  assign sources_after = ~src_pending_next
                       | (~prev_frame_open_next & ~next_frame_open_next)
                       | (prev_fill_next[1] & next_fill_next[1]);

  assign bg_take_more = frame_active_next & lead_done_after & sources_after & (~bg_fill_next | bg_pop_next);

  // --------------------------------------------------------------------------
  // Completion and stored state validity
  // --------------------------------------------------------------------------

  assign frame_complete = frame_active & output_done & ~state_busy;

  assign size_change = (active_config.width != frame_config.width)
                     | (active_config.height != frame_config.height);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else if (bist_done) begin
      state_valid <= 1'b0;
    end else if (frame_complete) begin
      state_valid <= 1'b1;
    end else if (start_take && size_change) begin
      state_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame sequence and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      src_pending  <= 1'b0;
      bg_pending   <= 1'b0;
      output_done  <= 1'b0;
      lead_count   <= '0;
      src_x        <= '0;
      src_y        <= '0;
      bg_x         <= '0;
      bg_y         <= '0;
    end else if (start_take) begin
      frame_active <= 1'b1;
      src_pending  <= 1'b1;
      bg_pending   <= 1'b1;
      output_done  <= 1'b0;
      lead_count   <= '0;
      src_x        <= '0;
      src_y        <= '0;
      bg_x         <= '0;
      bg_y         <= '0;
    end else begin
      if (frame_complete) begin
        frame_active <= 1'b0;
      end
      if (out_frame_end) begin
        output_done <= 1'b1;
      end
      if (step_take && !lead_done) begin
        lead_count <= lead_count + 1'b1;
      end

      // Source position
      if (src_take) begin
        if (src_line_end) begin
          src_x <= '0;
          src_y <= src_y + 11'd1;
        end else begin
          src_x <= src_x + 10'd1;
        end
        if (src_frame_end) begin
          src_pending <= 1'b0;
        end
      end

      // Background position
      if (bg_take) begin
        if (bg_line_end) begin
          bg_x <= '0;
          bg_y <= bg_y + 11'd1;
        end else begin
          bg_x <= bg_x + 10'd1;
        end
        if (bg_frame_end) begin
          bg_pending <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events to configuration and BIST
  // --------------------------------------------------------------------------

  // video_idle leaves out the handshake decided in this cycle, which comes
  // late from the input ports. It still falls in the handshake cycle,
  // before the BIST engine's second idle cycle would let it take the SRAMs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= starting_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_taken <= 1'b0;
      frame_done   <= 1'b0;
      video_idle   <= 1'b0;
      error_events <= '0;
    end else begin
      config_taken <= start_take;
      frame_done   <= frame_complete;
      video_idle   <= ~frame_active_next & ~(starting & ~start_take) & out_empty;

      error_events[ERROR_PREV_TLAST]   <= src_take & (prev_head_last != src_line_end);
      error_events[ERROR_PREV_TUSER]   <= src_take & prev_head_user & ~src_first;
      error_events[ERROR_PREV_DISCARD] <= prev_discard;
      error_events[ERROR_NEXT_TLAST]   <= src_take & (next_head_last != src_line_end);
      error_events[ERROR_NEXT_TUSER]   <= src_take & next_head_user & ~src_first;
      error_events[ERROR_NEXT_DISCARD] <= next_discard;
      error_events[ERROR_BG_TLAST]     <= bg_take & (bg_head_last != bg_line_end);
      error_events[ERROR_BG_TUSER]     <= bg_take & bg_head_user & ~bg_first;
      error_events[ERROR_BG_DISCARD]   <= bg_discard;
    end
  end

  // --------------------------------------------------------------------------
  // Token registers
  // --------------------------------------------------------------------------

  // These run on the gated pipeline clock and every decision above includes
  // pipe_en, so a token held through a stall is seen exactly once downstream.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      step              <= 1'b0;
      frame_start       <= 1'b0;
      frame_config      <= CONFIG_DEFAULT;
      frame_state_valid <= 1'b0;
      src_valid         <= 1'b0;
      src_x_beat        <= '0;
      src_line          <= '0;
      src_line_last     <= 1'b0;
      src_frame_last    <= 1'b0;
      bg_valid          <= 1'b0;
      bg_x_beat         <= '0;
      bg_line_last      <= 1'b0;
      bg_frame_first    <= 1'b0;
      bg_frame_last     <= 1'b0;
    end else begin
      step           <= step_take;
      frame_start    <= start_take;
      src_valid      <= src_take;
      src_x_beat     <= src_x;
      src_line       <= src_y;
      src_line_last  <= src_line_end;
      src_frame_last <= src_frame_end;
      bg_valid       <= bg_take;
      bg_x_beat      <= bg_x;
      bg_line_last   <= bg_line_end;
      bg_frame_first <= bg_first;
      bg_frame_last  <= bg_frame_end;
      if (start_take) begin
        frame_config      <= active_config;
        frame_state_valid <= state_valid & ~bist_done & ~size_change;
      end
    end
  end

  // The line count moves only together with a return of the beat count to
  // zero, so the line register loads only there and keeps its clock off for
  // the rest of the line
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      bg_line <= '0;
    end else if (bg_x == 10'd0) begin
      bg_line <= bg_y;
    end
  end

  always_ff @(posedge clk_pipe) begin
    src_prev <= prev_head_data;
    src_next <= next_head_data;
    bg_data  <= bg_head_data;
  end

endmodule
