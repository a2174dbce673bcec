// ----------------------------------------------------------------------------
// topi_bist_fault_tb.sv
// BIST on faulty memories and test-mode reset bench
// ----------------------------------------------------------------------------

// Runs as sign-off's [[extra_bench]], so that the coverage and mutants checks
// count it. Its files define the two SRAM macros with the fault models of
// tb/topi_sram_fault_1p.sv and tb/topi_sram_fault_2p.sv, which read as the
// kit's models until the bench sets a fault in topi_sram_fault_pkg.
//
//   +test=bist_lanes +first_lane=F +last_lane=L
//       One BIST run for each byte lane from F to L, every memory faulty in
//       that lane alone (the two-port memory in lane mod 4): every fail bit
//       must be set. Even memories have a stuck output bit, odd ones a
//       flipped byte at one address.
//   +test=bist_memories
//       Four runs, each with the memories whose number is R mod 4 faulty,
//       which must set exactly their fail bits, then one run with no fault,
//       which must set none. After each faulty run a video reset pulse meets
//       the capture of MBIST_STATUS, which must read that result or 0.
//   +test=test_mode_reset
//       A video reset pulse in test mode between two clock edges, while an
//       apply request stands and the ring domain is then held in reset: no
//       frame may start, since the configuration must come from a new apply.
module topi_bist_fault_tb;

  import topi_pkg::*;
  import topi_tb_pkg::*;
  import topi_tb_host_pkg::*;
  import topi_sram_fault_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns     = 8.695;
  logic   clk_video     = 1'b0;
  logic   clk_ring      = 1'b0;
  logic   tck           = 1'b0;
  longint cycle         = 0;

  // The ring clock can be stopped, low, to hold the ring domain still
  bit     ring_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_video = ~clk_video;
  end

  initial begin
    #7;
    forever begin
      #20;
      if (ring_clock_on || clk_ring) begin
        clk_ring = ~clk_ring;
      end
    end
  end

  initial begin
    #13;
    forever #50 tck = ~tck;
  end

  always @(posedge clk_video) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_video_n   = 1'b1;
  logic        rst_ring_n    = 1'b1;
  logic        trst_n        = 1'b1;

  logic [59:0] s_prev_tdata;
  logic        s_prev_tvalid;
  logic        s_prev_tlast;
  logic        s_prev_tuser;
  logic        s_prev_tready;
  logic [59:0] s_next_tdata;
  logic        s_next_tvalid;
  logic        s_next_tlast;
  logic        s_next_tuser;
  logic        s_next_tready;
  logic [59:0] s_bg_tdata;
  logic        s_bg_tvalid;
  logic        s_bg_tlast;
  logic        s_bg_tuser;
  logic        s_bg_tready;
  logic [59:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tlast;
  logic        m_out_tuser;
  logic        m_out_tready  = 1'b1;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h00;
  logic [7:0]  scan_out;

  topi_ovl dut (
    .clk_video      (clk_video),
    .rst_video_n    (rst_video_n),
    .s_prev_tdata   (s_prev_tdata),
    .s_prev_tvalid  (s_prev_tvalid),
    .s_prev_tlast   (s_prev_tlast),
    .s_prev_tuser   (s_prev_tuser),
    .s_prev_tready  (s_prev_tready),
    .s_next_tdata   (s_next_tdata),
    .s_next_tvalid  (s_next_tvalid),
    .s_next_tlast   (s_next_tlast),
    .s_next_tuser   (s_next_tuser),
    .s_next_tready  (s_next_tready),
    .s_bg_tdata     (s_bg_tdata),
    .s_bg_tvalid    (s_bg_tvalid),
    .s_bg_tlast     (s_bg_tlast),
    .s_bg_tuser     (s_bg_tuser),
    .s_bg_tready    (s_bg_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tlast    (m_out_tlast),
    .m_out_tuser    (m_out_tuser),
    .m_out_tready   (m_out_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  topi_tb_stream_source #(.SEED(11)) u_prev_source (
    .clk    (clk_video),
    .cycle  (cycle),
    .tdata  (s_prev_tdata),
    .tvalid (s_prev_tvalid),
    .tlast  (s_prev_tlast),
    .tuser  (s_prev_tuser),
    .tready (s_prev_tready)
  );

  topi_tb_stream_source #(.SEED(23)) u_next_source (
    .clk    (clk_video),
    .cycle  (cycle),
    .tdata  (s_next_tdata),
    .tvalid (s_next_tvalid),
    .tlast  (s_next_tlast),
    .tuser  (s_next_tuser),
    .tready (s_next_tready)
  );

  topi_tb_stream_source #(.SEED(37)) u_bg_source (
    .clk    (clk_video),
    .cycle  (cycle),
    .tdata  (s_bg_tdata),
    .tvalid (s_bg_tvalid),
    .tlast  (s_bg_tlast),
    .tuser  (s_bg_tuser),
    .tready (s_bg_tready)
  );

  topi_tb_ring_if ring_bus (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n)
  );

  topi_tb_tap_if tap_bus (
    .tck    (tck),
    .trst_n (trst_n)
  );

  assign ring_in_data            = ring_bus.ring_in_data;
  assign ring_in_valid           = ring_bus.ring_in_valid;
  assign ring_bus.ring_out_data  = ring_out_data;
  assign ring_bus.ring_out_valid = ring_out_valid;
  assign tms                     = tap_bus.tms;
  assign tdi                     = tap_bus.tdi;
  assign tap_bus.tdo             = tdo;
  assign tap_bus.tdo_en          = tdo_en;

  ring_host ring = new(ring_bus);
  tap_host  tap  = new(tap_bus);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam logic [MEMORIES-1:0] ALL_MEMORIES = '1;

  string  test_name       = "";
  longint watchdog_cycles = 100_000;
  longint output_beats    = 0;

  always @(posedge clk_video) begin
    if (cycle >= watchdog_cycles) begin
      bench_fail($sformatf("watchdog: %s not finished after %0d clk_video cycles", test_name, cycle));
    end
  end

  always @(posedge clk_video) begin
    if (rst_video_n && m_out_tvalid === 1'b1 && m_out_tready) begin
      output_beats++;
    end
  end

  // ==========================================================================
  // Ring and test access port
  // ==========================================================================

  task automatic wait_status_clear(input logic [15:0] mask, input string what);
    logic [15:0] status;
    for (int i = 0; i < 400; i++) begin
      ring.read(REG_STATUS, status);
      if ((status & mask) == 16'h0000) begin
        return;
      end
    end
    bench_fail($sformatf("%s: STATUS stays %h", what, status));
  endtask

  task automatic configure(input int width, input int height);
    ring.write(REG_WIDTH, 16'(width));
    ring.write(REG_HEIGHT, 16'(height));
    wait_status_clear(16'h0001, "configure");
    ring.write(REG_CONTROL, CONTROL_APPLY);
    wait_status_clear(16'h0001, "configure");
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap.shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      bench_fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // {fail[10:0], aborted, done, busy}
  task automatic tap_bist_status(output logic [13:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap.shift_dr(14, 64'h0, data);
    status = data[13:0];
  endtask

  // One run from the TAP, judged by its status
  task automatic bist_run(input logic [MEMORIES-1:0] expected, input string what);
    logic [63:0] data;
    logic [13:0] status;
    bit          done = 1'b0;
    tap_instruction(IR_MBIST_CTRL);
    tap.shift_dr(1, 64'h1, data);
    if (data[0] !== 1'b0) begin
      bench_fail($sformatf("%s: BIST busy before its start", what));
    end
    for (int i = 0; i < 200 && !done; i++) begin
      #20000;
      tap_bist_status(status);
      done = status[0] === 1'b0 && status[1] === 1'b1;
    end
    if (!done) begin
      bench_fail($sformatf("%s: memory BIST never reported done, status %b", what, status));
    end
    if (status[2] !== 1'b0 || status[13:3] !== expected) begin
      bench_fail($sformatf("%s: BIST status %b, expected fail bits %b, done and not aborted", what, status, expected));
    end
    $display("%s: fail bits %b as expected", what, status[13:3]);
  endtask

  // MBIST_STATUS is selected and the controller waits in Run-Test/Idle. A
  // video reset pulse starts before_ns ahead of the rising edge that leaves
  // Capture-DR, which is 290 ns after the alignment below.
  task automatic capture_across_reset(input logic [MEMORIES-1:0] expected, input real before_ns, input int low_cycles,
                                      input string what);
    logic [63:0] data;
    logic [13:0] status;
    @(posedge tck);
    #10;
    fork
      begin
        #(290.0 - before_ns);
        rst_video_n = 1'b0;
        #(low_cycles * period_ns);
        rst_video_n = 1'b1;
      end
      tap.shift_dr(14, 64'h0, data);
    join
    status = data[13:0];
    if (status !== {expected, 3'b010} && status !== 14'h0000) begin
      bench_fail($sformatf("%s: MBIST_STATUS captured %h, reset of %0d cycles %.0f ns before the edge, expected %h or 0",
                           what, status, low_cycles, before_ns, {expected, 3'b010}));
    end
  endtask

  // Each memory's faults met at least one read of the run
  function automatic void expect_faults_read(string what);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (faulty(memory) && faulty_reads[memory] == 0) begin
        bench_fail($sformatf("%s: no read met the fault of memory %0d", what, memory));
      end
    end
  endfunction

  // ==========================================================================
  // Faults
  // ==========================================================================

  // Memory number's fault in one byte lane: a stuck bit in even memories, at
  // 1 and 0 in turn, and a flipped byte at one address in odd ones
  function automatic void lane_fault(int memory, int lane);
    int bits;
    bits = data_bits(memory);
    lane = lane % (bits / 8);
    if (memory % 2 == 0) begin
      stuck_bit(memory, 8 * lane + memory % 8, memory % 4 == 0);
    end else begin
      flipped_byte(memory, (37 * memory + 101 * lane + 5) % 512, lane);
    end
  endfunction

  // ==========================================================================
  // Power-up
  // ==========================================================================

  task automatic power_up();
    logic [15:0] identity;
    #2;
    rst_video_n = 1'b0;
    rst_ring_n  = 1'b0;
    trst_n      = 1'b0;
    #250;
    trst_n      = 1'b1;
    #30;
    rst_ring_n  = 1'b1;
    @(posedge clk_video);
    #1;
    rst_video_n = 1'b1;
    fork
      ring.resync();
      tap.reset_by_tms();
    join
    #1000;
    ring.read(REG_IDENTITY, identity);
    if (identity[7:0] !== 8'h01) begin
      bench_fail($sformatf("identity: register 12 reads %h", identity));
    end
    wait_status_clear(16'h0003, "power-up copy");
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (models[memory] != 1) begin
        bench_fail($sformatf("%0d fault models took memory %0d (%s), expected 1", models[memory], memory, place(memory)));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_bist_lanes();
    int first_lane = 0;
    int last_lane  = 7;
    void'($value$plusargs("first_lane=%d", first_lane));
    void'($value$plusargs("last_lane=%d", last_lane));
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      clear_faults();
      for (int memory = 0; memory < MEMORIES; memory++) begin
        lane_fault(memory, lane);
      end
      bist_run(ALL_MEMORIES, $sformatf("lane %0d", lane));
      expect_faults_read($sformatf("lane %0d", lane));
    end
    clear_faults();
  endtask

  task automatic run_bist_memories();
    logic [MEMORIES-1:0] expected;
    for (int group = 0; group < 4; group++) begin
      clear_faults();
      expected = '0;
      for (int memory = group; memory < MEMORIES; memory += 4) begin
        lane_fault(memory, memory + group);
        expected[memory] = 1'b1;
      end
      bist_run(expected, $sformatf("memories %0d mod 4", group));
      expect_faults_read($sformatf("memories %0d mod 4", group));
      capture_across_reset(expected, 40.0 + 50.0 * group, 1 + group, $sformatf("memories %0d mod 4", group));
    end
    clear_faults();
    bist_run('0, "no fault after faulty runs");
  endtask

  // One frame of width by height pixels on all three inputs
  function automatic void queue_frame(int width, int height, int seed);
    source_beat_t beat;
    int           beats_per_line;
    beats_per_line = width / 2;
    for (int index = 0; index < beats_per_line * height; index++) begin
      beat         = '0;
      beat.tuser   = index == 0;
      beat.tlast   = index % beats_per_line == beats_per_line - 1;
      beat.index   = index;
      beat.data    = {hash(seed, index, 1) % 1024, hash(seed, index, 2) % 1024, hash(seed, index, 3) % 1024,
                      hash(seed, index, 4) % 1024, hash(seed, index, 5) % 1024, hash(seed, index, 6) % 1024};
      u_prev_source.push(beat);
      beat.data    = {beat.data[29:0], beat.data[59:30]};
      u_next_source.push(beat);
      beat.data    = ~beat.data;
      u_bg_source.push(beat);
    end
  endfunction

  // The ring clock stops low after this many rising edges from the data word
  // of the apply write: the ring registers load the write and raise the
  // apply request, which stands until the acknowledge has come back through
  // their two-stage synchronizer, two edges or more later
  localparam int APPLY_EDGES = 3;

  task automatic run_test_mode_reset();
    longint taken;

    // A frame through the block first, so the stimulus is known to start one
    configure(64, 16);
    queue_frame(64, 16, 1);
    for (int i = 0; i < 5000 && output_beats < 512; i++) begin
      @(posedge clk_video);
    end
    if (output_beats != 512) begin
      bench_fail($sformatf("first frame: %0d output beats, expected 512", output_beats));
    end
    repeat (100) @(posedge clk_video);

    // An apply of the same set, with the ring clock stopped while the request
    // stands, so the video side holds it synchronized and acknowledged
    ring.drive(1'b1, {1'b1, RING_NODE, REG_CONTROL});
    ring.drive(1'b1, CONTROL_APPLY);
    ring.drive(1'b0, 16'h0000);
    repeat (APPLY_EDGES - 1) @(posedge clk_ring);
    ring_clock_on = 1'b0;
    @(negedge clk_ring);
    repeat (20) @(posedge clk_video);

    // In the low half of one clk_video period, with no edge of either clock:
    // test mode, so the reset ports act directly, the ring domain into reset,
    // and a video reset pulse released before the next edge
    @(negedge clk_video);
    #1;
    test_mode   = 1'b1;
    rst_ring_n  = 1'b0;
    rst_video_n = 1'b0;
    #1;
    rst_video_n = 1'b1;

    // The second frame is offered, and the ring domain cannot send a set, so
    // the video side has none to start it with
    output_beats = 0;
    taken        = u_bg_source.accepted;
    queue_frame(64, 16, 2);
    repeat (3000) @(posedge clk_video);
    if (output_beats != 0) begin
      bench_fail($sformatf("%0d output beats after a video reset pulse in test mode, with no set applied since", output_beats));
    end
    if (u_bg_source.accepted - taken > 2) begin
      bench_fail($sformatf("%0d background beats taken after a video reset pulse in test mode, with no set applied since",
                           u_bg_source.accepted - taken));
    end
    $display("test_mode_reset: no frame started in 3000 cycles after the pulse");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "bist_lanes":      watchdog_cycles = 600_000;
      "bist_memories":   watchdog_cycles = 400_000;
      "test_mode_reset": watchdog_cycles = 60_000;
      default:           bench_fail($sformatf("unknown test %s", test_name));
    endcase
    clear_faults();
    power_up();
    case (test_name)
      "bist_lanes":      run_bist_lanes();
      "bist_memories":   run_bist_memories();
      default:           run_test_mode_reset();
    endcase
    $display("%s: %0d clk_video cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
