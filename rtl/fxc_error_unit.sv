// Error unit of one row and its return register at the row's west end

module fxc_error_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        fres_valid,
  input  logic [26:0] fres,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  victim_u,

  output logic        err_valid,
  output logic [11:0] err
);

  // Rounded residual minus the victim's level 64(2u - 15)
  logic signed [18:0] rounded;
  logic signed [18:0] level;
  logic signed [18:0] difference;
  logic        [11:0] saturated;

  assign rounded = 19'(signed'(fres[26:9])) + 19'(fres[8]);
  assign level = 19'({victim_u, 7'd0}) - 19'sd960;
  assign difference = rounded - level;

  always_comb begin
    if (difference > 19'sd2047) begin
      saturated = 12'h7ff;
    end else if (difference < -19'sd2048) begin
      saturated = 12'h800;
    end else begin
      saturated = difference[11:0];
    end
  end

  // Error register, east
  logic        error_valid_q;
  logic [11:0] error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= fres_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_q <= saturated;
  end

  // Return register, west. The hop from the error register crosses the row
  // (about 520 um) and must stay a single register stage, because the tiles
  // have the update delay built in.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= error_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    err <= error_q;
  end

endmodule
