// ----------------------------------------------------------------------------
// topi_clock_mux.sv
// Static clock select for test mode
// ----------------------------------------------------------------------------

module topi_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is a static pin, so no glitch-free switch is needed
  sg13g2_mux2_2 u_cell (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
