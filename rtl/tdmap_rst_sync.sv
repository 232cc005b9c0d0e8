module tdmap_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The pin is sampled like any other asynchronous input, because no scan flop has an
  // asynchronous clear and the control registers take this reset synchronously. The
  // ports that must stop at once are gated by the pin itself. Scan shift clocks the
  // synchronizer from scan_clk like every other register, and needs no bypass, since
  // shifting ignores the reset.
  tdmap_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(arst_n),
    .q(rst_n)
  );

endmodule
