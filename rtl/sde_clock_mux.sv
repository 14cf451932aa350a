// Test clock multiplexer: clk_test drives the domain while test_mode is set.
module sde_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
