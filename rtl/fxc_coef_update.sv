// Coefficient adaptation of the canceller tile. Final decisions pass through an
// eight-cycle delay into the update line, so that the line holds the symbols
// behind an error when that error reaches the tile. Each tap registers the error
// times its level, scaled by the step size, and adds it to a saturating 32-bit
// accumulator in the next cycle. The upper 16 bits are the Q1.15 coefficient.

module fxc_coef_update #(
  parameter int TAPS = 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  fdec_valid,
  input  logic [3:0]            fdec_data,
  input  logic [11:0]           err,
  input  logic                  err_valid,
  input  logic [3:0]            cfg_mu,
  input  logic                  cfg_freeze,
  input  logic [4:0]            rdbk_tap,
  output logic [TAPS-1:0][15:0] coef,
  output logic [15:0]           rdbk_coef
);

  localparam int DELAY = 8;

  // Configuration
  logic [3:0] mu_q;
  logic       freeze_q;
  logic [4:0] tap_q;

  always_ff @(posedge clk) begin
    mu_q <= cfg_mu;
    freeze_q <= cfg_freeze;
    tap_q <= rdbk_tap;
  end

  // Final decision delay
  logic [DELAY-1:0]      delay_valid;
  logic [DELAY-1:0][3:0] delay_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], fdec_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_data <= {delay_data[DELAY-2:0], fdec_data};
  end

  // Update line
  logic                 update_enable;
  logic                 update_clk;
  logic [TAPS-1:0][3:0] update_line;

  assign update_enable = delay_valid[DELAY-1] | rst;

  fxc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (rst) begin
      update_line <= '0;
    end else begin
      update_line <= {update_line[TAPS-2:0], delay_data[DELAY-1]};
    end
  end

  // Update products
  // The step is e(2a - 15) shifted left by 16 - s, which always leaves bit 0
  // clear. We keep bits 31:1 only and shift by 15 - s.
  logic [3:0]         shift;
  logic signed [31:1] step [TAPS];
  logic signed [31:1] step_q [TAPS];
  logic               step_valid;

  assign shift = 4'd15 - mu_q;

  for (genvar k = 0; k < TAPS; k++) begin : g_step
    logic signed [4:0]  level;
    logic signed [15:0] product;

    assign level = signed'({~update_line[k][3], update_line[k][2:0], 1'b1});
    assign product = 16'(signed'(err)) * 16'(level);
    assign step[k] = 31'(product) <<< shift;
  end

  always_ff @(posedge clk) begin
    step_q <= step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= err_valid;
    end
  end

  // Accumulators
  // In a full 32-bit accumulator only positive saturation would set bit 0, and
  // that bit never reaches an output, so it is dropped too. The positive limit
  // then reads 2^31 - 2. Each tap has its own clock gate to keep the gated
  // clock nets small.
  logic accumulate_enable;

  assign accumulate_enable = (step_valid & ~freeze_q) | rst;

  for (genvar k = 0; k < TAPS; k++) begin : g_acc
    logic               acc_clk;
    logic signed [31:1] acc;
    logic signed [32:1] sum;

    fxc_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (accumulate_enable),
      .test_enable (test_enable),
      .gated_clk   (acc_clk)
    );

    assign sum = 32'(acc) + 32'(step_q[k]);

    // Saturate where the carry out differs from the sign
    always_ff @(posedge acc_clk) begin
      if (rst) begin
        acc <= '0;
      end else if (sum[32] != sum[31]) begin
        acc <= {sum[32], {30{~sum[32]}}};
      end else begin
        acc <= sum[31:1];
      end
    end

    assign coef[k] = acc[31:16];
  end

  // Readback
  logic [15:0] readback;

  always_comb begin
    readback = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (tap_q == 5'(k)) begin
        readback = coef[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    rdbk_coef <= readback;
  end

endmodule
