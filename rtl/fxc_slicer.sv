// PAM16 slicer: nearest level index of a 12-bit sample, ties up

module fxc_slicer (
  input  logic signed [11:0] sample,
  output logic        [3:0]  index
);

  logic signed [12:0] offset;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [5:0]  level;

  // Levels sit at 64(2u - 15), so adding 1024 puts level u at 128u + 64.
  assign offset = 13'(sample) + 13'sd1024;
  assign level = offset[12:7];

  always_comb begin
    if (level < 0) begin
      index = 4'd0;
    end else if (level > 15) begin
      index = 4'd15;
    end else begin
      index = level[3:0];
    end
  end

endmodule
