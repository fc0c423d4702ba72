// Test-mode clock select
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Build the select from kit cells so that synthesis keeps the clock root
  // that the constraints name (u_mux/Y). test_mode is static, so the plain
  // AND-OR needs no glitch protection.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
