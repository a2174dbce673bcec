// ----------------------------------------------------------------------------
// topi_window.sv
// Source pixel window and its tap multiplexers
// ----------------------------------------------------------------------------

module topi_window #(
  parameter int SEARCH_SHIFTS = 33,
  parameter int SOURCE_LEAD   = 6
) (
  input  logic                     clk,

  // Source beats, one per step
  input  logic                     step,
  input  logic [59:0]              src_beat,

  // Tap choice, already clamped to the line
  input  logic [2:0][4:0]          tap_index,
  input  logic                     moved,

  // Taps
  output logic [2:0][29:0]         tap_pixel,
  output logic [2:0][9:0]          tap_luma,
  output logic [59:0]              centre_beat,
  output logic [1:0][9:0]          centre_luma,
  output logic [9:0]               left_luma
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int RANGE       = (SEARCH_SHIFTS - 1) / 2;
  localparam int REACH       = (RANGE + 1) / 2;
  localparam int REACH_BEATS = (REACH + 1) / 2;
  localparam int TAP_PIXELS  = 4 * REACH_BEATS + 2;
  localparam int SLOTS       = SOURCE_LEAD + REACH_BEATS + 1;
  localparam int CENTRE_SLOT = SOURCE_LEAD;

  if (SOURCE_LEAD < REACH_BEATS || REACH_BEATS < 2 || TAP_PIXELS > 32) begin : g_size_check
    $error("topi_window: SOURCE_LEAD or SEARCH_SHIFTS out of range");
  end

  logic [SLOTS-1:0][59:0]      slot;
  logic [TAP_PIXELS-1:0][29:0] region;

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------

  // Slot 0 holds the newest beat. One cycle after the step that takes
  // background beat j, slot CENTRE_SLOT holds source beat j.
  always_ff @(posedge clk) begin
    if (step) begin
      slot <= {slot[SLOTS-2:0], src_beat};
    end
  end

  // Pixels 2j - 2*REACH_BEATS to 2j + 2*REACH_BEATS + 1, left to right
  for (genvar q = 0; q < TAP_PIXELS; q++) begin : g_region
    assign region[q] = slot[CENTRE_SLOT + REACH_BEATS - q / 2][30 * (q % 2) +: 30];
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : g_tap
    always_ff @(posedge clk) begin
      tap_pixel[i] <= region[tap_index[i]];
    end

    assign tap_luma[i] = tap_pixel[i][9:0];
  end

  // --------------------------------------------------------------------------
  // Centre beat
  // --------------------------------------------------------------------------

  // Read one cycle after the taps. A step in between has moved beat j one
  // slot on, so the centre follows it instead of being registered again.
  assign centre_beat    = moved ? slot[CENTRE_SLOT + 1] : slot[CENTRE_SLOT];
  assign centre_luma[0] = centre_beat[9:0];
  assign centre_luma[1] = centre_beat[39:30];
  assign left_luma      = moved ? slot[CENTRE_SLOT + 2][39:30] : slot[CENTRE_SLOT + 1][39:30];

endmodule
