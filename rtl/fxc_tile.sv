// Canceller tile for one victim pair and one aggressor pair. The tentative and
// final FIRs share the coefficients of the update unit, and each subtracts its
// estimate from its residual chain as the chain crosses the tile in one
// registered cycle. The error crosses in one cycle too, and the update unit
// adapts on the registered copy.

module fxc_tile #(
  parameter int TAPS = fxc_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst,

  // Chains, west to east
  input  logic [26:0] tres_in,
  input  logic        tres_in_valid,
  input  logic [26:0] fres_in,
  input  logic        fres_in_valid,
  input  logic [11:0] err_in,
  input  logic        err_in_valid,
  output logic [26:0] tres_out,
  output logic        tres_out_valid,
  output logic [26:0] fres_out,
  output logic        fres_out_valid,
  output logic [11:0] err_out,
  output logic        err_out_valid,

  // Decisions and configuration
  input  logic        tdec_valid,
  input  logic [3:0]  tdec_data,
  input  logic        fdec_valid,
  input  logic [3:0]  fdec_data,
  input  logic [3:0]  cfg_mu,
  input  logic        cfg_freeze,
  input  logic [4:0]  rdbk_tap,
  output logic [15:0] rdbk_coef,

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // Local reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Coefficients
  logic [TAPS-1:0][15:0] coef;

  fxc_coef_update #(
    .TAPS (TAPS)
  ) u_update (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .fdec_valid  (fdec_valid),
    .fdec_data   (fdec_data),
    .err         (err_out),
    .err_valid   (err_out_valid),
    .cfg_mu      (cfg_mu),
    .cfg_freeze  (cfg_freeze),
    .rdbk_tap    (rdbk_tap),
    .coef        (coef),
    .rdbk_coef   (rdbk_coef)
  );

  // Tentative and final estimates
  logic signed [24:0] tentative_estimate;
  logic signed [24:0] final_estimate;

  fxc_fir #(
    .TAPS (TAPS)
  ) u_tentative (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .dec_valid   (tdec_valid),
    .dec_data    (tdec_data),
    .coef        (coef),
    .estimate    (tentative_estimate)
  );

  fxc_fir #(
    .TAPS (TAPS)
  ) u_final (
    .clk         (clk),
    .rst         (rst_q),
    .test_enable (scan_en),
    .dec_valid   (fdec_valid),
    .dec_data    (fdec_data),
    .coef        (coef),
    .estimate    (final_estimate)
  );

  // Chain registers
  always_ff @(posedge clk) begin
    tres_out <= signed'(tres_in) - 27'(tentative_estimate);
    fres_out <= signed'(fres_in) - 27'(final_estimate);
    err_out <= err_in;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tres_out_valid <= 1'b0;
      fres_out_valid <= 1'b0;
      err_out_valid <= 1'b0;
    end else begin
      tres_out_valid <= tres_in_valid;
      fres_out_valid <= fres_in_valid;
      err_out_valid <= err_in_valid;
    end
  end

  // The scan chains are stitched into the placed tile, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
