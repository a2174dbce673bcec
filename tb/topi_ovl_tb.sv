// ----------------------------------------------------------------------------
// topi_ovl_tb.sv
// Self-checking top-level testbench of Topi-OVL
// ----------------------------------------------------------------------------

module topi_ovl_tb;

  import topi_pkg::*;
  import topi_model_pkg::*;
  import topi_tb_pkg::*;
  import topi_tb_picture_pkg::*;
  import topi_tb_host_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns   = 8.695;
  logic   clk_video   = 1'b0;
  logic   clk_ring    = 1'b0;
  logic   tck         = 1'b0;
  longint cycle       = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_video = ~clk_video;
  end

  // The three clocks start at unrelated phases
  initial begin
    #7;
    forever #20 clk_ring = ~clk_ring;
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

  logic        rst_video_n    = 1'b1;
  logic        rst_ring_n     = 1'b1;
  logic        trst_n         = 1'b1;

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
  logic        m_out_tready;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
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

  topi_tb_stream_sink #(.SEED(53)) u_out_sink (
    .clk    (clk_video),
    .rst_n  (rst_video_n),
    .cycle  (cycle),
    .tdata  (m_out_tdata),
    .tvalid (m_out_tvalid),
    .tlast  (m_out_tlast),
    .tuser  (m_out_tuser),
    .tready (m_out_tready)
  );

  topi_tb_ring_if ring_bus (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n)
  );

  topi_tb_tap_if tap_bus (
    .tck    (tck),
    .trst_n (trst_n)
  );

  assign ring_in_data           = ring_bus.ring_in_data;
  assign ring_in_valid          = ring_bus.ring_in_valid;
  assign ring_bus.ring_out_data  = ring_out_data;
  assign ring_bus.ring_out_valid = ring_out_valid;
  assign tms                    = tap_bus.tms;
  assign tdi                    = tap_bus.tdi;
  assign tap_bus.tdo            = tdo;
  assign tap_bus.tdo_en         = tdo_en;

  ring_host ring = new(ring_bus);
  tap_host  tap  = new(tap_bus);

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int LATENCY_LIMIT     = 16;
  localparam int SOURCE_LEAD       = 6;
  localparam int LATENCY_BEAT      = 8;
  localparam int LATENCY_FIRST     = SOURCE_LEAD + 9;
  localparam int MARCH_CYCLES      = 4 * 10 * 512;

  // The search size is read from IDENTITY at power-up, as integration software would
  int            search_shifts     = 0;
  int            search_range      = 0;

  topi_model     model;
  config_t       registers;
  config_t       frame_set;
  string         test_name         = "workload";
  longint        watchdog_cycles   = 100_000;
  int            frames_queued     = 0;
  stream_fault_t faults[$];
  logic [59:0]   last_prev[];
  logic [59:0]   last_bg[];
  logic [59:0]   last_out[];
  config_t       previous_set;
  bit            state_invalid     = 1'b1;

  // Background beats on their way to the output
  longint        passage_entry[$];
  int            passage_index[$];
  int            passage_frame[$];
  bit            bg_in_frame       = 1'b0;
  longint        ready_low_cycle   = -1;
  longint        latency_timed     = 0;
  longint        latency_first     = 0;
  longint        latency_max       = 0;
  longint        timed_mark        = 0;
  longint        first_mark        = 0;

  // Last beat taken on each input (0 prev, 1 next, 2 bg), and the frame
  // number of the last first beat
  source_beat_t  taken[3];
  int            first_taken[3]    = '{-1, -1, -1};

  // Memory BIST window
  bit            bist_window       = 1'b0;
  longint        bist_window_out   = 0;

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Nothing is taken or given while the video domain is in reset
  always @(posedge clk_video) begin
    if (!rst_video_n && cycle > 2) begin
      if (s_prev_tready !== 1'b0 || s_next_tready !== 1'b0 || s_bg_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
        bench_fail($sformatf("tready %b%b%b or m_out_tvalid %b high in video reset", s_prev_tready, s_next_tready,
                             s_bg_tready, m_out_tvalid));
      end
    end
  end

  // Beats taken on the inputs
  always @(posedge clk_video) begin
    if (rst_video_n && s_prev_tvalid && s_prev_tready) begin
      taken[0] = u_prev_source.offered;
      first_taken[0] = (taken[0].index == 0) ? taken[0].frame : first_taken[0];
    end
    if (rst_video_n && s_next_tvalid && s_next_tready) begin
      taken[1] = u_next_source.offered;
      first_taken[1] = (taken[1].index == 0) ? taken[1].frame : first_taken[1];
    end
    if (rst_video_n && s_bg_tvalid && s_bg_tready) begin
      taken[2] = u_bg_source.offered;
      first_taken[2] = (taken[2].index == 0) ? taken[2].frame : first_taken[2];
    end
  end

  // Every output frame starts with the same frame number taken on all three
  // inputs, since a frame takes its first beats in one cycle
  always @(posedge clk_video) begin
    if (rst_video_n && m_out_tvalid && m_out_tready && m_out_tuser) begin
      if (first_taken[0] != first_taken[2] || first_taken[1] != first_taken[2]) begin
        bench_fail($sformatf("output frame at cycle %0d from previous frame %0d, next frame %0d and background frame %0d",
                             cycle, first_taken[0], first_taken[1], first_taken[2]));
      end
    end
  end

  // Background in to composited out, from the s_bg handshake to the m_out
  // handshake of the same beat. Beats taken between frames are discarded, and
  // beats still inside at a video reset are dropped with it. A beat is
  // excused only if m_out_tready was low during its passage.
  always @(posedge clk_video) begin
    longint entry;
    int     index;
    int     frame;
    longint latency;
    int     expected;

    if (!rst_video_n) begin
      passage_entry.delete();
      passage_index.delete();
      passage_frame.delete();
      bg_in_frame = 1'b0;
    end else begin
      if (s_bg_tvalid && s_bg_tready) begin
        index       = u_bg_source.offered.index;
        bg_in_frame = bg_in_frame || index == 0;
        if (index == 0 || (index > 0 && bg_in_frame)) begin
          passage_entry.push_back(cycle);
          passage_index.push_back(index);
          passage_frame.push_back(u_bg_source.offered.frame);
        end
      end

      if (m_out_tvalid && m_out_tready) begin
        if (passage_entry.size() == 0) begin
          bench_fail($sformatf("output beat at cycle %0d before its background beat", cycle));
        end
        entry   = passage_entry.pop_front();
        index   = passage_index.pop_front();
        frame   = passage_frame.pop_front();
        latency = cycle - entry;
        if (ready_low_cycle < entry) begin
          expected = (index == 0) ? LATENCY_FIRST : LATENCY_BEAT;
          if (latency > LATENCY_LIMIT) begin
            bench_fail($sformatf("background beat %0d of frame %0d taken at cycle %0d left after %0d cycles, over %0d",
                                 index, frame, entry, latency, LATENCY_LIMIT));
          end
          if (latency != expected) begin
            bench_fail($sformatf("background beat %0d of frame %0d taken at cycle %0d left after %0d cycles, expected %0d",
                                 index, frame, entry, latency, expected));
          end
          latency_timed++;
          latency_first += (index == 0) ? 1 : 0;
          latency_max    = (latency > latency_max) ? latency : latency_max;
        end
      end
    end
    if (!m_out_tready) begin
      ready_low_cycle = cycle;
    end
    if (bist_window && m_out_tvalid) begin
      bist_window_out++;
    end
  end

  always @(posedge clk_video) begin
    if (cycle >= watchdog_cycles) begin
      bench_fail($sformatf("watchdog: %s not finished after %0d clk_video cycles, %0d output beats outstanding", test_name,
                           cycle, u_out_sink.remaining()));
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  function automatic logic [10:0] legal_width(logic [15:0] value);
    int width;
    width = int'(value[10:0]) & ~31;
    width = (width < 64) ? 64 : (width > 1920) ? 1920 : width;
    return 11'(width);
  endfunction

  function automatic logic [10:0] legal_height(logic [15:0] value);
    int height;
    height = int'(value[10:0]) & ~7;
    height = (height < 16) ? 16 : (height > 1080) ? 1080 : height;
    return 11'(height);
  endfunction

  function automatic logic [15:0] register_value(config_t set, logic [7:0] address);
    case (address)
      REG_WIDTH:           return 16'(set.width);
      REG_HEIGHT:          return 16'(set.height);
      REG_MATCH_THRESHOLD: return 16'(set.match_threshold);
      REG_EDGE_THRESHOLD:  return 16'(set.edge_threshold);
      REG_EDGE_MIN:        return 16'(set.edge_min);
      REG_VOTE_MIN:        return 16'(set.vote_min);
      REG_CONFIDENCE_ON:   return 16'(set.confidence_on);
      REG_ALPHA_SHIFT:     return 16'(set.alpha_shift);
      default:             return 16'h0000;
    endcase
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring.write(address, data);
    case (address)
      REG_WIDTH:           registers.width           = legal_width(data);
      REG_HEIGHT:          registers.height          = legal_height(data);
      REG_MATCH_THRESHOLD: registers.match_threshold = data[9:0];
      REG_EDGE_THRESHOLD:  registers.edge_threshold  = data[9:0];
      REG_EDGE_MIN:        registers.edge_min        = data[6:0];
      REG_VOTE_MIN:        registers.vote_min        = data[5:0];
      REG_CONFIDENCE_ON:   registers.confidence_on   = data[3:0];
      REG_ALPHA_SHIFT:     registers.alpha_shift     = data[2:0];
      default:             ;
    endcase
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring.read(address, data);
    if (data !== expected) begin
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_registers(input config_t set, input string what);
    for (int address = REG_WIDTH; address <= REG_ALPHA_SHIFT; address++) begin
      ring_expect(8'(address), register_value(set, 8'(address)), what);
    end
  endtask

  task automatic write_set(input config_t set);
    for (int address = REG_WIDTH; address <= REG_ALPHA_SHIFT; address++) begin
      ring_write(8'(address), register_value(set, 8'(address)));
    end
  endtask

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

  task automatic refused_count(output logic [7:0] count);
    logic [15:0] status;
    ring.read(REG_STATUS, status);
    count = status[15:8];
  endtask

  // Apply the registers and wait until the video domain holds them
  task automatic apply_registers(input string what = "apply");
    logic [7:0] refused_before;
    logic [7:0] refused_after;
    wait_status_clear(16'h0001, what);
    refused_count(refused_before);
    ring_write(REG_CONTROL, CONTROL_APPLY);
    wait_status_clear(16'h0001, what);
    refused_count(refused_after);
    if (refused_after !== refused_before) begin
      bench_fail($sformatf("%s: refused, counter %0d to %0d", what, refused_before, refused_after));
    end
    frame_set = registers;
  endtask

  task automatic configure(input config_t set);
    write_set(set);
    apply_registers();
  endtask

  task automatic snapshot(output logic [15:0] errors, output logic [15:0] frames);
    wait_status_clear(16'h0002, "snapshot");
    ring_write(REG_CONTROL, CONTROL_SNAPSHOT);
    wait_status_clear(16'h0002, "snapshot");
    ring.read(REG_ERRORS, errors);
    ring.read(REG_FRAME_COUNT, frames);
  endtask

  task automatic expect_snapshot(input logic [15:0] errors, input logic [15:0] frames, input string what);
    logic [15:0] got_errors;
    logic [15:0] got_frames;
    snapshot(got_errors, got_frames);
    if (got_errors !== errors || got_frames !== frames) begin
      bench_fail($sformatf("%s: snapshot ERRORS %h FRAME_COUNT %0d, expected %h and %0d", what, got_errors, got_frames,
                           errors, frames));
    end
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap.shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      bench_fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_instruction(IR_IDCODE);
    tap.shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) begin
      bench_fail($sformatf("%s: IDCODE %h, expected %h", what, data[31:0], IDCODE));
    end
  endtask

  task automatic tap_bist_start(output logic pending);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CTRL);
    tap.shift_dr(1, 64'h1, data);
    pending = data[0];
  endtask

  // Bits 1 to 13 read 0 while busy
  function automatic void check_bist_busy(logic [13:0] status);
    if (status[0] === 1'b1 && status[13:1] !== '0) begin
      bench_fail($sformatf("MBIST_STATUS %h shows a result while busy", status));
    end
  endfunction

  // {fail[10:0], aborted, done, busy}
  task automatic tap_bist_status(output logic [13:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap.shift_dr(14, 64'h0, data);
    status = data[13:0];
    check_bist_busy(status);
  endtask

  // A start written while the video domain is in reset is acknowledged as
  // aborted once the reset ends. MBIST_STATUS stays selected.
  task automatic bist_start_in_reset(input string what);
    logic [63:0] data;
    logic [13:0] status;
    logic        pending;
    @(negedge clk_video);
    rst_video_n = 1'b0;
    invalidate_state();
    tap_bist_start(pending);
    if (pending !== 1'b0) begin
      bench_fail($sformatf("%s: BIST busy before its start", what));
    end
    @(negedge clk_video);
    rst_video_n = 1'b1;
    frame_set   = registers;
    tap_instruction(IR_MBIST_STATUS);
    for (int i = 0; i < 20; i++) begin
      tap.shift_dr(14, 64'h0, data);
      status = data[13:0];
      check_bist_busy(status);
      if (status[0] === 1'b0) begin
        break;
      end
    end
    if (status !== 14'h0006) begin
      bench_fail($sformatf("%s: MBIST_STATUS %h after a start in video reset, expected 0006", what, status));
    end
  endtask

  // From Run-Test/Idle through Select-DR-Scan and Capture-DR, with a video
  // reset pulse starting before_ns ahead of the rising edge that leaves
  // Capture-DR, which is 290 ns after the alignment below
  task automatic bist_capture_across_reset(input real before_ns, input int low_cycles, output logic [13:0] status);
    logic [63:0] data;
    @(posedge tck);
    #10;
    invalidate_state();
    fork
      begin
        #(290.0 - before_ns);
        rst_video_n = 1'b0;
        #(low_cycles * period_ns);
        rst_video_n = 1'b1;
      end
      tap.shift_dr(14, 64'h0, data);
    join
    frame_set = registers;
    status    = data[13:0];
  endtask

  task automatic tap_bist_wait(output logic [13:0] status, input string what);
    for (int i = 0; i < 200; i++) begin
      tap_bist_status(status);
      if (status[0] === 1'b0 && status[1] === 1'b1) begin
        return;
      end
      #5000;
    end
    bench_fail($sformatf("%s: memory BIST never reported done, status %b", what, status));
  endtask

  // Shift bits first to last of data_in in the shift state already entered,
  // leaving through Exit1
  task automatic tap_shift_bits(input int first, input int last, input logic [63:0] data_in,
                                inout logic [63:0] data_out);
    logic bit_out;
    for (int i = first; i <= last; i++) begin
      tap.step(i == last, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // From Exit1 through a pause of some cycles back into the shift state
  task automatic tap_pause(input int cycles);
    tap.move(1'b0);
    repeat (cycles) tap.move(1'b0);
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // One scan from Run-Test/Idle, paused after bit split, ending through a
  // second pause and Exit2 into Update, back to Run-Test/Idle
  task automatic tap_paused_shift(input bit instruction, input int length, input int split, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    data_out = '0;
    tap.move(1'b1);
    if (instruction) begin
      tap.move(1'b1);
    end
    tap.move(1'b0);
    tap.move(1'b0);
    tap_shift_bits(0, split - 1, data_in, data_out);
    tap_pause(3);
    tap_shift_bits(split, length - 1, data_in, data_out);
    tap.move(1'b0);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // Capture, then Exit1 and Update without a shift
  task automatic tap_capture_update(input bit instruction);
    tap.move(1'b1);
    if (instruction) begin
      tap.move(1'b1);
    end
    tap.move(1'b0);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic config_t frame_config(int width, int height, int confidence_on = 1);
    config_t set;
    set               = CONFIG_DEFAULT;
    set.width         = 11'(width);
    set.height        = 11'(height);
    set.confidence_on = 4'(confidence_on);
    return set;
  endfunction

  // Panning background, a logo and a ticker, placed for the frame height
  function automatic scene news_scene(int width, int height, int seed, int vector = -4);
    scene picture;
    int   logo_width;
    picture    = new(width, height, seed, 2);
    logo_width = (width >= 256) ? 96 : width / 2;
    if (height >= 64) begin
      picture.add_logo(width - logo_width - 16, 8, width - 16, 32);
      picture.add_ticker(0, height - 24, width, height, vector);
    end else if (height >= 32) begin
      picture.add_logo(width - logo_width - 8, 0, width - 8, 16);
      picture.add_ticker(0, height - 16, width, height, vector);
    end else begin
      picture.add_ticker(0, 0, width - logo_width, 16, vector);
      picture.add_logo(width - logo_width, 0, width, 16);
    end
    return picture;
  endfunction

  function automatic source_beat_t make_beat(int stream, int index, int beats_per_line, logic [59:0] data, int frame);
    source_beat_t beat;
    int           line_end;
    beat.tuser = (index == 0);
    beat.tlast = (index % beats_per_line) == beats_per_line - 1;
    beat.data  = data;
    beat.index = index;
    beat.frame = frame;
    foreach (faults[f]) begin
      if (faults[f].stream == stream) begin
        line_end = faults[f].position - (faults[f].position % beats_per_line) + beats_per_line - 1;
        case (faults[f].kind)
          FAULT_TLAST_EARLY: begin
            if (index == faults[f].position) begin
              beat.tlast = 1'b1;
            end else if (index == line_end) begin
              beat.tlast = 1'b0;
            end
          end
          FAULT_TLAST_MISSING: begin
            if (index == faults[f].position) begin
              beat.tlast = 1'b0;
            end
          end
          FAULT_TUSER_MIDDLE: begin
            if (index == faults[f].position) begin
              beat.tuser = 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
    return beat;
  endfunction

  function automatic void push_junk(int stream, int count);
    source_beat_t beat;
    logic [31:0]  left;
    logic [31:0]  right;
    for (int j = 0; j < count; j++) begin
      left         = hash(stream, j, 1);
      right        = hash(stream, j, 2);
      beat.tuser = 1'b0;
      beat.tlast = j[0];
      beat.data  = {left[29:0], right[29:0]};
      beat.index = -1;
      beat.frame = -1;
      case (stream)
        0:       u_prev_source.push(beat);
        1:       u_next_source.push(beat);
        default: u_bg_source.push(beat);
      endcase
    end
  endfunction

  // Sources of every beat, and background and expected output up to bg_beats
  function automatic void push_frame(logic [59:0] prev[], logic [59:0] next[], logic [59:0] bg[], logic [59:0] out[],
                                     int width, int label, int source_beats, int bg_beats);
    int             beats_per_line;
    expected_beat_t want;
    beats_per_line = width / 2;
    foreach (faults[f]) begin
      if (faults[f].kind == FAULT_JUNK_BEFORE) begin
        push_junk(faults[f].stream, faults[f].position);
      end
    end
    for (int i = 0; i < source_beats; i++) begin
      u_prev_source.push(make_beat(0, i, beats_per_line, prev[i], label));
      u_next_source.push(make_beat(1, i, beats_per_line, next[i], label));
    end
    for (int i = 0; i < bg_beats; i++) begin
      u_bg_source.push(make_beat(2, i, beats_per_line, bg[i], label));
      want.data       = out[i];
      want.background = bg[i];
      want.tuser      = (i == 0);
      want.tlast      = (i % beats_per_line) == beats_per_line - 1;
      want.frame      = label;
      want.line       = i / beats_per_line;
      want.beat       = i % beats_per_line;
      u_out_sink.expect_beat(want);
    end
    faults.delete();
  endfunction

  function automatic void invalidate_state();
    model.invalidate();
    state_invalid = 1'b1;
  endfunction

  // Frame n of a picture through the model, under the set that the block
  // will take for it. After an invalidation the model's frame must be the
  // background itself.
  function automatic void model_frame(scene picture, int n, output logic [59:0] prev[], output logic [59:0] next[],
                                      output logic [59:0] bg[], output logic [59:0] out[]);
    bit background_only;
    if (picture.width != int'(frame_set.width) || picture.height != int'(frame_set.height)) begin
      bench_fail($sformatf("bench: %0dx%0d picture for a %0dx%0d set", picture.width, picture.height, frame_set.width,
                           frame_set.height));
    end
    background_only = state_invalid || frame_set.width != previous_set.width || frame_set.height != previous_set.height;
    previous_set    = frame_set;
    state_invalid   = 1'b0;
    picture.render(n, prev, next, bg);
    model.run_frame(frame_set, prev, next, bg, out);
    if (out.size() != bg.size()) begin
      bench_fail($sformatf("model returned %0d beats for a frame of %0d", out.size(), bg.size()));
    end
    if (background_only) begin
      foreach (out[i]) begin
        if (out[i] !== bg[i]) begin
          bench_fail($sformatf("model: frame %0d follows an invalidation but beat %0d is %h, not the background %h", n, i,
                               out[i], bg[i]));
        end
      end
    end
  endfunction

  task automatic queue_frame(input scene picture, input int n);
    logic [59:0] prev[];
    logic [59:0] next[];
    logic [59:0] bg[];
    logic [59:0] out[];
    model_frame(picture, n, prev, next, bg, out);
    frames_queued++;
    push_frame(prev, next, bg, out, picture.width, frames_queued, prev.size(), bg.size());
    last_prev = prev;
    last_bg   = bg;
    last_out  = out;
  endtask

  task automatic queue_frames(input scene picture, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      queue_frame(picture, n);
    end
  endtask

  task automatic wait_output(input int left = 0, input longint limit = 1_500_000);
    longint deadline;
    deadline = cycle + limit;
    while (u_out_sink.remaining() > left) begin
      @(posedge clk_video);
      if (cycle > deadline) begin
        bench_fail($sformatf("output stalled with %0d beats outstanding", u_out_sink.remaining()));
      end
    end
  endtask

  task automatic wait_frame_started(input int label);
    longint deadline;
    deadline = cycle + 1_500_000;
    while (u_out_sink.last_frame < label) begin
      @(posedge clk_video);
      if (cycle > deadline) begin
        bench_fail($sformatf("frame %0d never started", label));
      end
    end
  endtask

  // Output done, then time for the last state writes and the frame count
  task automatic wait_frames_complete();
    wait_output(0);
    repeat (300) @(posedge clk_video);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_video);
  endtask

  // ==========================================================================
  // Frames followed through video resets
  // ==========================================================================

  // The producers are fed whole frames ahead and keep them through a video
  // reset. A frame's expected output is made when its first background beat
  // is taken, so the bench follows whichever frame the block starts.
  bit   follow_frames  = 1'b0;
  scene follow_picture;
  int   follow_next    = 0;

  function automatic void feed_frame(scene picture, int n);
    logic [59:0] prev[];
    logic [59:0] next[];
    logic [59:0] bg[];
    int          beats_per_line;
    beats_per_line = picture.width / 2;
    picture.render(n, prev, next, bg);
    foreach (bg[i]) begin
      u_prev_source.push(make_beat(0, i, beats_per_line, prev[i], n));
      u_next_source.push(make_beat(1, i, beats_per_line, next[i], n));
      u_bg_source.push(make_beat(2, i, beats_per_line, bg[i], n));
    end
  endfunction

  // Four frames or more queued on every producer
  function automatic void feed_ahead();
    while (u_bg_source.pending() < 2 * int'(frame_set.width) * int'(frame_set.height)) begin
      feed_frame(follow_picture, follow_next);
      follow_next++;
    end
  endfunction

  function automatic void expect_frame(scene picture, int n);
    logic [59:0]    prev[];
    logic [59:0]    next[];
    logic [59:0]    bg[];
    logic [59:0]    out[];
    expected_beat_t want;
    int             beats_per_line;
    beats_per_line = picture.width / 2;
    model_frame(picture, n, prev, next, bg, out);
    foreach (out[i]) begin
      want.data       = out[i];
      want.background = bg[i];
      want.tuser      = (i == 0);
      want.tlast      = (i % beats_per_line) == beats_per_line - 1;
      want.frame      = n;
      want.line       = i / beats_per_line;
      want.beat       = i % beats_per_line;
      u_out_sink.expect_beat(want);
    end
  endfunction

  always @(posedge clk_video) begin
    if (follow_frames && rst_video_n && s_bg_tvalid && s_bg_tready && u_bg_source.offered.index == 0) begin
      expect_frame(follow_picture, u_bg_source.offered.frame);
    end
  end

  // Producer's head has moved past frame n
  function automatic bit handed_over(int stream, int n);
    case (stream)
      0:       return u_prev_source.pending() == 0 || u_prev_source.beats[0].frame > n;
      1:       return u_next_source.pending() == 0 || u_next_source.beats[0].frame > n;
      default: return u_bg_source.pending() == 0 || u_bg_source.beats[0].frame > n;
    endcase
  endfunction

  // Input has taken at least count beats of frame n
  function automatic bit taken_beats(int stream, int n, int count);
    return taken[stream].frame > n || (taken[stream].frame == n && taken[stream].index >= count - 1);
  endfunction

  // Output frames started since mark, seen at a falling edge
  task automatic wait_output_frames(input int count, input int mark, input string what);
    longint deadline;
    deadline = cycle + 20_000;
    while (u_out_sink.frame_start_cycle.size() < mark + count) begin
      @(negedge clk_video);
      if (cycle > deadline) begin
        bench_fail($sformatf("%s: only %0d frames output after the video reset", what,
                             u_out_sink.frame_start_cycle.size() - mark));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted and released at falling edges, while the producers keep
  // offering and hold each offered beat
  task automatic pulse_video_reset(input int low_cycles);
    rst_video_n = 1'b0;
    u_out_sink.flush();
    invalidate_state();
    #(period_ns * 0.1);
    if (s_prev_tready !== 1'b0 || s_next_tready !== 1'b0 || s_bg_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
      bench_fail("video reset did not take tready and m_out_tvalid low at once");
    end
    repeat (low_cycles) @(negedge clk_video);
    rst_video_n = 1'b1;
    frame_set   = registers;
  endtask

  // Asserted between clock edges. The sources let go of their offers when
  // withdraw is set, else they keep offering through the reset.
  task automatic assert_video_reset(input bit withdraw);
    @(posedge clk_video);
    #(period_ns * 0.4);
    rst_video_n = 1'b0;
    u_prev_source.hold = withdraw;
    u_next_source.hold = withdraw;
    u_bg_source.hold   = withdraw;
    #(period_ns * 0.1);
    if (s_prev_tready !== 1'b0 || s_next_tready !== 1'b0 || s_bg_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
      bench_fail("video reset did not take tready and m_out_tvalid low at once");
    end
    u_prev_source.flush();
    u_next_source.flush();
    u_bg_source.flush();
    u_out_sink.flush();
    invalidate_state();
  endtask

  // The sources offer from the edge before the release, so a beat is there
  // in the first cycle after the reset ends
  task automatic release_video_reset();
    @(negedge clk_video);
    u_prev_source.hold = 1'b0;
    u_next_source.hold = 1'b0;
    u_bg_source.hold   = 1'b0;
    @(posedge clk_video);
    #(period_ns * 0.1);
    rst_video_n = 1'b1;
    frame_set   = registers;
    @(posedge clk_video);
    #(period_ns * 0.1);
    if (u_prev_source.pending() > 0 && (s_prev_tvalid !== 1'b1 || s_next_tvalid !== 1'b1 || s_bg_tvalid !== 1'b1)) begin
      bench_fail("bench: no beat offered in the first cycle after the video reset");
    end
  endtask

  task automatic assert_ring_reset();
    @(posedge clk_ring);
    #13;
    rst_ring_n = 1'b0;
    registers  = CONFIG_DEFAULT;
  endtask

  task automatic release_ring_reset();
    @(posedge clk_ring);
    #20;
    rst_ring_n = 1'b1;
  endtask

  task automatic assert_tap_reset();
    @(posedge tck);
    #30;
    trst_n = 1'b0;
  endtask

  // tms is parked high so the controller stays in Test-Logic-Reset while
  // its reset synchronizer lets go
  task automatic release_tap_reset();
    @(posedge tck);
    #70;
    tap_bus.next_tms = 1'b1;
    tap_bus.tms      = 1'b1;
    trst_n           = 1'b1;
  endtask

  // All three domains from reset, then the copy that the video domain asks for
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
    registers   = CONFIG_DEFAULT;
    frame_set   = CONFIG_DEFAULT;
    fork
      ring.resync();
      tap.reset_by_tms();
    join
    #1000;
    ring.read(REG_IDENTITY, identity);
    search_shifts = int'(identity[15:8]);
    search_range  = (search_shifts - 1) / 2;
    if (identity[7:0] !== 8'h01 || search_shifts < 25 || search_shifts > 41 || search_shifts % 2 != 1) begin
      bench_fail($sformatf("identity: register 12 reads %h", identity));
    end
    model = new(search_shifts);
    wait_status_clear(16'h0003, "power-up copy");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic run_workload();
    scene   picture;
    longint frame_cycles;
    configure(frame_config(1920, 64));
    picture = new(1920, 64, 3, 2);
    picture.add_logo(1696, 8, 1856, 32);
    picture.add_logo(0, 40, 192, 64);
    picture.add_ticker(192, 40, 1920, 64, -4);
    queue_frames(picture, 0, 5);
    wait_frames_complete();
    if (u_out_sink.frame_start_cycle.size() != 5) begin
      bench_fail($sformatf("workload: %0d output frame starts, expected 5", u_out_sink.frame_start_cycle.size()));
    end
    frame_cycles = u_out_sink.frame_start_cycle[4] - u_out_sink.frame_start_cycle[3];
    $display("workload: frame_cycles counted from the output frame start of frame 4 to that of frame 5");
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE frame_width 1920");
    $display("FIGURE frame_lines 64");
  endtask

  // ==========================================================================
  // Power virus
  // ==========================================================================

  task automatic run_virus();
    scene picture;
    configure(frame_config(1920, 16));
    picture = new(1920, 16, 5, 0, 1'b1);
    picture.add_caption(0, 0, 1920, 8, -7);
    queue_frames(picture, 0, 3);
    wait_output(0);
    $display("virus: %0d clk_video cycles", cycle);
    if (cycle >= 50_000) begin
      bench_fail($sformatf("virus run took %0d cycles, over 50000", cycle));
    end
  endtask

  // ==========================================================================
  // Video reset
  // ==========================================================================

  task automatic run_reset_video();
    scene        picture;
    logic [15:0] status;
    logic [13:0] bist;
    logic        pending;
    logic [59:0] prev[];
    logic [59:0] next[];
    logic [59:0] bg[];
    logic [59:0] out[];

    configure(frame_config(128, 32));
    picture = news_scene(128, 32, 7);
    queue_frames(picture, 0, 4);
    wait_frame_started(4);
    wait_cycles(300);
    expect_snapshot(16'h0000, 16'd3, "before video reset");

    // In mid-frame, with the offers withdrawn
    wait_output(1024);
    assert_video_reset(1'b1);
    fork
      tap_expect_idcode("during video reset");
      begin
        ring_expect(REG_IDENTITY, {8'(search_shifts), 8'h01}, "during video reset");
        ring_expect(REG_WIDTH, 16'd128, "during video reset");
        ring_write(REG_ALPHA_SHIFT, 16'd3);
        ring_write(REG_CONTROL, CONTROL_APPLY);
        ring_write(REG_CONTROL, CONTROL_SNAPSHOT);
        ring.idle(20);
        ring.read(REG_STATUS, status);
        if (status[1:0] !== 2'b11) begin
          bench_fail($sformatf("apply and snapshot should wait for the video reset, STATUS %h", status));
        end
      end
    join
    tap_bist_start(pending);
    if (pending !== 1'b0) begin
      bench_fail("memory BIST request pending before its start");
    end
    frame_set = registers;
    queue_frames(picture, 4, 3);
    release_video_reset();

    // Requests held through the reset are served
    #2000;
    wait_status_clear(16'h0003, "after video reset");
    ring_expect(REG_ERRORS, 16'h0000, "snapshot held through video reset");
    ring_expect(REG_FRAME_COUNT, 16'd0, "snapshot held through video reset");
    tap_bist_wait(bist, "start held through video reset");
    if (bist[2:1] !== 2'b11 || bist[13:3] !== '0) begin
      bench_fail($sformatf("BIST start held through video reset: status %b, expected done and aborted", bist));
    end
    wait_frames_complete();
    expect_snapshot(16'h0000, 16'd3, "after video reset");

    // Between frames, with source beats offered through the reset
    picture.render(7, prev, next, bg);
    push_frame(prev, next, bg, out, 128, 0, 6, 0);
    wait_cycles(50);
    if (s_prev_tvalid !== 1'b1 || s_next_tvalid !== 1'b1) begin
      bench_fail("bench: sources not offered between frames");
    end
    assert_video_reset(1'b0);
    ring_expect(REG_HEIGHT, 16'd32, "during second video reset");
    queue_frames(picture, 7, 3);
    wait_cycles(20);
    if (s_prev_tvalid !== 1'b1 || s_bg_tvalid !== 1'b1) begin
      bench_fail("bench: beats not offered through the video reset");
    end
    release_video_reset();
    wait_frames_complete();
    expect_snapshot(16'h0000, 16'd3, "after second video reset");
    tap_bist_status(bist);
    if (bist[0] !== 1'b0 || bist[2:1] === 2'b01) begin
      bench_fail($sformatf("memory BIST ran or waits after video reset: status %b", bist));
    end

    reset_alignment();
  endtask

  // Frames back to back through video resets at the frame boundary. Every
  // frame after a reset must take one frame number on all three inputs,
  // which the output start check and the model's composite both judge.
  task automatic reset_alignment();
    int left[8]  = '{0, 1, 2, 4, 6, 7, 9, 12};
    int held[7]  = '{4, 1, 2, 3, 4, 3, 1};
    int delay[7] = '{0, 12, 40, 5, 27, 40, 0};
    int frame_beats;
    int frames_before;
    int mark;
    int frame;
    int resets;

    configure(frame_config(64, 16));
    follow_picture = news_scene(64, 16, 19);
    frame_beats    = 64 * 16 / 2;
    follow_next    = 0;
    follow_frames  = 1'b1;
    resets         = 0;
    feed_ahead();
    frames_before = u_out_sink.frame_start_cycle.size();
    mark          = frames_before;

    // Background in the last beats of a frame
    foreach (left[i]) begin
      feed_ahead();
      wait_output_frames(3, mark, "background in the last beats");
      while (taken[2].index != frame_beats - 1 - left[i]) begin
        @(negedge clk_video);
      end
      pulse_video_reset(1 + i % 4);
      mark = u_out_sink.frame_start_cycle.size();
      resets++;
    end

    // One input, or both sources, keeps its first beat back between frames
    // (bit 0 prev, bit 1 next, bit 2 bg)
    foreach (held[i]) begin
      feed_ahead();
      wait_output_frames(3, mark, "first beat kept back");
      frame                    = first_taken[2];
      u_prev_source.hold_first = held[i][0];
      u_next_source.hold_first = held[i][1];
      u_bg_source.hold_first   = held[i][2];
      while (!handed_over(0, frame) || !handed_over(1, frame) || !handed_over(2, frame)) begin
        @(negedge clk_video);
      end
      repeat (delay[i]) @(negedge clk_video);
      pulse_video_reset(4 - i % 4);
      u_prev_source.hold_first = 1'b0;
      u_next_source.hold_first = 1'b0;
      u_bg_source.hold_first   = 1'b0;
      mark = u_out_sink.frame_start_cycle.size();
      resets++;
    end

    // Sources into the next frame. They can get there only after the frame
    // start, which takes the first background beat with theirs.
    for (int count = 1; count <= 12; count++) begin
      feed_ahead();
      wait_output_frames(3, mark, "sources into the next frame");
      frame = first_taken[2];
      while (!taken_beats(0, frame + 1, count) || !taken_beats(1, frame + 1, count)) begin
        @(negedge clk_video);
      end
      if (first_taken[2] != frame + 1) begin
        bench_fail($sformatf("reset alignment: sources took %0d beats of frame %0d before its first background beat",
                             count, frame + 1));
      end
      pulse_video_reset(1 + count % 4);
      mark = u_out_sink.frame_start_cycle.size();
      resets++;
    end

    // The frames still queued, then stop following
    feed_ahead();
    wait_output_frames(2, mark, "last reset");
    while (u_prev_source.pending() > 0 || u_next_source.pending() > 0 || u_bg_source.pending() > 0) begin
      @(negedge clk_video);
    end
    wait_output(0, 20_000);
    follow_frames = 1'b0;
    $display("reset_video: %0d resets at frame boundaries, %0d output frames checked", resets,
             u_out_sink.frame_start_cycle.size() - frames_before);
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  task automatic run_reset_ring();
    scene        picture;
    scene        wide;
    logic [15:0] data;
    logic [59:0] prev[];
    logic [59:0] next[];
    logic [59:0] bg[];
    logic [59:0] out[];

    configure(frame_config(128, 32));
    picture = news_scene(128, 32, 9);
    queue_frames(picture, 0, 6);
    wait_frame_started(2);

    // Cut a transaction between its header and data word
    ring.drive(1'b1, {1'b1, 7'h1C, REG_WIDTH});
    assert_ring_reset();
    ring.drive(1'b1, 16'd256);
    fork
      tap_expect_idcode("during ring reset");
      ring.idle(30);
    join

    // Release inside a run of words that all look like headers for this node
    ring.drive(1'b1, 16'h9D02);
    ring.drive(1'b1, 16'h9D03);
    fork
      release_ring_reset();
      for (int i = 0; i < 8; i++) begin
        ring.drive(1'b1, i[0] ? 16'h9D03 : 16'h9D02);
      end
    join
    ring.resync();
    expect_registers(CONFIG_DEFAULT, "after ring reset");
    ring_expect(REG_STATUS, 16'h0000, "after ring reset");
    ring_expect(REG_ERRORS, 16'h0000, "after ring reset");
    ring_expect(REG_FRAME_COUNT, 16'h0000, "after ring reset");
    ring.transaction(1'b1, 7'h1C, REG_HEIGHT, 16'h8123, data);
    ring.transaction(1'b0, 7'h1E, REG_WIDTH, 16'h4321, data);
    ring_write(REG_VOTE_MIN, 16'd9);
    ring_expect(REG_VOTE_MIN, 16'd9, "after ring reset");

    // A transaction in the first cycle after the reset is neither decoded nor forwarded
    assert_ring_reset();
    ring.idle(5);
    release_ring_reset();
    ring.write(REG_WIDTH, 16'd256);
    ring.resync();
    ring_expect(REG_WIDTH, 16'd1920, "transaction right after ring reset");

    // Frames went on with the set applied before the resets
    wait_frames_complete();
    expect_snapshot(16'h0000, 16'd6, "after ring resets");

    // The copy asked for by a video reset is served once the ring leaves reset
    assert_ring_reset();
    assert_video_reset(1'b1);
    ring.idle(5);
    release_video_reset();
    #3000;
    release_ring_reset();
    ring.resync();
    wait_status_clear(16'h0001, "copy held through ring reset");
    frame_set = registers;
    wide = news_scene(1920, 4, 13);
    wide.render(0, prev, next, bg);
    out = bg;
    push_frame(prev, next, bg, out, 1920, ++frames_queued, 4 * 960, 2 * 960);
    wait_output(0, 20_000);
    assert_video_reset(1'b1);
    release_video_reset();
    #2000;
    configure(frame_config(128, 32));
    queue_frames(picture, 6, 2);
    wait_frames_complete();
  endtask

  // ==========================================================================
  // Test access port reset
  // ==========================================================================

  task automatic run_reset_tap();
    scene        picture;
    logic [3:0]  captured;
    logic [63:0] data;
    logic [13:0] bist;
    logic        pending;
    int          frame_beats;

    configure(frame_config(128, 32));
    picture     = news_scene(128, 32, 17);
    frame_beats = 128 * 32 / 2;
    queue_frames(picture, 0, 4);
    wait_frame_started(2);

    // In the middle of an instruction scan
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap.step(1'b0, 1'b1, captured[0]);
    assert_tap_reset();
    ring_expect(REG_WIDTH, 16'd128, "during TAP reset");
    repeat (3) @(posedge tck);
    if (tap_bus.tdo_en !== 1'b0) begin
      bench_fail("tdo_en high during TAP reset");
    end
    release_tap_reset();

    // Straight on after the reset, IDCODE is selected
    tap.reset_by_tms();
    tap.shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) begin
      bench_fail($sformatf("IDCODE after TAP reset %h", data[31:0]));
    end

    // BIST started in mid-frame, TAP reset while it runs
    wait_frame_started(4);
    tap_bist_start(pending);
    if (u_out_sink.remaining() < frame_beats / 8) begin
      bench_fail("bench: BIST start came too late in the frame");
    end
    invalidate_state();
    queue_frames(picture, 4, 3);
    wait_output(2 * frame_beats + frame_beats);
    wait_cycles(2000);
    if (u_out_sink.remaining() != 3 * frame_beats) begin
      bench_fail("frames went on while BIST should be running");
    end
    assert_tap_reset();
    repeat (4) @(posedge tck);
    release_tap_reset();
    tap.reset_by_tms();
    tap_bist_status(bist);
    if (bist[0] !== 1'b0) begin
      bench_fail($sformatf("BIST request still pending after TAP reset, status %b", bist));
    end
    tap_bist_wait(bist, "BIST across a TAP reset");
    if (bist[2:1] !== 2'b01 || bist[13:3] !== '0) begin
      bench_fail($sformatf("BIST across a TAP reset: status %b, expected done without failures", bist));
    end
    wait_frames_complete();

    // After a completed run a TAP reset starts nothing
    assert_tap_reset();
    repeat (3) @(posedge tck);
    release_tap_reset();
    tap.reset_by_tms();
    queue_frames(picture, 7, 3);
    wait_frames_complete();
    tap_bist_status(bist);
    if (bist[2:0] !== 3'b010) begin
      bench_fail($sformatf("BIST status after a further TAP reset: %b", bist));
    end
    expect_snapshot(16'h0000, 16'd10, "after TAP resets");
  endtask

  // ==========================================================================
  // Output backpressure
  // ==========================================================================

  function automatic void mark_timed();
    timed_mark = latency_timed;
    first_mark = latency_first;
  endfunction

  // Every beat of count frames timed since the mark, and a first beat in each
  task automatic expect_all_timed(input int count, input int frame_beats, input string what);
    longint timed;
    longint first;
    timed = latency_timed - timed_mark;
    first = latency_first - first_mark;
    if (timed != longint'(count) * frame_beats || first != count) begin
      bench_fail($sformatf("%s: %0d background beats timed, %0d of them first beats, expected %0d and %0d", what, timed,
                           first, count * frame_beats, count));
    end
    mark_timed();
  endtask

  task automatic run_backpressure();
    scene picture;
    configure(frame_config(256, 32));
    picture = news_scene(256, 32, 21);

    queue_frames(picture, 0, 2);
    wait_output(0);
    expect_all_timed(2, 256 * 32 / 2, "two frames without backpressure");

    u_out_sink.set_ready(1, 50);
    queue_frames(picture, 2, 2);
    wait_output(0);

    u_out_sink.set_ready(2);
    queue_frames(picture, 4, 1);
    wait_output(0);

    u_out_sink.set_ready(1, 85);
    u_prev_source.gap_percent = 15;
    u_next_source.gap_percent = 10;
    u_bg_source.gap_percent   = 20;
    queue_frames(picture, 5, 1);
    wait_output(0);

    u_prev_source.gap_percent = 0;
    u_next_source.gap_percent = 0;
    u_bg_source.gap_percent   = 0;
    u_out_sink.set_ready(0);
    mark_timed();
    queue_frames(picture, 6, 1);
    wait_output(0);
    expect_all_timed(1, 256 * 32 / 2, "frame after backpressure");

    // Smallest frames back to back, every input valid in every cycle
    wait_frames_complete();
    configure(frame_config(64, 16));
    picture = news_scene(64, 16, 25);
    mark_timed();
    queue_frames(picture, 0, 6);
    wait_output(0);
    expect_all_timed(6, 512, "small frames back to back");

    // The same with both sources in bursts, the background always valid
    u_prev_source.set_bursts(5, 40, 1, 12);
    u_next_source.set_bursts(5, 40, 1, 12);
    queue_frames(picture, 6, 6);
    wait_output(0);
    expect_all_timed(6, 512, "small frames with source bursts");
    u_prev_source.set_bursts(0, 0, 0, 0);
    u_next_source.set_bursts(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Malformed streams
  // ==========================================================================

  task automatic error_frame(input scene picture, input int n, input logic [15:0] errors);
    queue_frame(picture, n);
    wait_frames_complete();
    expect_snapshot(errors, 16'(n + 1), $sformatf("error frame %0d", n));
  endtask

  task automatic add_fault(input int stream, input fault_kind_t kind, input int position);
    stream_fault_t fault;
    fault.stream   = stream;
    fault.kind     = kind;
    fault.position = position;
    faults.push_back(fault);
  endtask

  task automatic run_stream_errors();
    scene picture;
    int   line;
    configure(frame_config(128, 32));
    picture = news_scene(128, 32, 29);
    line    = 64;

    error_frame(picture, 0, 16'h0000);

    add_fault(0, FAULT_TLAST_EARLY, 3 * line + 10);
    error_frame(picture, 1, 16'h0001);

    add_fault(1, FAULT_TLAST_MISSING, 5 * line + line - 1);
    error_frame(picture, 2, 16'h0008);

    add_fault(2, FAULT_TUSER_MIDDLE, 100);
    error_frame(picture, 3, 16'h0080);

    add_fault(0, FAULT_JUNK_BEFORE, 3);
    add_fault(2, FAULT_JUNK_BEFORE, 2);
    error_frame(picture, 4, 16'h0104);

    add_fault(0, FAULT_TUSER_MIDDLE, 700);
    add_fault(1, FAULT_TLAST_EARLY, 1000);
    add_fault(2, FAULT_TLAST_MISSING, 32 * line - 1);
    error_frame(picture, 5, 16'h004A);

    add_fault(1, FAULT_JUNK_BEFORE, 1);
    add_fault(0, FAULT_TLAST_MISSING, line - 1);
    add_fault(2, FAULT_TLAST_EARLY, 0);
    error_frame(picture, 6, 16'h0061);

    error_frame(picture, 7, 16'h0000);
  endtask

  // ==========================================================================
  // Configuration through the ring
  // ==========================================================================

  task automatic expect_legal(input logic [7:0] address, input logic [15:0] written, input logic [15:0] expected);
    ring_write(address, written);
    ring_expect(address, expected, $sformatf("legalised write of %0d", written));
  endtask

  task automatic run_ring_config();
    scene        picture;
    scene        enlarged;
    config_t     set;
    logic [15:0] data;
    logic [7:0]  refused;
    logic [7:0]  unmapped[6];

    // Reset values and fixed registers
    expect_registers(CONFIG_DEFAULT, "reset value");
    ring_expect(REG_CONTROL, 16'h0000, "reset value");
    ring_expect(REG_STATUS, 16'h0000, "reset value");
    ring_expect(REG_ERRORS, 16'h0000, "reset value");
    ring_expect(REG_FRAME_COUNT, 16'h0000, "reset value");
    unmapped = '{8'h0A, 8'h0F, 8'h13, 8'h20, 8'h7F, 8'hFF};
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 16'h55AA);
      ring_expect(unmapped[i], 16'h0000, "unmapped address");
    end
    ring_write(REG_IDENTITY, 16'h1234);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_ERRORS, 16'hFFFF);
    ring_write(REG_FRAME_COUNT, 16'hFFFF);
    ring_write(REG_CONTROL, 16'hFFFC);
    ring_expect(REG_IDENTITY, {8'(search_shifts), 8'h01}, "read-only write");
    ring_expect(REG_STATUS, 16'h0000, "read-only write");
    ring_expect(REG_ERRORS, 16'h0000, "read-only write");
    ring_expect(REG_FRAME_COUNT, 16'h0000, "read-only write");

    // Field widths
    for (int address = REG_WIDTH; address <= REG_ALPHA_SHIFT; address++) begin
      ring_write(8'(address), 16'hFFFF);
    end
    expect_registers(registers, "all ones written");
    for (int address = REG_WIDTH; address <= REG_ALPHA_SHIFT; address++) begin
      ring_write(8'(address), 16'h0000);
    end
    expect_registers(registers, "zeros written");

    // Legalised sizes
    expect_legal(REG_WIDTH, 16'd31, 16'd64);
    expect_legal(REG_WIDTH, 16'd95, 16'd64);
    expect_legal(REG_WIDTH, 16'd100, 16'd96);
    expect_legal(REG_WIDTH, 16'd1919, 16'd1888);
    expect_legal(REG_WIDTH, 16'd1951, 16'd1920);
    expect_legal(REG_WIDTH, 16'd2047, 16'd1920);
    expect_legal(REG_WIDTH, 16'hF8C8, 16'd192);
    expect_legal(REG_HEIGHT, 16'd7, 16'd16);
    expect_legal(REG_HEIGHT, 16'd23, 16'd16);
    expect_legal(REG_HEIGHT, 16'd100, 16'd96);
    expect_legal(REG_HEIGHT, 16'd1079, 16'd1072);
    expect_legal(REG_HEIGHT, 16'd1087, 16'd1080);
    expect_legal(REG_HEIGHT, 16'd2047, 16'd1080);
    expect_legal(REG_HEIGHT, 16'hFC10, 16'd1040);

    // Other nodes' transactions pass, and a third word in a row is not decoded
    ring.transaction(1'b1, 7'h1C, REG_WIDTH, 16'd256, data);
    ring.transaction(1'b0, 7'h1E, REG_HEIGHT, 16'h4321, data);
    ring.transaction(1'b1, 7'h3D, REG_HEIGHT, 16'd640, data);
    ring_expect(REG_WIDTH, 16'd192, "other node's write");
    ring_expect(REG_HEIGHT, 16'd1040, "other node's write");
    ring.drive(1'b1, {1'b1, RING_NODE, REG_WIDTH});
    ring.drive(1'b1, 16'd128);
    ring.drive(1'b1, {1'b1, RING_NODE, REG_HEIGHT});
    ring.drive(1'b1, 16'd64);
    ring.idle(1);
    registers.width = 11'd128;
    ring_expect(REG_WIDTH, 16'd128, "protocol error");
    ring_expect(REG_HEIGHT, 16'd1040, "protocol error");

    // A header that meets an idle cycle instead of its data word captures
    // nothing, and a read header cut the same way returns no word
    ring.drive(1'b1, {1'b1, RING_NODE, REG_WIDTH});
    ring.idle(1);
    ring.drive(1'b1, {1'b0, RING_NODE, REG_HEIGHT});
    ring.idle(1);
    ring_expect(REG_WIDTH, 16'd128, "header without a data word");
    ring_expect(REG_HEIGHT, 16'd1040, "header without a data word");

    // Frames under set A, then set B applied in mid-frame
    configure(frame_config(128, 32));
    picture = news_scene(128, 32, 31);
    queue_frames(picture, 0, 3);
    wait_frame_started(3);
    set                 = frame_config(128, 32);
    set.match_threshold = 10'd40;
    set.edge_threshold  = 10'd48;
    set.edge_min        = 7'd6;
    set.alpha_shift     = 3'd1;
    configure(set);
    queue_frame(picture, 3);
    wait_frame_started(4);

    // Apply while pending is refused, and a write after it changes nothing applied
    ring_write(REG_ALPHA_SHIFT, 16'd3);
    refused_count(refused);
    ring_write(REG_CONTROL, CONTROL_APPLY);
    ring_write(REG_CONTROL, CONTROL_APPLY);
    ring_write(REG_ALPHA_SHIFT, 16'd5);
    set = registers;
    set.alpha_shift = 3'd3;
    wait_status_clear(16'h0001, "refused apply");
    ring_read_refused(refused + 8'd1, "apply while pending");
    frame_set = set;
    queue_frame(picture, 4);
    wait_frame_started(5);
    apply_registers();
    queue_frame(picture, 5);
    wait_frame_started(6);

    // Size increase invalidates the state
    ring_write(REG_WIDTH, 16'd256);
    ring_write(REG_HEIGHT, 16'd64);
    apply_registers();
    enlarged = news_scene(256, 64, 33);
    queue_frames(enlarged, 0, 3);
    wait_frame_started(9);

    // Size decrease, with a snapshot held off by one pending
    ring_write(REG_WIDTH, 16'd128);
    ring_write(REG_HEIGHT, 16'd32);
    apply_registers();
    queue_frame(picture, 6);
    queue_frame(picture, 7);
    wait_frames_complete();
    ring_write(REG_CONTROL, CONTROL_SNAPSHOT);
    ring_write(REG_CONTROL, CONTROL_SNAPSHOT);
    wait_status_clear(16'h0002, "double snapshot");
    ring_read_refused(refused + 8'd1, "snapshot while pending");
    ring_expect(REG_FRAME_COUNT, 16'd11, "frame count");
    ring_expect(REG_ERRORS, 16'h0000, "errors");
  endtask

  task automatic ring_read_refused(input logic [7:0] expected, input string what);
    logic [7:0] count;
    refused_count(count);
    if (count !== expected) begin
      bench_fail($sformatf("%s: refused counter %0d, expected %0d", what, count, expected));
    end
  endtask

  // ==========================================================================
  // Frame sizes
  // ==========================================================================

  task automatic size_run(input int width, input int height, input int count, input int seed);
    scene picture;
    wait_frames_complete();
    configure(frame_config(width, height));
    picture = news_scene(width, height, seed);
    if (height >= 256) begin
      for (int y = 96; y + 40 < height - 24; y += 160) begin
        picture.add_logo(0, y, width, y + 24);
        picture.add_ticker(0, y + 64, width, y + 88, (y / 160) % 2 == 0 ? -3 : 5);
      end
    end
    queue_frames(picture, 0, count);
  endtask

  task automatic run_frame_sizes();
    size_run(64, 16, 3, 41);
    size_run(1920, 16, 3, 43);
    size_run(64, 1080, 3, 47);
    size_run(96, 24, 2, 53);
    size_run(640, 40, 2, 59);
    size_run(64, 16, 2, 61);
    wait_frames_complete();
  endtask

  // ==========================================================================
  // Memory BIST from the TAP
  // ==========================================================================

  task automatic run_bist();
    scene        picture;
    logic [63:0] data;
    logic [13:0] bist;
    logic        pending;
    int          frame_beats;
    longint      gap;

    // Identification and bypass
    tap.shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) begin
      bench_fail($sformatf("IDCODE after Test-Logic-Reset %h", data[31:0]));
    end
    tap_expect_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS);
    tap.shift_dr(9, 64'h0B5, data);
    if (data[8:0] !== 9'h16A) begin
      bench_fail($sformatf("BYPASS returned %h", data[8:0]));
    end
    tap_instruction(4'b0110);
    tap.shift_dr(9, 64'h14B, data);
    if (data[8:0] !== 9'h096) begin
      bench_fail($sformatf("unused instruction returned %h, expected BYPASS", data[8:0]));
    end

    // Pauses inside a scan keep the shift register and its position
    tap_instruction(IR_IDCODE);
    tap_paused_shift(1'b0, 64, 13, {32'h0, 32'h5A0F_C396}, data);
    if (data[31:0] !== IDCODE || data[63:32] !== 32'h5A0F_C396) begin
      bench_fail($sformatf("IDCODE scan with pauses returned %h, expected %h after %h", data, 32'h5A0F_C396, IDCODE));
    end
    tap_paused_shift(1'b1, 4, 2, {60'd0, IR_BYPASS}, data);
    if (data[3:0] !== IR_CAPTURE) begin
      bench_fail($sformatf("instruction scan with pauses captured %b, expected %b", data[3:0], IR_CAPTURE));
    end
    tap.shift_dr(9, 64'h0B5, data);
    if (data[8:0] !== 9'h16A) begin
      bench_fail($sformatf("BYPASS loaded through Pause-IR returned %h", data[8:0]));
    end

    // An instruction scan without a shift updates to the captured 0101,
    // which selects BYPASS
    tap_instruction(IR_IDCODE);
    tap_capture_update(1'b1);
    tap.shift_dr(9, 64'h14B, data);
    if (data[8:0] !== 9'h096) begin
      bench_fail($sformatf("instruction updated without a shift returned %h, expected BYPASS", data[8:0]));
    end

    // MBIST_CTRL captures busy low, so an update without a shift starts nothing
    tap_instruction(IR_MBIST_CTRL);
    tap_capture_update(1'b0);
    repeat (20) @(posedge tck);
    tap_bist_status(bist);
    if (bist[2:0] !== 3'b000) begin
      bench_fail($sformatf("BIST status before any run %b", bist));
    end

    configure(frame_config(256, 32));
    picture     = news_scene(256, 32, 67);
    frame_beats = 256 * 32 / 2;
    queue_frames(picture, 0, 3);
    wait_frame_started(3);
    wait_output(frame_beats * 3 / 4);

    tap_bist_start(pending);
    if (pending !== 1'b0) begin
      bench_fail("BIST request pending before its start");
    end
    if (u_out_sink.remaining() < frame_beats / 8) begin
      bench_fail("bench: BIST start came too late in the frame");
    end
    invalidate_state();
    queue_frames(picture, 3, 3);
    tap_bist_status(bist);
    if (bist[0] !== 1'b1 || bist[1] !== 1'b0) begin
      bench_fail($sformatf("BIST status while running %b, expected busy", bist));
    end

    // Streams held off while the engine owns the memories
    wait_output(3 * frame_beats);
    wait_cycles(100);
    u_prev_source.window_count = 0;
    u_next_source.window_count = 0;
    u_bg_source.window_count   = 0;
    bist_window                = 1'b1;

    // March C- over four groups lasts at least MARCH_CYCLES, and the status is read
    // over the slow TAP, so streams are judged over the run's known minimum length
    wait_cycles(MARCH_CYCLES - 1000);
    bist_window = 1'b0;
    if (bist_window_out != 0 || u_prev_source.window_count > 2 || u_next_source.window_count > 2 ||
        u_bg_source.window_count > 2) begin
      bench_fail($sformatf("streams moved during BIST: %0d output cycles, %0d %0d %0d input beats", bist_window_out,
                           u_prev_source.window_count, u_next_source.window_count, u_bg_source.window_count));
    end
    tap_bist_wait(bist, "BIST in mid-stream");
    if (bist[2:1] !== 2'b01 || bist[13:3] !== '0) begin
      bench_fail($sformatf("BIST status %b, expected done without failures", bist));
    end

    wait_frames_complete();
    gap = u_out_sink.frame_start_cycle[3] - u_out_sink.frame_start_cycle[2] - frame_beats;
    $display("bist: %0d cycles between frames around the run", gap);
    if (gap < MARCH_CYCLES) begin
      bench_fail($sformatf("only %0d cycles between frames, March C- over four groups needs %0d", gap, MARCH_CYCLES));
    end
    tap_expect_idcode("after BIST");

    // A capture that meets a video reset reads the result before it or the
    // cleared one, and the cleared one afterwards
    for (int i = 0; i < 24; i++) begin
      bist_start_in_reset($sformatf("capture %0d", i));
      bist_capture_across_reset(3.0 + 8.3 * i, 1 + i % 4, bist);
      if (bist !== 14'h0006 && bist !== 14'h0000) begin
        bench_fail($sformatf("MBIST_STATUS captured %h with a reset pulse of %0d cycles %.1f ns before the edge",
                             bist, 1 + i % 4, 3.0 + 8.3 * i));
      end
      tap.shift_dr(14, 64'h0, data);
      if (data[13:0] !== 14'h0000) begin
        bench_fail($sformatf("MBIST_STATUS %h after a video reset, expected 0000", data[13:0]));
      end
    end
    tap_expect_idcode("after captures across video resets");
  endtask

  // ==========================================================================
  // Review cases
  // ==========================================================================

  function automatic int signed_vector(logic [11:0] entry);
    return int'($signed(entry[5:0]));
  endfunction

  task automatic expect_tile(input int row, input int column, input int vector, input logic [1:0] layer,
                             input string what);
    logic [11:0] entry;
    entry = model.tile_entry(row, column);
    if (signed_vector(entry) != vector || entry[11:10] !== layer) begin
      bench_fail($sformatf("%s: model tile (%0d, %0d) holds vector %0d layer %0d, expected %0d and %0d", what, row, column,
                           signed_vector(entry), entry[11:10], vector, layer));
    end
  endtask

  task automatic expect_votes(input int first_line, input int last_line, input int segment, input int vector,
                              input string what);
    int votes;
    int got;
    votes = 0;
    for (int line = first_line; line <= last_line; line++) begin
      got = model.segment_vote(line, segment);
      if (got >= 0 && got != vector + search_range) begin
        bench_fail($sformatf("%s: model segment %0d of line %0d voted %0d, expected %0d", what, segment, line,
                             got - search_range, vector));
      end
      votes += (got >= 0) ? 1 : 0;
    end
    if (votes < (last_line - first_line + 1) / 3) begin
      bench_fail($sformatf("%s: only %0d votes from segment %0d", what, votes, segment));
    end
  endtask

  // Widths alternate, so that each ticker starts from invalid state
  task automatic review_ticker(input int width, input int vector, input int seed, input string what);
    scene picture;
    int   last;
    wait_frames_complete();
    configure(frame_config(width, 32));
    picture = new(width, 32, seed, 1);
    picture.add_ticker(0, 0, width, 32, vector);
    last = width / 32 - 1;
    queue_frames(picture, 0, 4);
    expect_votes(0, 31, 0, vector, what);
    expect_votes(0, 31, 3, vector, what);
    expect_votes(0, 31, last, vector, what);
    expect_tile(0, 0, vector, LAYER_SCROLL, what);
    expect_tile(0, last, vector, LAYER_SCROLL, what);
  endtask

  task automatic run_review_cases();
    scene        picture;
    config_t     set;
    int          opaque;
    logic [5:0]  block;
    logic [11:0] tile;

    // Static label ending inside a ticker tile. Both fill the tile row and
    // carry fine single-pixel text, so every text line of tile 6 is
    // distinctive enough to vote for the ticker.
    configure(frame_config(320, 16));
    picture = new(320, 16, 75, 0);
    picture.add_label(0, 0, 200, 16, 1);
    picture.add_ticker(200, 0, 320, 16, -6, 1);
    queue_frames(picture, 0, 4);
    expect_tile(0, 6, -6, LAYER_SCROLL, "static label beside a ticker");
    for (int row = 0; row < 2; row++) begin
      block = model.block_entry(row, 24);
      if (block[5:4] !== LAYER_STATIC) begin
        bench_fail($sformatf("static label beside a ticker: model block (%0d, 24) has layer %0d", row, block[5:4]));
      end
    end

    // Odd vectors, then the full range both ways
    review_ticker(256, -5, 73, "odd vector ticker");
    review_ticker(288, 7, 79, "odd vector ticker");
    review_ticker(256, search_range, 83, "ticker at the search range");
    review_ticker(288, -search_range, 89, "ticker at the search range");

    // Static logo over a pan votes 0 and reaches full scale
    wait_frames_complete();
    configure(frame_config(256, 32));
    picture = new(256, 32, 97, 3);
    picture.add_logo(128, 0, 224, 32);
    queue_frames(picture, 0, 4);
    expect_votes(0, 31, 5, 0, "static logo");
    expect_tile(0, 5, 0, LAYER_STATIC, "static logo");
    opaque = 0;
    foreach (last_out[i]) begin
      for (int p = 0; p < 2; p++) begin
        if (last_out[i][30*p +: 30] === last_prev[i][30*p +: 30] && last_out[i][30*p +: 30] !== last_bg[i][30*p +: 30]) begin
          opaque++;
        end
      end
    end
    if (opaque < 100) begin
      bench_fail($sformatf("static logo: only %0d pixels reached full scale in the model", opaque));
    end

    // Every vote of a nearly flat area is needed to reach VOTE_MIN, so a
    // score that is off by a little for one shift leaves the ticker above it
    // without compositing
    wait_frames_complete();
    set          = frame_config(288, 32);
    set.vote_min = 6'd20;
    configure(set);
    picture = new(288, 32, 103, 0);
    picture.add_ticker(0, 0, 128, 16, 6, 1);
    picture.add_dots(0, 16, 128, 32, 6);
    picture.add_ticker(128, 0, 288, 16, 12, 1);
    picture.add_dots(128, 16, 288, 32, 12);
    queue_frames(picture, 0, 4);
    for (int column = 0; column < 9; column++) begin
      if (column != 4) begin
        expect_tile(0, column, (column < 4) ? 6 : 12, LAYER_SCROLL, "faint detail");
      end
    end

    // Frames of one tile row back to back, until the logo's blocks and
    // tiles stay at full confidence. The ticker's tile saturates too, so a
    // ticker that then reverses must not move it off its vector.
    wait_frames_complete();
    configure(frame_config(128, 16));
    picture = news_scene(128, 16, 101);
    queue_frames(picture, 0, 18);
    block = model.block_entry(0, 12);
    tile  = model.tile_entry(0, 2);
    if (block !== {LAYER_STATIC, 4'd15} || tile !== {LAYER_STATIC, 4'd15, 6'd0}) begin
      bench_fail($sformatf("saturation: model block (0, 12) holds %h and tile (0, 2) %h, expected %h and %h", block, tile,
                           {LAYER_STATIC, 4'd15}, {LAYER_STATIC, 4'd15, 6'd0}));
    end
    tile = model.tile_entry(0, 0);
    if (tile[9:6] < 4'd8) begin
      bench_fail($sformatf("saturation: model tile (0, 0) confidence %0d, expected at least 8", tile[9:6]));
    end
    expect_tile(0, 0, -4, LAYER_SCROLL, "saturation");
    picture = news_scene(128, 16, 101, 4);
    queue_frames(picture, 18, 6);
    expect_tile(0, 0, -4, LAYER_SCROLL, "reversed ticker");
    wait_frames_complete();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each test runs in a process of its own, which keeps every generated
  // function small enough for the C++ compiler
  bit powered = 1'b0;

  task automatic finish_test();
    wait_output(0);
    if (u_out_sink.mismatches != 0) begin
      bench_fail($sformatf("%0d output beats wrong", u_out_sink.mismatches));
    end
    if (latency_timed == 0) begin
      bench_fail("no background beat was timed");
    end
    $display("%s: %0d background beats timed, %0d of them first beats", test_name, latency_timed, latency_first);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("%s: %0d clk_video cycles, %0d output beats, %0d of them composited", test_name, cycle, u_out_sink.received,
             u_out_sink.composited);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":      watchdog_cycles = 400_000;
      "virus":         watchdog_cycles = 60_000;
      "frame_sizes":   watchdog_cycles = 260_000;
      "review_cases":  watchdog_cycles = 170_000;
      "backpressure":  watchdog_cycles = 150_000;
      "reset_video":   watchdog_cycles = 200_000;
      "bist":          watchdog_cycles = 170_000;
      "reset_ring", "reset_tap", "stream_errors", "ring_config": watchdog_cycles = 120_000;
      default:         bench_fail($sformatf("unknown test %s", test_name));
    endcase
    u_prev_source.lead_beats = SOURCE_LEAD;
    u_next_source.lead_beats = SOURCE_LEAD;
    power_up();
    powered = 1'b1;
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      run_workload();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "virus") begin
      run_virus();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_video") begin
      run_reset_video();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "reset_tap") begin
      run_reset_tap();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "stream_errors") begin
      run_stream_errors();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "ring_config") begin
      run_ring_config();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "frame_sizes") begin
      run_frame_sizes();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "bist") begin
      run_bist();
      finish_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "review_cases") begin
      run_review_cases();
      finish_test();
    end
  end

endmodule
