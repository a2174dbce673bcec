// ----------------------------------------------------------------------------
// topi_tb_stream_sink.sv
// Output stream checker with ready patterns
// ----------------------------------------------------------------------------

module topi_tb_stream_sink
  import topi_tb_pkg::*;
#(
  parameter int unsigned SEED = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [59:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready
);

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  expected_beat_t expected[$];
  longint         frame_start_cycle[$];
  longint         received       = 0;
  longint         composited     = 0;
  longint         last_cycle     = 0;
  int             last_frame     = 0;
  int             ready_mode     = READY_ALWAYS;
  int             ready_percent  = 100;
  int             burst_left     = 0;
  bit             burst_ready    = 1'b1;
  int             mismatches     = 0;
  int             failing_frame  = -1;
  int unsigned    random_state   = SEED;
  bit             held           = 1'b0;
  logic [61:0]    held_beat      = '0;

  initial begin
    tready = 1'b1;
  end

  function automatic void expect_beat(expected_beat_t beat);
    expected.push_back(beat);
  endfunction

  function automatic void flush();
    expected.delete();
    held = 1'b0;
  endfunction

  function automatic int remaining();
    return expected.size();
  endfunction

  function automatic void set_ready(int mode, int percent = 100);
    ready_mode    = mode;
    ready_percent = percent;
    burst_left    = 0;
  endfunction

  function automatic void report(expected_beat_t want, logic [59:0] data, logic got_user, logic got_last);
    $display("mismatch frame %0d line %0d beat %0d at cycle %0d: expected %h (tuser %0b tlast %0b), got %h (tuser %0b tlast %0b)",
             want.frame, want.line, want.beat, cycle, want.data, want.tuser, want.tlast, data, got_user, got_last);
    for (int p = 0; p < 2; p++) begin
      $display("  pixel %0d: expected %s, got %s, background %s", p, pixel_text(want.data[30*p +: 30]),
               pixel_text(data[30*p +: 30]), pixel_text(want.background[30*p +: 30]));
    end
  endfunction

  always @(posedge clk) begin
    expected_beat_t want;

    // Hold rule while not ready
    if (!rst_n) begin
      held = 1'b0;
    end else if (held && (!tvalid || {tuser, tlast, tdata} !== held_beat)) begin
      bench_fail($sformatf("m_out changed while valid and not ready at cycle %0d", cycle));
    end
    held      = rst_n && tvalid && !tready;
    held_beat = {tuser, tlast, tdata};

    // Compare in order
    if (rst_n && tvalid && tready) begin
      if (expected.size() == 0) begin
        bench_fail($sformatf("output beat %h with none expected at cycle %0d", tdata, cycle));
      end
      want = expected.pop_front();
      received++;
      composited += (want.data !== want.background) ? 1 : 0;
      last_cycle = cycle;
      last_frame = want.frame;
      if (tuser) begin
        frame_start_cycle.push_back(cycle);
      end
      if (tdata !== want.data || tuser !== want.tuser || tlast !== want.tlast) begin
        if (mismatches < 8) begin
          report(want, tdata, tuser, tlast);
        end
        mismatches++;
        failing_frame = (failing_frame < 0) ? want.frame : failing_frame;
      end
      if (mismatches > 0 && (mismatches >= 8 || expected.size() == 0 || expected[0].frame != failing_frame)) begin
        bench_fail($sformatf("output mismatch, %0d beats wrong in frame %0d", mismatches, failing_frame));
      end
    end

    // Next ready
    random_state = mix(random_state + 32'h9E37_79B9);
    case (ready_mode)
      READY_RANDOM: begin
        tready <= (random_state % 100) < ready_percent;
      end
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left  = 1 + int'((random_state >> 8) % 40);
        end
        burst_left--;
        tready <= burst_ready;
      end
      default: begin
        tready <= 1'b1;
      end
    endcase
  end

endmodule
