// ----------------------------------------------------------------------------
// topi_tb_tap_if.sv
// Test access port pins and state tracking
// ----------------------------------------------------------------------------

interface topi_tb_tap_if (
  input logic tck,
  input logic trst_n
);

  import topi_tb_pkg::*;

  logic       tms     = 1'b1;
  logic       tdi     = 1'b0;
  logic       tdo;
  logic       tdo_en;
  tap_state_t state   = TEST_LOGIC_RESET;
  bit         tracked = 1'b0;

  // tdo_en must follow the shift states of the controller
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state   <= TEST_LOGIC_RESET;
      tracked <= 1'b1;
    end else begin
      if (tracked && tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
        bench_fail($sformatf("tdo_en %b in TAP state %s", tdo_en, state.name()));
      end
      state <= next_tap_state(state, tms);
    end
  end

endinterface
