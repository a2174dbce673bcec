// ----------------------------------------------------------------------------
// topi_registers.sv
// Ring register file and its handshakes
// ----------------------------------------------------------------------------

module topi_registers
  import topi_pkg::*;
#(
  parameter int SEARCH_SHIFTS = 33
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring node
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  // Bits above the widest register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_read_data,

  // Apply handshake
  output config_t     staging_config,
  output logic        apply_request,
  input  logic        apply_acknowledge,

  // Copy handshake
  input  logic        copy_request,
  output logic        copy_acknowledge,

  // Snapshot handshake
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [8:0]  snapshot_errors,
  input  logic [15:0] snapshot_frame_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CONTROL         = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h01;
  localparam logic [7:0] ADDRESS_WIDTH           = 8'h02;
  localparam logic [7:0] ADDRESS_HEIGHT          = 8'h03;
  localparam logic [7:0] ADDRESS_MATCH_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_EDGE_THRESHOLD  = 8'h05;
  localparam logic [7:0] ADDRESS_EDGE_MIN        = 8'h06;
  localparam logic [7:0] ADDRESS_VOTE_MIN        = 8'h07;
  localparam logic [7:0] ADDRESS_CONFIDENCE_ON   = 8'h08;
  localparam logic [7:0] ADDRESS_ALPHA_SHIFT     = 8'h09;
  localparam logic [7:0] ADDRESS_ERRORS          = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_COUNT     = 8'h11;
  localparam logic [7:0] ADDRESS_IDENTITY        = 8'h12;

  localparam logic [7:0] IDENTITY_REVISION       = 8'h01;
  localparam logic [7:0] IDENTITY_SHIFTS         = 8'(SEARCH_SHIFTS);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic apply_acknowledge_sync;
  logic copy_request_sync;
  logic snapshot_acknowledge_sync;

  // Acknowledges reset high so that no request is raised before the real
  // acknowledge has been sampled
  topi_sync #(.RESET_VALUE(1'b1)) u_apply_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apply_acknowledge),
    .data_out (apply_acknowledge_sync)
  );

  topi_sync #(.RESET_VALUE(1'b0)) u_copy_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (copy_request),
    .data_out (copy_request_sync)
  );

  topi_sync #(.RESET_VALUE(1'b1)) u_snapshot_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  config_t     settings;
  logic [10:0] width_rounded;
  logic [10:0] height_rounded;
  logic [10:0] width_legal;
  logic [10:0] height_legal;

  // Width and height legalisation
  assign width_rounded  = {reg_write_data[10:5], 5'd0};
  assign height_rounded = {reg_write_data[10:3], 3'd0};

  always_comb begin
    if (width_rounded < 11'd64) begin
      width_legal = 11'd64;
    end else if (width_rounded > 11'd1920) begin
      width_legal = 11'd1920;
    end else begin
      width_legal = width_rounded;
    end
  end

  always_comb begin
    if (height_rounded < 11'd16) begin
      height_legal = 11'd16;
    end else if (height_rounded > 11'd1080) begin
      height_legal = 11'd1080;
    end else begin
      height_legal = height_rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= CONFIG_DEFAULT;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_WIDTH:           settings.width           <= width_legal;
        ADDRESS_HEIGHT:          settings.height          <= height_legal;
        ADDRESS_MATCH_THRESHOLD: settings.match_threshold <= reg_write_data[9:0];
        ADDRESS_EDGE_THRESHOLD:  settings.edge_threshold  <= reg_write_data[9:0];
        ADDRESS_EDGE_MIN:        settings.edge_min        <= reg_write_data[6:0];
        ADDRESS_VOTE_MIN:        settings.vote_min        <= reg_write_data[5:0];
        ADDRESS_CONFIDENCE_ON:   settings.confidence_on   <= reg_write_data[3:0];
        ADDRESS_ALPHA_SHIFT:     settings.alpha_shift     <= reg_write_data[2:0];
        default:                 ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Apply and copy
  // --------------------------------------------------------------------------

  logic       control_write;
  logic       apply_write;
  logic       apply_pending;
  logic       copy_wanted;
  logic       apply_start;
  logic [7:0] refused_count;

  assign control_write = reg_write && (reg_address == ADDRESS_CONTROL);
  assign apply_write   = control_write && reg_write_data[0];
  assign apply_pending = apply_request || apply_acknowledge_sync;
  assign copy_wanted   = copy_request_sync && !copy_acknowledge;
  assign apply_start   = !apply_pending && (apply_write || copy_wanted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_acknowledge_sync) begin
      apply_request <= 1'b0;
    end
  end

  // The staging set has no reset and is frozen while an apply is pending, so
  // a ring reset cannot change it under a copy in progress
  always_ff @(posedge clk) begin
    if (apply_start) begin
      staging_config <= settings;
    end
  end

  // A copy request is served by the apply that starts with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_acknowledge <= 1'b0;
    end else if (copy_wanted && !apply_pending) begin
      copy_acknowledge <= 1'b1;
    end else if (!copy_request_sync) begin
      copy_acknowledge <= 1'b0;
    end
  end

  // Refused applies, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= 8'd0;
    end else if (apply_write && apply_pending && refused_count != 8'hFF) begin
      refused_count <= refused_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic        snapshot_write;
  logic        snapshot_pending;
  logic        snapshot_taken;
  logic [8:0]  errors;
  logic [15:0] frame_count;

  assign snapshot_write   = control_write && reg_write_data[1];
  assign snapshot_pending = snapshot_request || snapshot_acknowledge_sync;
  assign snapshot_taken   = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_write && !snapshot_pending) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_taken) begin
      snapshot_request <= 1'b0;
    end
  end

  // The holding register is stable while the acknowledge is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors      <= 9'd0;
      frame_count <= 16'd0;
    end else if (snapshot_taken) begin
      errors      <= snapshot_errors;
      frame_count <= snapshot_frame_count;
    end
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_address)
      ADDRESS_STATUS:          reg_read_data = {refused_count, 6'd0, snapshot_pending, apply_pending};
      ADDRESS_WIDTH:           reg_read_data = {5'd0, settings.width};
      ADDRESS_HEIGHT:          reg_read_data = {5'd0, settings.height};
      ADDRESS_MATCH_THRESHOLD: reg_read_data = {6'd0, settings.match_threshold};
      ADDRESS_EDGE_THRESHOLD:  reg_read_data = {6'd0, settings.edge_threshold};
      ADDRESS_EDGE_MIN:        reg_read_data = {9'd0, settings.edge_min};
      ADDRESS_VOTE_MIN:        reg_read_data = {10'd0, settings.vote_min};
      ADDRESS_CONFIDENCE_ON:   reg_read_data = {12'd0, settings.confidence_on};
      ADDRESS_ALPHA_SHIFT:     reg_read_data = {13'd0, settings.alpha_shift};
      ADDRESS_ERRORS:          reg_read_data = {7'd0, errors};
      ADDRESS_FRAME_COUNT:     reg_read_data = frame_count;
      ADDRESS_IDENTITY:        reg_read_data = {IDENTITY_SHIFTS, IDENTITY_REVISION};
      default:                 reg_read_data = 16'd0;
    endcase
  end

endmodule
