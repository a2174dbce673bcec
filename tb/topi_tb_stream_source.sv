// ----------------------------------------------------------------------------
// topi_tb_stream_source.sv
// AXI4-Stream source for one video input
// ----------------------------------------------------------------------------

module topi_tb_stream_source
  import topi_tb_pkg::*;
#(
  parameter int unsigned SEED = 1
) (
  input  logic        clk,
  input  longint      cycle,
  output logic [59:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  source_beat_t beats[$];
  source_beat_t offered       = '0;
  longint       accepted      = 0;
  longint       window_count  = 0;
  int           gap_percent   = 0;
  bit           hold          = 1'b0;
  bit           hold_first    = 1'b0;
  int           lead_beats    = 0;
  int unsigned  random_state  = SEED;

  // Burst pattern, in cycles
  int           burst_min     = 0;
  int           burst_max     = 0;
  int           gap_min       = 0;
  int           gap_max       = 0;
  bit           pattern_on    = 1'b0;
  int           pattern_left  = 0;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tuser  = 1'b0;
  end

  function automatic void push(source_beat_t beat);
    beats.push_back(beat);
  endfunction

  // Only while the block is in reset, since an offered beat is withdrawn
  function automatic void flush();
    beats.delete();
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // Valid for burst_min to burst_max cycles, then low for gap_min to
  // gap_max; a burst_max of 0 returns to gap_percent
  function automatic void set_bursts(int burst_low, int burst_high, int gap_low, int gap_high);
    burst_min    = burst_low;
    burst_max    = burst_high;
    gap_min      = gap_low;
    gap_max      = gap_high;
    pattern_on   = 1'b0;
    pattern_left = 0;
  endfunction

  // Handshake, then the next offer. An offer that was not taken stays up
  // unchanged, and gaps are only put between beats. Beats 1 to lead_beats
  // of a frame are offered without a gap, so that the first background beat
  // of the frame is not held up by the source lead. hold_first keeps a
  // first beat back that is not yet offered.
  always @(posedge clk) begin
    bit offer;

    if (tvalid && tready) begin
      if (beats.size() == 0) begin
        bench_fail($sformatf("%m: handshake with no beat queued at cycle %0d", cycle));
      end
      void'(beats.pop_front());
      accepted++;
      window_count++;
    end

    random_state = mix(random_state + 32'h9E37_79B9);
    if (burst_max > 0) begin
      if (pattern_left == 0) begin
        pattern_on   = !pattern_on;
        pattern_left = pattern_on ? burst_min + int'((random_state >> 8) % (burst_max - burst_min + 1))
                                  : gap_min + int'((random_state >> 8) % (gap_max - gap_min + 1));
      end
      pattern_left--;
    end

    if (hold || beats.size() == 0) begin
      offer = 1'b0;
    end else if (tvalid && !tready) begin
      offer = 1'b1;
    end else if (hold_first && beats[0].index == 0) begin
      offer = 1'b0;
    end else if (beats[0].index >= 1 && beats[0].index <= lead_beats) begin
      offer = 1'b1;
    end else if (burst_max > 0) begin
      offer = pattern_on;
    end else begin
      offer = (random_state % 100) >= gap_percent;
    end

    tvalid <= offer;
    if (offer) begin
      tdata   <= beats[0].data;
      tlast   <= beats[0].tlast;
      tuser   <= beats[0].tuser;
      offered <= beats[0];
    end
  end

endmodule
