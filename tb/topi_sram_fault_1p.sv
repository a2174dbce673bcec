// ----------------------------------------------------------------------------
// topi_sram_fault_1p.sv
// Single-port 512x64 SRAM model with faults
// ----------------------------------------------------------------------------

// Stands in for the kit's model of RM_IHPSG13_1P_512x64_c2_bm_bist in
// topi_bist_fault_tb, whose files define the macro, so that sign-off takes
// this model there and the kit's in every other bench. The kit's behavioural
// core holds the words; the faults of topi_sram_fault_pkg change only what a
// read returns.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // The port that the core takes, as its own multiplexers choose it
  wire       clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire       enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire       reading = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  int          memory      = -1;
  logic [63:0] flip_read   = '0;
  logic [63:0] stuck_read  = '0;
  logic [63:0] stuck_level = '0;

  initial begin
    memory = topi_sram_fault_pkg::enrol($sformatf("%m"));
  end

  // The faults of the address read are taken with the read, as the core
  // loads its output register
  always @(posedge clock) begin
    if (enable && reading && memory >= 0) begin
      flip_read   <= (int'(address) == topi_sram_fault_pkg::flip_address[memory]) ? topi_sram_fault_pkg::flip_mask[memory] : '0;
      stuck_read  <= topi_sram_fault_pkg::stuck_mask[memory];
      stuck_level <= topi_sram_fault_pkg::stuck_value[memory];
      if (topi_sram_fault_pkg::stuck_mask[memory] != '0 || int'(address) == topi_sram_fault_pkg::flip_address[memory]) begin
        topi_sram_fault_pkg::faulty_reads[memory]++;
      end
    end
  end

  assign A_DOUT = ((core_dout ^ flip_read) & ~stuck_read) | (stuck_level & stuck_read);

endmodule
