// ----------------------------------------------------------------------------
// topi_stream_out.sv
// Two-entry output buffer and pipeline enable
// ----------------------------------------------------------------------------

module topi_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // Composited beat
  input  logic        pixel_valid,
  input  logic [59:0] pixel_data,
  input  logic        pixel_user,
  input  logic        pixel_last,
  input  logic        pixel_frame_last,

  // AXI4-Stream master
  output logic [59:0] m_out_tdata,
  output logic        m_out_tvalid,
  output logic        m_out_tlast,
  output logic        m_out_tuser,
  input  logic        m_out_tready,

  // Pipeline control
  output logic        pipe_en,
  output logic        pipe_en_next,
  output logic        frame_end,
  output logic        empty
);

  logic [61:0] beat_in;
  logic [59:0] head_data;
  logic [1:0]  head_marks;
  logic [61:0] spare;
  logic        spare_full;
  logic        push;
  logic        pop;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_full_next;

  assign beat_in = {pixel_user, pixel_last, pixel_data};

  // The spare entry is full exactly when the pipeline is stopped
  assign spare_full = ~pipe_en;

  assign push      = pixel_valid & pipe_en;
  assign pop       = m_out_tvalid & m_out_tready;
  assign head_free = ~m_out_tvalid | pop;

  // --------------------------------------------------------------------------
  // Occupancy and enable
  // --------------------------------------------------------------------------

  always_comb begin
    if (head_free) begin
      head_valid_next = spare_full | push;
      spare_full_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      spare_full_next = spare_full | push;
    end
  end

  // pipe_en is high when the spare entry is free after this edge, so a beat
  // that leaves the pipeline in the next cycle always has a place
  assign pipe_en_next = ~spare_full_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_out_tvalid <= 1'b0;
      pipe_en      <= 1'b1;
      frame_end    <= 1'b0;
    end else begin
      m_out_tvalid <= head_valid_next;
      pipe_en      <= pipe_en_next;
      frame_end    <= push & pixel_frame_last;
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push && !head_free) begin
      spare <= beat_in;
    end
    if (head_free && head_valid_next) begin
      head_data <= spare_full ? spare[59:0] : beat_in[59:0];
    end
  end

  // tlast and tuser are reset, so that no control output is unknown while
  // tvalid is low after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_marks <= '0;
    end else if (head_free && head_valid_next) begin
      head_marks <= spare_full ? spare[61:60] : beat_in[61:60];
    end
  end

  assign m_out_tdata = head_data;
  assign m_out_tlast = head_marks[0];
  assign m_out_tuser = head_marks[1];
  assign empty       = ~m_out_tvalid;

endmodule
