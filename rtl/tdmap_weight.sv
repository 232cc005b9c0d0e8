module tdmap_weight
  import tdmap_pkg::*;
(
  input  logic                   clk,
  input  logic [TONE_BITS-1:0]   llr_in,
  input  logic [WEIGHT_BITS-1:0] weight_in,
  input  logic                   clear,
  output logic [TONE_BITS-1:0]   llr_out
);

  // floor(x * w / 16) keeps every bit that the rounding below needs
  function automatic logic [6:0] scale(input logic [LLR_BITS-1:0] llr, input logic [WEIGHT_BITS-1:0] weight);
    logic signed [11:0] product;
    product = $signed({{7{llr[LLR_BITS-1]}}, llr}) * $signed({6'd0, weight});
    return product[10:4];
  endfunction

  // floor((q + 1) / 2) equals floor((x * w + 16) / 32)
  function automatic logic [LLR_BITS-1:0] round_saturate(input logic [6:0] scaled);
    logic [7:0] sum;
    logic signed [6:0] rounded;
    sum = {scaled[6], scaled} + 8'd1;
    rounded = $signed(sum[7:1]);
    if (rounded > 7'sd15) begin
      return 5'd15;
    end
    if (rounded < -7'sd15) begin
      return 5'b10001;
    end
    return rounded[LLR_BITS-1:0];
  endfunction

  logic [LLRS_PER_TONE-1:0][6:0] scaled;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LLRS_PER_TONE; j++) begin
      scaled[j] <= clear ? 7'd0 : scale(llr_in[LLR_BITS*j +: LLR_BITS], weight_in);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LLRS_PER_TONE; j++) begin
      llr_out[LLR_BITS*j +: LLR_BITS] <= round_saturate(scaled[j]);
    end
  end

endmodule
