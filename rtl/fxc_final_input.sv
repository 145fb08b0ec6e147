// Final decision input of the east column. The port registers feed a register
// chain for every tile that uses the pair as its aggressor: two distribution
// stages to reach column 0, then one more register per column. A separate copy
// of the valid strobe carries the pop to the alignment FIFO in the west, and
// each victim's own decision is delayed to meet its residual at the error unit.

module fxc_final_input (
  input  logic             clk,
  input  logic             rst,

  input  logic             fdec_valid,
  input  logic [15:0]      fdec_data,

  // Final decisions, by tile number
  output logic [11:0]      tile_fdec_valid,
  output logic [11:0][3:0] tile_fdec_data,

  output logic             pop_request,
  output logic [3:0][3:0]  victim_u
);

  localparam int VICTIM_DELAY = 8;

  // Port registers
  logic            port_valid_q;
  logic [3:0][3:0] port_u_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= fdec_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_u_q <= fdec_data;
  end

  // Distribution and column skew, one register chain per tile. Chains of
  // tiles with the same aggressor are equal, and synthesis must keep them
  // apart so that each can be placed beside its own tile.
  for (genvar v = 0; v < 4; v++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_col
      localparam int TILE = 3 * v + j;
      localparam int AGGRESSOR = (j < v) ? j : j + 1;
      localparam int STAGES = 2 + j;

      logic [STAGES-1:0]      distribution_valid_q;
      logic [STAGES-1:0][3:0] distribution_u_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          distribution_valid_q <= '0;
        end else begin
          distribution_valid_q <= {distribution_valid_q[STAGES-2:0], port_valid_q};
        end
      end

      always_ff @(posedge clk) begin
        distribution_u_q <= {distribution_u_q[STAGES-2:0], port_u_q[AGGRESSOR]};
      end

      assign tile_fdec_valid[TILE] = distribution_valid_q[STAGES-1];
      assign tile_fdec_data[TILE] = distribution_u_q[STAGES-1];
    end
  end

  // Pop strobe, first hop toward the FIFO
  logic pop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= port_valid_q;
    end
  end

  assign pop_request = pop_q;

  // Victim decision delay
  for (genvar p = 0; p < 4; p++) begin : g_victim
    logic [VICTIM_DELAY-1:0][3:0] delay_u_q;

    always_ff @(posedge clk) begin
      delay_u_q <= {delay_u_q[VICTIM_DELAY-2:0], port_u_q[p]};
    end

    assign victim_u[p] = delay_u_q[VICTIM_DELAY-1];
  end

endmodule
