// Clock multiplexer that selects the scan clock in test mode.
module sfe_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,  // static in each mode
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
