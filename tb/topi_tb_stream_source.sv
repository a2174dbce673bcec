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
  longint       accept_cycle[$];
  int           accept_index[$];
  longint       accepted      = 0;
  longint       window_count  = 0;
  int           gap_percent   = 0;
  bit           hold          = 1'b0;
  int unsigned  random_state  = SEED;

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
    accept_cycle.delete();
    accept_index.delete();
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // Handshake, then the next offer. An offer that was not taken stays up
  // unchanged, and gaps are only put between beats.
  always @(posedge clk) begin
    bit offer;

    if (tvalid && tready) begin
      if (beats.size() == 0) begin
        bench_fail($sformatf("%m: handshake with no beat queued at cycle %0d", cycle));
      end
      if (beats[0].counted) begin
        accept_cycle.push_back(cycle);
        accept_index.push_back(beats[0].index);
      end
      void'(beats.pop_front());
      accepted++;
      window_count++;
    end

    random_state = mix(random_state + 32'h9E37_79B9);
    if (hold || beats.size() == 0) begin
      offer = 1'b0;
    end else if (tvalid && !tready) begin
      offer = 1'b1;
    end else begin
      offer = (random_state % 100) >= gap_percent;
    end

    tvalid <= offer;
    if (offer) begin
      tdata <= beats[0].data;
      tlast <= beats[0].tlast;
      tuser <= beats[0].tuser;
    end
  end

endmodule
