module tdmap_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  tdmap_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .clear_n(arst_n),
    .d(1'b1),
    .q(released)
  );

  // scan shift takes the reset straight from the pin
  assign rst_n = test_mode ? arst_n : released;

endmodule
