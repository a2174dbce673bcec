// ----------------------------------------------------------------------------
// topi_pkg.sv
// Shared types and constants of Topi-OVL
// ----------------------------------------------------------------------------

package topi_pkg;

  // Layer codes of block and tile state
  localparam logic [1:0] LAYER_NONE   = 2'd0;
  localparam logic [1:0] LAYER_STATIC = 2'd1;
  localparam logic [1:0] LAYER_SCROLL = 2'd2;

  // Configuration set, one per frame
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [9:0]  match_threshold;
    logic [9:0]  edge_threshold;
    logic [6:0]  edge_min;
    logic [5:0]  vote_min;
    logic [3:0]  confidence_on;
    logic [2:0]  alpha_shift;
  } config_t;

  // Register defaults, in field order
  localparam config_t CONFIG_DEFAULT = {
    11'd1920,
    11'd1080,
    10'd24,
    10'd64,
    7'd8,
    6'd8,
    4'd2,
    3'd2
  };


  // Sticky stream error flags
  localparam int ERROR_PREV_TLAST  = 0;
  localparam int ERROR_PREV_TUSER  = 1;
  localparam int ERROR_PREV_DISCARD = 2;
  localparam int ERROR_NEXT_TLAST  = 3;
  localparam int ERROR_NEXT_TUSER  = 4;
  localparam int ERROR_NEXT_DISCARD = 5;
  localparam int ERROR_BG_TLAST    = 6;
  localparam int ERROR_BG_TUSER    = 7;
  localparam int ERROR_BG_DISCARD  = 8;
  localparam int ERROR_BITS        = 9;

  // Memories, in the order of the BIST fail bits
  localparam int BLOCK_BANKS = 8;
  localparam int TILE_BANKS  = 2;
  localparam int MEMORIES    = 11;

endpackage
