// ----------------------------------------------------------------------------
// topi_ring_node.sv
// Register ring node, header and data framing
// ----------------------------------------------------------------------------

module topi_ring_node #(
  parameter logic [6:0] NODE_ID = 7'h1D
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Register file
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  localparam logic [1:0] SILENT = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] DATA   = 2'd2;
  localparam logic [1:0] GAP    = 2'd3;

  logic [1:0] state;
  logic       match_write;
  logic       match_read;
  logic       header_for_node;
  logic       replace_data;

  assign header_for_node = (ring_in_data[14:8] == NODE_ID);
  assign replace_data    = (state == DATA) && match_read;

  // Until the first idle cycle after reset the node cannot tell a header from
  // a data word, so it stays silent and forwards nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SILENT;
    end else begin
      case (state)
        SILENT:  state <= ring_in_valid ? SILENT : HEADER;
        HEADER:  state <= ring_in_valid ? DATA : HEADER;
        DATA:    state <= ring_in_valid ? GAP : HEADER;
        default: state <= ring_in_valid ? GAP : HEADER;
      endcase
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (state == HEADER && ring_in_valid) begin
      match_write <= ring_in_data[15] && header_for_node;
      match_read  <= !ring_in_data[15] && header_for_node;
      reg_address <= ring_in_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
      reg_write      <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && (state != SILENT);
      ring_out_data  <= replace_data ? reg_read_data : ring_in_data;
      reg_write      <= (state == DATA) && ring_in_valid && match_write;
    end
  end

  // A write passes its data word unchanged, so the output register holds it
  assign reg_write_data = ring_out_data;

endmodule
