module tdmap_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  assign select_func = ~select_test;

  // the kit has no mux cell, so one AO22 carries both clocks with a static select
  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
