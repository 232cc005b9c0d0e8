module tdmap_clocks (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic input_en_next,
  input  logic bank0_en_next,
  input  logic bank1_en_next,
  input  logic output_en_next,
  output logic clk_core,
  output logic clk_cfg,
  output logic clk_input,
  output logic clk_bank0,
  output logic clk_bank1,
  output logic clk_output,
  output logic input_on,
  output logic bank0_on,
  output logic bank1_on,
  output logic output_on
);

  // scan clock muxes at the pins
  tdmap_clock_mux u_mux_core (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(clk_core)
  );

  tdmap_clock_mux u_mux_cfg (
    .clk_func(cfg_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(clk_cfg)
  );

  // gate enables
  // they reset to 1 so that every region sees clock edges while its control registers clear
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_on <= 1'b1;
      bank0_on <= 1'b1;
      bank1_on <= 1'b1;
      output_on <= 1'b1;
    end else begin
      input_on <= input_en_next;
      bank0_on <= bank0_en_next;
      bank1_on <= bank1_en_next;
      output_on <= output_en_next;
    end
  end

  // regional gates
  tdmap_clock_gate u_cg_input (
    .clk(clk_core),
    .enable(input_on),
    .test_enable(scan_en),
    .gated_clk(clk_input)
  );

  tdmap_clock_gate u_cg_bank0 (
    .clk(clk_core),
    .enable(bank0_on),
    .test_enable(scan_en),
    .gated_clk(clk_bank0)
  );

  tdmap_clock_gate u_cg_bank1 (
    .clk(clk_core),
    .enable(bank1_on),
    .test_enable(scan_en),
    .gated_clk(clk_bank1)
  );

  tdmap_clock_gate u_cg_output (
    .clk(clk_core),
    .enable(output_on),
    .test_enable(scan_en),
    .gated_clk(clk_output)
  );

endmodule
