module tdmap_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [1:0][WIDTH-1:0] stage_q;

  // data synchronizers tie clear_n high, only the reset synchronizers use it
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= d;
      stage_q[1] <= stage_q[0];
    end
  end

  assign q = stage_q[1];

endmodule
