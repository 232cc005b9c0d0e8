module tdmap_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // The pin is sampled like any other asynchronous input, because no scan flop has an
  // asynchronous clear and the control registers take this reset synchronously. The
  // ports that must stop at once are gated by the pin itself.
  tdmap_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(arst_n),
    .q(released)
  );

  // scan shift takes the reset straight from the pin
  assign rst_n = test_mode ? arst_n : released;

endmodule
