// Two-flop synchronizer

module fxc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    q <= stage1_q;
  end

endmodule
