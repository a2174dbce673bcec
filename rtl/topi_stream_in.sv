// ----------------------------------------------------------------------------
// topi_stream_in.sv
// Input skid buffer with registered ready
// ----------------------------------------------------------------------------

module topi_stream_in #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream slave
  input  logic [59:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  input  logic        s_tuser,
  output logic        s_tready,

  // Head of the buffer
  output logic        head_valid,
  output logic [59:0] head_data,
  output logic        head_last,
  output logic        head_user,
  input  logic        pop,

  // Frame accounting
  input  logic [9:0]  beats_last,
  input  logic [10:0] lines_last,
  input  logic        take_first,
  input  logic        take_discard,
  input  logic        take_more,
  output logic        offer_first,
  output logic        offer_other,
  output logic [1:0]  fill_next,
  output logic        frame_open_next
);

  logic [61:0] beat_in;
  logic [61:0] head;
  logic        accept;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_valid;
  logic        spare_valid_next;
  logic        frame_open;
  logic [9:0]  beat_count;
  logic [10:0] line_count;

  assign beat_in = {s_tuser, s_tlast, s_tdata};
  assign accept  = s_tvalid & s_tready;

  assign offer_first = s_tvalid & s_tuser;
  assign offer_other = s_tvalid & ~s_tuser;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  assign head_free = ~head_valid | pop;

  always_comb begin
    if (head_free) begin
      head_valid_next  = spare_valid | accept;
      spare_valid_next = spare_valid & accept;
    end else begin
      head_valid_next  = 1'b1;
      spare_valid_next = spare_valid | accept;
    end
  end

  assign fill_next = {spare_valid_next, head_valid_next};

  // --------------------------------------------------------------------------
  // Frame position of the taken beats
  // --------------------------------------------------------------------------

  // A beat taken outside a frame opens one when it carries tuser and is
  // otherwise a discard. The frame closes with its last counted beat, so no
  // beat of the next frame is taken before the next frame start.
  always_comb begin
    frame_open_next = frame_open;
    if (accept) begin
      if (!frame_open) begin
        frame_open_next = s_tuser;
      end else if (beat_count == beats_last && line_count == lines_last) begin
        frame_open_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (accept) begin
      frame_open <= frame_open_next;
      if (!frame_open) begin
        beat_count <= 10'd1;
        line_count <= '0;
      end else if (beat_count == beats_last) begin
        beat_count <= '0;
        line_count <= line_count + 11'd1;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      s_tready   <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      s_tready   <= take_first | take_discard | (take_more & frame_open_next);
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  // The head loads whenever it is free, so no enable depends on s_tvalid and
  // the input ports see only a multiplexer ahead of the flops
  if (DEPTH > 1) begin : g_spare
    logic [61:0] spare;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid_next;
      end
    end

    // While beats flow straight to the head the spare is never read, so its
    // clock stops
    always_ff @(posedge clk) begin
      if (s_tready && (spare_valid || !head_free)) begin
        spare <= beat_in;
      end
      if (head_free) begin
        head <= spare_valid ? spare : beat_in;
      end
    end
  end else begin : g_single
    // The frame control takes a beat into a single register only in a cycle
    // in which the head is free
    assign spare_valid = 1'b0;

    always_ff @(posedge clk) begin
      if (head_free) begin
        head <= beat_in;
      end
    end
  end

  assign head_data = head[59:0];
  assign head_last = head[60];
  assign head_user = head[61];

endmodule
