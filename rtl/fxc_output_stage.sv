// Output stage: round each row's residual half up, saturate, register

module fxc_output_stage (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       tres_valid,
  input  logic [3:0][26:0] tres,

  output logic             cs_valid,
  output logic [47:0]      cs_data
);

  // The four rows carry the same valid pattern, so row 0 gives the port strobe.
  always_ff @(posedge clk) begin
    if (rst) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= tres_valid[0];
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_row
    logic signed [18:0] rounded;
    logic        [11:0] saturated;

    // Adding 256 before the shift only matters through bit 8.
    assign rounded = 19'(signed'(tres[v][26:9])) + 19'(tres[v][8]);

    always_comb begin
      if (rounded > 19'sd2047) begin
        saturated = 12'h7ff;
      end else if (rounded < -19'sd2048) begin
        saturated = 12'h800;
      end else begin
        saturated = rounded[11:0];
      end
    end

    // The reset clears this stage's valid before the column-2 tiles clear
    // theirs, so the data loads only outside the reset and holds with
    // cs_valid at 0.
    always_ff @(posedge clk) begin
      if (!rst && tres_valid[v]) begin
        cs_data[12*v +: 12] <= saturated;
      end
    end
  end

endmodule
