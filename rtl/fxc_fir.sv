// One FIR of the canceller tile, used for both the tentative and the final
// decisions. The decision line takes a new PAM16 index on every valid strobe,
// behind a clock gate, and the two pipeline stages after it run free. The first
// stage multiplies each coefficient by the level 2u - 15 and sums the products
// in groups of four, and the second adds the group sums into the estimate.

module fxc_fir #(
  parameter int TAPS = 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  dec_valid,
  input  logic [3:0]            dec_data,
  input  logic [TAPS-1:0][15:0] coef,
  output logic signed [24:0]    estimate
);

  localparam int GROUP = 4;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;

  // Decision line
  logic                 line_enable;
  logic                 line_clk;
  logic [TAPS-1:0][3:0] line;

  // The gate also opens on reset, or the synchronous clear would never reach the line.
  assign line_enable = dec_valid | rst;

  fxc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      line <= '0;
    end else begin
      line <= {line[TAPS-2:0], dec_data};
    end
  end

  // Tap products
  logic signed [19:0] product [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [4:0] level;

    // Inverting the top bit of {u, 1} subtracts 16, which gives 2u - 15 without an adder.
    assign level = signed'({~line[k][3], line[k][2:0], 1'b1});
    assign product[k] = 20'(signed'(coef[k])) * 20'(level);
  end

  // Group sums
  logic signed [21:0] group_sum [GROUPS];
  logic signed [21:0] group_q [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
    end
    for (int k = 0; k < TAPS; k++) begin
      group_sum[k / GROUP] = group_sum[k / GROUP] + 22'(product[k]);
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
  end

  // Estimate
  logic signed [24:0] estimate_sum;

  always_comb begin
    estimate_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      estimate_sum = estimate_sum + 25'(group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    estimate <= estimate_sum;
  end

endmodule
