// Sample input of the west column. The port registers feed one slicer per
// pair, whose registered decisions drive the column-0 tiles directly and reach
// columns 1 and 2 through one and two more registers, matching the one-cycle
// hop of the residual chain per column. Each victim sample is delayed three
// cycles after the port register to meet column 0's tentative estimate.

module fxc_sample_input (
  input  logic             clk,
  input  logic             rst,

  input  logic             smp_valid,
  input  logic [47:0]      smp_data,

  // To the alignment FIFO
  output logic             port_valid,
  output logic [47:0]      port_data,

  // Tentative decisions, by tile number
  output logic [11:0]      tile_tdec_valid,
  output logic [11:0][3:0] tile_tdec_data,

  // Column-0 residual launch, by row
  output logic [3:0]       tres_valid,
  output logic [3:0][26:0] tres
);

  // Port registers
  logic             port_valid_q;
  logic [3:0][11:0] port_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= smp_data;
  end

  assign port_valid = port_valid_q;
  assign port_data = port_data_q;

  // Slicers
  logic [3:0][3:0] slice;
  logic            slicer_valid_q;
  logic [3:0][3:0] slicer_u_q;

  for (genvar p = 0; p < 4; p++) begin : g_slicer
    fxc_slicer u_slicer (
      .sample (port_data_q[p]),
      .index  (slice[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slicer_valid_q <= 1'b0;
    end else begin
      slicer_valid_q <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    slicer_u_q <= slice;
  end

  // Column skew, one register chain per tile. Chains of tiles with the same
  // aggressor are equal, and synthesis must keep them apart so that each can
  // be placed beside its own tile.
  for (genvar v = 0; v < 4; v++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_col
      localparam int TILE = 3 * v + j;
      localparam int AGGRESSOR = (j < v) ? j : j + 1;

      if (j == 0) begin : g_direct
        assign tile_tdec_valid[TILE] = slicer_valid_q;
        assign tile_tdec_data[TILE] = slicer_u_q[AGGRESSOR];
      end else begin : g_skew
        logic [j-1:0]      skew_valid_q;
        logic [j-1:0][3:0] skew_u_q;

        always_ff @(posedge clk) begin
          if (rst) begin
            skew_valid_q <= '0;
          end else begin
            skew_valid_q[0] <= slicer_valid_q;
            for (int k = 1; k < j; k++) begin
              skew_valid_q[k] <= skew_valid_q[k-1];
            end
          end
        end

        always_ff @(posedge clk) begin
          skew_u_q[0] <= slicer_u_q[AGGRESSOR];
          for (int k = 1; k < j; k++) begin
            skew_u_q[k] <= skew_u_q[k-1];
          end
        end

        assign tile_tdec_valid[TILE] = skew_valid_q[j-1];
        assign tile_tdec_data[TILE] = skew_u_q[j-1];
      end
    end
  end

  // Victim delay and launch
  for (genvar v = 0; v < 4; v++) begin : g_victim
    logic [2:0]       delay_valid_q;
    logic [3:0][11:0] delay_x_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid_q <= '0;
      end else begin
        delay_valid_q <= {delay_valid_q[1:0], slicer_valid_q};
      end
    end

    always_ff @(posedge clk) begin
      delay_x_q <= {delay_x_q[2:0], port_data_q[v]};
    end

    // The launch register holds the sample alone, and the chain's fraction
    // bits and sign extension are wiring.
    assign tres_valid[v] = delay_valid_q[2];
    assign tres[v] = {{6{delay_x_q[3][11]}}, delay_x_q[3], 9'd0};
  end

endmodule
