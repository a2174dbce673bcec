// ----------------------------------------------------------------------------
// topi_sram_fault_2p.sv
// Two-port 512x32 SRAM model with faults
// ----------------------------------------------------------------------------

// Stands in for the kit's model of RM_IHPSG13_2P_512x32_c2_bm_bist in
// topi_bist_fault_tb, as topi_sram_fault_1p.sv does for the single-port
// macro. The design reads on port B only, so the faults change port B's
// reads, and port A reads as the kit's core.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // Port B as the core's multiplexers choose it
  wire       clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire       enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire       reading = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0] address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  int          memory      = -1;
  logic [31:0] flip_read   = '0;
  logic [31:0] stuck_read  = '0;
  logic [31:0] stuck_level = '0;

  initial begin
    memory = topi_sram_fault_pkg::enrol($sformatf("%m"));
  end

  always @(posedge clock) begin
    if (enable && reading && memory >= 0) begin
      flip_read   <= (int'(address) == topi_sram_fault_pkg::flip_address[memory]) ? topi_sram_fault_pkg::flip_mask[memory][31:0] : '0;
      stuck_read  <= topi_sram_fault_pkg::stuck_mask[memory][31:0];
      stuck_level <= topi_sram_fault_pkg::stuck_value[memory][31:0];
      if (topi_sram_fault_pkg::stuck_mask[memory] != '0 || int'(address) == topi_sram_fault_pkg::flip_address[memory]) begin
        topi_sram_fault_pkg::faulty_reads[memory]++;
      end
    end
  end

  assign B_DOUT = ((core_dout ^ flip_read) & ~stuck_read) | (stuck_level & stuck_read);

endmodule
