// Core reset synchronizer and distribution

module fxc_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_a,
  output logic [3:0] rst_b_row,
  output logic       rst_b_west,
  output logic       rst_b_east
);

  logic rst_n_sync;
  logic rst_core;

  fxc_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_core = ~rst_n_sync;

  // South strip stage
  always_ff @(posedge clk) begin
    rst_a <= rst_core;
  end

  // One copy per row and per side column, placed beside the logic it resets.
  // Synthesis must keep the copies apart even though they are equal.
  always_ff @(posedge clk) begin
    rst_b_row <= {4{rst_a}};
    rst_b_west <= rst_a;
    rst_b_east <= rst_a;
  end

endmodule
