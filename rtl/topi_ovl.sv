// ----------------------------------------------------------------------------
// topi_ovl.sv
// Overlay-aware interpolator top level
// ----------------------------------------------------------------------------

module topi_ovl
  import topi_pkg::*;
#(
  parameter int         SEARCH_SHIFTS = 27,
  parameter logic [6:0] RING_NODE_ID  = 7'h1D
) (
  // Video clock and reset
  input  logic        clk_video,
  input  logic        rst_video_n,

  // Previous source frame
  input  logic [59:0] s_prev_tdata,
  input  logic        s_prev_tvalid,
  input  logic        s_prev_tlast,
  input  logic        s_prev_tuser,
  output logic        s_prev_tready,

  // Next source frame
  input  logic [59:0] s_next_tdata,
  input  logic        s_next_tvalid,
  input  logic        s_next_tlast,
  input  logic        s_next_tuser,
  output logic        s_next_tready,

  // Compensated background
  input  logic [59:0] s_bg_tdata,
  input  logic        s_bg_tvalid,
  input  logic        s_bg_tlast,
  input  logic        s_bg_tuser,
  output logic        s_bg_tready,

  // Composited output
  output logic [59:0] m_out_tdata,
  output logic        m_out_tvalid,
  output logic        m_out_tlast,
  output logic        m_out_tuser,
  input  logic        m_out_tready,

  // Register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_pipe;
  logic clk_ring_muxed;
  logic video_rst_n;
  logic ring_rst_n;
  logic tap_rst_n;
  logic pipe_en;

  topi_reset_sync u_reset_sync_video (
    .clk       (clk_video),
    .rst_in_n  (rst_video_n),
    .test_mode (test_mode),
    .rst_out_n (video_rst_n)
  );

  // Ring registers shift on clk_video in test mode, so scan needs no lockup latch
  topi_clock_mux u_clock_mux_ring (
    .clk_functional (clk_ring),
    .clk_test       (clk_video),
    .select_test    (test_mode),
    .clk_out        (clk_ring_muxed)
  );

  topi_reset_sync u_reset_sync_ring (
    .clk       (clk_ring_muxed),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  topi_reset_sync u_reset_sync_tap (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // The whole datapath stops on one gate while the output buffer is full
  topi_clock_gate u_clock_gate_pipe (
    .clk         (clk_video),
    .enable      (pipe_en),
    .scan_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Input streams and frame control
  // --------------------------------------------------------------------------

  logic        prev_head_valid;
  logic [59:0] prev_head_data;
  logic        prev_head_last;
  logic        prev_head_user;
  logic        prev_pop;
  logic        next_head_valid;
  logic [59:0] next_head_data;
  logic        next_head_last;
  logic        next_head_user;
  logic        next_pop;
  logic        bg_head_valid;
  logic [59:0] bg_head_data;
  logic        bg_head_last;
  logic        bg_head_user;
  logic        bg_pop;

  logic        pipe_en_next;
  logic [9:0]  beats_last;
  logic [10:0] lines_last;
  logic        take_first;
  logic        prev_take_discard;
  logic        prev_take_more;
  logic        prev_offer_first;
  logic        prev_offer_other;
  logic [1:0]  prev_fill_next;
  logic        prev_frame_open_next;
  logic        next_take_discard;
  logic        next_take_more;
  logic        next_offer_first;
  logic        next_offer_other;
  logic [1:0]  next_fill_next;
  logic        next_frame_open_next;
  logic        bg_take_discard;
  logic        bg_take_more;
  logic        bg_offer_first;
  logic        bg_offer_other;
  logic [1:0]  bg_fill_next;
  logic        bg_frame_open_next;

  topi_stream_in u_stream_in_prev (
    .clk             (clk_video),
    .rst_n           (video_rst_n),
    .s_tdata         (s_prev_tdata),
    .s_tvalid        (s_prev_tvalid),
    .s_tlast         (s_prev_tlast),
    .s_tuser         (s_prev_tuser),
    .s_tready        (s_prev_tready),
    .head_valid      (prev_head_valid),
    .head_data       (prev_head_data),
    .head_last       (prev_head_last),
    .head_user       (prev_head_user),
    .pop             (prev_pop),
    .beats_last      (beats_last),
    .lines_last      (lines_last),
    .take_first      (take_first),
    .take_discard    (prev_take_discard),
    .take_more       (prev_take_more),
    .offer_first     (prev_offer_first),
    .offer_other     (prev_offer_other),
    .fill_next       (prev_fill_next),
    .frame_open_next (prev_frame_open_next)
  );

  topi_stream_in u_stream_in_next (
    .clk             (clk_video),
    .rst_n           (video_rst_n),
    .s_tdata         (s_next_tdata),
    .s_tvalid        (s_next_tvalid),
    .s_tlast         (s_next_tlast),
    .s_tuser         (s_next_tuser),
    .s_tready        (s_next_tready),
    .head_valid      (next_head_valid),
    .head_data       (next_head_data),
    .head_last       (next_head_last),
    .head_user       (next_head_user),
    .pop             (next_pop),
    .beats_last      (beats_last),
    .lines_last      (lines_last),
    .take_first      (take_first),
    .take_discard    (next_take_discard),
    .take_more       (next_take_more),
    .offer_first     (next_offer_first),
    .offer_other     (next_offer_other),
    .fill_next       (next_fill_next),
    .frame_open_next (next_frame_open_next)
  );

  // The background head is consumed in the cycle after each beat arrives, so
  // it needs no second entry
  topi_stream_in #(
    .DEPTH (1)
  ) u_stream_in_bg (
    .clk             (clk_video),
    .rst_n           (video_rst_n),
    .s_tdata         (s_bg_tdata),
    .s_tvalid        (s_bg_tvalid),
    .s_tlast         (s_bg_tlast),
    .s_tuser         (s_bg_tuser),
    .s_tready        (s_bg_tready),
    .head_valid      (bg_head_valid),
    .head_data       (bg_head_data),
    .head_last       (bg_head_last),
    .head_user       (bg_head_user),
    .pop             (bg_pop),
    .beats_last      (beats_last),
    .lines_last      (lines_last),
    .take_first      (take_first),
    .take_discard    (bg_take_discard),
    .take_more       (bg_take_more),
    .offer_first     (bg_offer_first),
    .offer_other     (bg_offer_other),
    .fill_next       (bg_fill_next),
    .frame_open_next (bg_frame_open_next)
  );

  logic                  config_ready;
  config_t               active_config;
  logic [ERROR_BITS-1:0] error_events;
  logic                  frame_done;
  logic                  bist_request;
  logic                  bist_done;
  logic                  video_idle;
  logic                  state_busy;
  logic                  out_frame_end;
  logic                  out_empty;

  logic                  step;
  logic                  frame_start;
  config_t               frame_config;
  logic                  frame_state_valid;
  logic                  src_valid;
  logic [59:0]           src_prev;
  logic [59:0]           src_next;
  logic [9:0]            src_x_beat;
  logic [10:0]           src_line;
  logic                  src_line_last;
  logic                  src_frame_last;
  logic                  bg_valid;
  logic [59:0]           bg_data;
  logic [9:0]            bg_x_beat;
  logic [10:0]           bg_line;
  logic                  bg_line_last;
  logic                  bg_frame_first;
  logic                  bg_frame_last;

  topi_frame_control u_frame_control (
    .clk                  (clk_video),
    .clk_pipe             (clk_pipe),
    .rst_n                (video_rst_n),
    .pipe_en              (pipe_en),
    .prev_head_valid      (prev_head_valid),
    .prev_head_data       (prev_head_data),
    .prev_head_last       (prev_head_last),
    .prev_head_user       (prev_head_user),
    .prev_pop             (prev_pop),
    .next_head_valid      (next_head_valid),
    .next_head_data       (next_head_data),
    .next_head_last       (next_head_last),
    .next_head_user       (next_head_user),
    .next_pop             (next_pop),
    .bg_head_valid        (bg_head_valid),
    .bg_head_data         (bg_head_data),
    .bg_head_last         (bg_head_last),
    .bg_head_user         (bg_head_user),
    .bg_pop               (bg_pop),
    .prev_offer_first     (prev_offer_first),
    .prev_offer_other     (prev_offer_other),
    .prev_fill_next       (prev_fill_next),
    .prev_frame_open_next (prev_frame_open_next),
    .next_offer_first     (next_offer_first),
    .next_offer_other     (next_offer_other),
    .next_fill_next       (next_fill_next),
    .next_frame_open_next (next_frame_open_next),
    .bg_offer_first       (bg_offer_first),
    .bg_offer_other       (bg_offer_other),
    .bg_fill_next         (bg_fill_next[0]),
    .bg_frame_open_next   (bg_frame_open_next),
    .pipe_en_next         (pipe_en_next),
    .take_first           (take_first),
    .prev_take_discard    (prev_take_discard),
    .next_take_discard    (next_take_discard),
    .bg_take_discard      (bg_take_discard),
    .prev_take_more       (prev_take_more),
    .next_take_more       (next_take_more),
    .bg_take_more         (bg_take_more),
    .beats_last           (beats_last),
    .lines_last           (lines_last),
    .config_ready         (config_ready),
    .active_config        (active_config),
    .config_taken         (),
    .error_events         (error_events),
    .frame_done           (frame_done),
    .bist_request         (bist_request),
    .bist_done            (bist_done),
    .video_idle           (video_idle),
    .state_busy           (state_busy),
    .out_frame_end        (out_frame_end),
    .out_empty            (out_empty),
    .step                 (step),
    .frame_start          (frame_start),
    .frame_config         (frame_config),
    .frame_state_valid    (frame_state_valid),
    .src_valid            (src_valid),
    .src_prev             (src_prev),
    .src_next             (src_next),
    .src_x_beat           (src_x_beat),
    .src_line             (src_line),
    .src_line_last        (src_line_last),
    .src_frame_last       (src_frame_last),
    .bg_valid             (bg_valid),
    .bg_data              (bg_data),
    .bg_x_beat            (bg_x_beat),
    .bg_line              (bg_line),
    .bg_line_last         (bg_line_last),
    .bg_frame_first       (bg_frame_first),
    .bg_frame_last        (bg_frame_last)
  );

  // --------------------------------------------------------------------------
  // Source windows and per-pixel path
  // --------------------------------------------------------------------------

  logic [2:0][4:0]  prev_tap_index;
  logic [2:0][4:0]  next_tap_index;
  logic             window_moved;
  logic [2:0][29:0] prev_tap;
  logic [2:0][29:0] next_tap;
  logic [2:0][9:0]  prev_tap_luma;
  logic [2:0][9:0]  next_tap_luma;
  logic [59:0]      prev_centre;
  logic [59:0]      next_centre;
  logic [1:0][9:0]  prev_centre_luma;
  logic [1:0][9:0]  next_centre_luma;
  logic [9:0]       next_left_luma;

  topi_window #(
    .SEARCH_SHIFTS (SEARCH_SHIFTS)
  ) u_window_prev (
    .clk         (clk_pipe),
    .step        (step),
    .src_beat    (src_prev),
    .tap_index   (prev_tap_index),
    .moved       (window_moved),
    .tap_pixel   (prev_tap),
    .tap_luma    (prev_tap_luma),
    .centre_beat (prev_centre),
    .centre_luma (prev_centre_luma),
    .left_luma   ()
  );

  topi_window #(
    .SEARCH_SHIFTS (SEARCH_SHIFTS)
  ) u_window_next (
    .clk         (clk_pipe),
    .step        (step),
    .src_beat    (src_next),
    .tap_index   (next_tap_index),
    .moved       (window_moved),
    .tap_pixel   (next_tap),
    .tap_luma    (next_tap_luma),
    .centre_beat (next_centre),
    .centre_luma (next_centre_luma),
    .left_luma   (next_left_luma)
  );

  logic [1:0]  state_block_layer;
  logic [3:0]  state_block_confidence;
  logic [5:0]  state_tile_vector;
  logic [1:0]  state_tile_layer;
  logic        beat_valid;
  logic        beat_line_first;
  logic [9:0]  beat_x_beat;
  logic [10:0] beat_line;
  logic        vector_odd;
  logic        layer_static;
  logic        layer_trusted;
  logic [59:0] overlay;

  topi_vector_select #(
    .SEARCH_SHIFTS (SEARCH_SHIFTS)
  ) u_vector_select (
    .clk                    (clk_pipe),
    .rst_n                  (video_rst_n),
    .step                   (step),
    .bg_valid               (bg_valid),
    .bg_x_beat              (bg_x_beat),
    .bg_line                (bg_line),
    .line_beats             (frame_config.width[10:1]),
    .confidence_on          (frame_config.confidence_on),
    .state_block_layer      (state_block_layer),
    .state_block_confidence (state_block_confidence),
    .state_tile_vector      (state_tile_vector),
    .prev_tap_index         (prev_tap_index),
    .next_tap_index         (next_tap_index),
    .window_moved           (window_moved),
    .prev_tap               (prev_tap),
    .next_tap               (next_tap),
    .prev_centre            (prev_centre),
    .next_centre            (next_centre),
    .beat_valid             (beat_valid),
    .beat_line_first        (beat_line_first),
    .beat_x_beat            (beat_x_beat),
    .beat_line              (beat_line),
    .vector_odd             (vector_odd),
    .layer_static           (layer_static),
    .layer_trusted          (layer_trusted),
    .overlay                (overlay)
  );

  logic        test_valid;
  logic [9:0]  test_x_beat;
  logic [10:0] test_line;
  logic [1:0]  test_edge;
  logic [1:0]  test_static;
  logic [1:0]  test_scroll;
  logic [1:0]  target;
  logic        target_line_first;

  topi_pixel_test u_pixel_test (
    .clk               (clk_pipe),
    .rst_n             (video_rst_n),
    .beat_valid        (beat_valid),
    .beat_line_first   (beat_line_first),
    .beat_x_beat       (beat_x_beat),
    .beat_line         (beat_line),
    .vector_odd        (vector_odd),
    .layer_static      (layer_static),
    .layer_trusted     (layer_trusted),
    .prev_tap_luma     (prev_tap_luma),
    .next_tap_luma     (next_tap_luma),
    .prev_centre_luma  (prev_centre_luma),
    .next_centre_luma  (next_centre_luma),
    .next_left_luma    (next_left_luma),
    .match_threshold   (frame_config.match_threshold),
    .edge_threshold    (frame_config.edge_threshold),
    .test_valid        (test_valid),
    .test_x_beat       (test_x_beat),
    .test_line         (test_line),
    .test_edge         (test_edge),
    .test_static       (test_static),
    .test_scroll       (test_scroll),
    .target            (target),
    .target_line_first (target_line_first)
  );

  logic [7:0] alpha0;
  logic [7:0] alpha1;

  topi_alpha u_alpha (
    .clk         (clk_pipe),
    .rst_n       (video_rst_n),
    .frame_start (frame_start),
    .beat_valid  (test_valid),
    .line_first  (target_line_first),
    .target      (target),
    .alpha_shift (frame_config.alpha_shift),
    .alpha0      (alpha0),
    .alpha1      (alpha1)
  );

  logic        pixel_valid;
  logic [59:0] pixel_data;
  logic        pixel_user;
  logic        pixel_last;
  logic        pixel_frame_last;

  topi_blend u_blend (
    .clk              (clk_pipe),
    .rst_n            (video_rst_n),
    .bg_valid         (bg_valid),
    .bg_data          (bg_data),
    .bg_line_last     (bg_line_last),
    .bg_frame_first   (bg_frame_first),
    .bg_frame_last    (bg_frame_last),
    .overlay          (overlay),
    .alpha0           (alpha0),
    .alpha1           (alpha1),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_user       (pixel_user),
    .pixel_last       (pixel_last),
    .pixel_frame_last (pixel_frame_last)
  );

  topi_stream_out u_stream_out (
    .clk              (clk_video),
    .rst_n            (video_rst_n),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_user       (pixel_user),
    .pixel_last       (pixel_last),
    .pixel_frame_last (pixel_frame_last),
    .m_out_tdata      (m_out_tdata),
    .m_out_tvalid     (m_out_tvalid),
    .m_out_tlast      (m_out_tlast),
    .m_out_tuser      (m_out_tuser),
    .m_out_tready     (m_out_tready),
    .pipe_en          (pipe_en),
    .pipe_en_next     (pipe_en_next),
    .frame_end        (out_frame_end),
    .empty            (out_empty)
  );

  // --------------------------------------------------------------------------
  // Scroll search and stored state
  // --------------------------------------------------------------------------

  logic        vote_valid;
  logic        vote_voted;
  logic [5:0]  vote_shift;
  logic [5:0]  vote_segment;
  logic [10:0] vote_line;

  topi_search #(
    .SEARCH_SHIFTS (SEARCH_SHIFTS)
  ) u_search (
    .clk            (clk_pipe),
    .rst_n          (video_rst_n),
    .step           (step),
    .frame_start    (frame_start),
    .frame_segments (frame_config.width[10:5]),
    .src_valid      (src_valid),
    .src_prev_luma  ({src_prev[39:30], src_prev[9:0]}),
    .src_next_luma  ({src_next[39:30], src_next[9:0]}),
    .vote_valid     (vote_valid),
    .vote_voted     (vote_voted),
    .vote_shift     (vote_shift),
    .vote_segment   (vote_segment),
    .vote_line      (vote_line)
  );

  logic                   tile_accum_read;
  logic                   tile_accum_write;
  logic [5:0]             tile_accum_tile;
  logic [17:0]            tile_accum_write_data;
  logic                   tile_accum_read_grant;
  logic                   tile_accum_write_grant;
  logic [17:0]            tile_accum_read_data;
  logic                   tile_busy;

  logic [MEMORIES-1:0]    bist_enable;
  logic [MEMORIES-1:0]    bist_mem_enable;
  logic                   bist_write;
  logic [8:0]             bist_address;
  logic [63:0]            bist_write_data;
  logic                   bist_expected;
  logic [MEMORIES-1:0]    bist_mismatch;

  topi_tile_state u_tile_state (
    .clk                 (clk_pipe),
    .rst_n               (video_rst_n),
    .step                (step),
    .frame_start         (frame_start),
    .frame_state_valid   (frame_state_valid),
    .frame_segments      (frame_config.width[10:5]),
    .frame_height        (frame_config.height),
    .frame_vote_min      (frame_config.vote_min),
    .frame_confidence_on (frame_config.confidence_on),
    .bg_valid            (bg_valid),
    .bg_x_beat           (bg_x_beat[4:0]),
    .bg_line_last        (bg_line_last),
    .bg_frame_last       (bg_frame_last),
    .vote_valid          (vote_valid),
    .vote_voted          (vote_voted),
    .vote_shift          (vote_shift),
    .vote_segment        (vote_segment),
    .vote_line           (vote_line),
    .accum_read          (tile_accum_read),
    .accum_write         (tile_accum_write),
    .accum_tile          (tile_accum_tile),
    .accum_write_data    (tile_accum_write_data),
    .accum_read_grant    (tile_accum_read_grant),
    .accum_write_grant   (tile_accum_write_grant),
    .accum_read_data     (tile_accum_read_data),
    .state_tile_vector   (state_tile_vector),
    .state_tile_layer    (state_tile_layer),
    .tile_busy           (tile_busy),
    .bist_enable         (bist_enable[9:8]),
    .bist_mem_enable     (bist_mem_enable[9:8]),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .bist_expected       (bist_expected),
    .bist_mismatch_tile  (bist_mismatch[9:8])
  );

  topi_block_state u_block_state (
    .clk                    (clk_pipe),
    .rst_n                  (video_rst_n),
    .step                   (step),
    .frame_start            (frame_start),
    .frame_state_valid      (frame_state_valid),
    .frame_segments         (frame_config.width[10:5]),
    .frame_height           (frame_config.height),
    .frame_edge_min         (frame_config.edge_min),
    .bg_valid               (bg_valid),
    .bg_x_beat              (bg_x_beat[4:0]),
    .bg_line_last           (bg_line_last),
    .bg_frame_last          (bg_frame_last),
    .tile_layer             (state_tile_layer),
    .test_valid             (test_valid),
    .test_x_beat            (test_x_beat),
    .test_line              (test_line),
    .test_edge              (test_edge),
    .test_static            (test_static),
    .test_scroll            (test_scroll),
    .tile_accum_read        (tile_accum_read),
    .tile_accum_write       (tile_accum_write),
    .tile_accum_tile        (tile_accum_tile),
    .tile_accum_write_data  (tile_accum_write_data),
    .tile_accum_read_grant  (tile_accum_read_grant),
    .tile_accum_write_grant (tile_accum_write_grant),
    .tile_accum_read_data   (tile_accum_read_data),
    .tile_busy              (tile_busy),
    .state_block_layer      (state_block_layer),
    .state_block_confidence (state_block_confidence),
    .state_busy             (state_busy),
    .bist_enable            (bist_enable[7:0]),
    .bist_mem_enable        (bist_mem_enable[7:0]),
    .bist_accum_enable      (bist_enable[10]),
    .bist_accum_mem_enable  (bist_mem_enable[10]),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_write_data        (bist_write_data),
    .bist_expected          (bist_expected),
    .bist_mismatch_block    (bist_mismatch[7:0]),
    .bist_mismatch_accum    (bist_mismatch[10])
  );

  // --------------------------------------------------------------------------
  // Register ring and configuration transfer
  // --------------------------------------------------------------------------

  logic [7:0]  reg_address;
  logic        reg_write;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  config_t     staging_config;
  logic        apply_request;
  logic        apply_acknowledge;
  logic        copy_request;
  logic        copy_acknowledge;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [8:0]  snapshot_errors;
  logic [15:0] snapshot_frame_count;

  topi_ring_node #(
    .NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .clk            (clk_ring_muxed),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  topi_registers #(
    .SEARCH_SHIFTS (SEARCH_SHIFTS)
  ) u_registers (
    .clk                  (clk_ring_muxed),
    .rst_n                (ring_rst_n),
    .reg_address          (reg_address),
    .reg_write            (reg_write),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .staging_config       (staging_config),
    .apply_request        (apply_request),
    .apply_acknowledge    (apply_acknowledge),
    .copy_request         (copy_request),
    .copy_acknowledge     (copy_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_errors      (snapshot_errors),
    .snapshot_frame_count (snapshot_frame_count)
  );

  topi_config_sync u_config_sync (
    .clk                  (clk_video),
    .rst_n                (video_rst_n),
    .apply_request        (apply_request),
    .staging_config       (staging_config),
    .apply_acknowledge    (apply_acknowledge),
    .copy_request         (copy_request),
    .copy_acknowledge     (copy_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_errors      (snapshot_errors),
    .snapshot_frame_count (snapshot_frame_count),
    .config_ready         (config_ready),
    .active_config        (active_config),
    .error_events         (error_events),
    .frame_done           (frame_done)
  );

  // --------------------------------------------------------------------------
  // Test access port and memory BIST
  // --------------------------------------------------------------------------

  logic                bist_start_request;
  logic                bist_start_acknowledge;
  logic                bist_result_done;
  logic                bist_result_aborted;
  logic [MEMORIES-1:0] bist_result_fail;

  topi_tap u_tap (
    .clk                    (tck),
    .rst_n                  (tap_rst_n),
    .tms                    (tms),
    .tdi                    (tdi),
    .tdo                    (tdo),
    .tdo_en                 (tdo_en),
    .bist_start_request     (bist_start_request),
    .bist_start_acknowledge (bist_start_acknowledge),
    .bist_done              (bist_result_done),
    .bist_aborted           (bist_result_aborted),
    .bist_fail              (bist_result_fail)
  );

  topi_mbist u_mbist (
    .clk                  (clk_video),
    .rst_n                (video_rst_n),
    .scan_en              (scan_en),
    .start_request        (bist_start_request),
    .start_acknowledge    (bist_start_acknowledge),
    .result_done          (bist_result_done),
    .result_aborted       (bist_result_aborted),
    .result_fail          (bist_result_fail),
    .video_idle           (video_idle),
    .bist_request         (bist_request),
    .bist_done            (bist_done),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .bist_expected        (bist_expected),
    .bist_mismatch        (bist_mismatch)
  );

endmodule
