// Dual-clock FIFO with Gray-coded pointers. The storage is written on the
// write clock and read through a multiplexer on the read side, which is safe
// because an entry is only read after its pointer has crossed the two-flop
// synchronizer. Each side has its own reset, and a side may only leave reset
// while the other side holds its pointers at zero.

module fxc_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDRESS_WIDTH:0] wr_bin_q;
  logic [ADDRESS_WIDTH:0] wr_gray_q;
  logic [ADDRESS_WIDTH:0] rd_bin_q;
  logic [ADDRESS_WIDTH:0] rd_gray_q;
  logic [ADDRESS_WIDTH:0] wr_gray_sync;
  logic [ADDRESS_WIDTH:0] rd_gray_sync;

  // Write side. In Gray code a full FIFO shows as the read pointer with its
  // two top bits inverted.
  logic                   wr_push;
  logic [ADDRESS_WIDTH:0] wr_bin_next;
  logic [ADDRESS_WIDTH:0] rd_gray_full;

  assign rd_gray_full = rd_gray_sync ^ {2'b11, {(ADDRESS_WIDTH - 1){1'b0}}};
  assign wr_ready = wr_gray_q != rd_gray_full;
  assign wr_push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin_q[ADDRESS_WIDTH-1:0]] <= wr_data;
    end
  end

  fxc_sync #(
    .WIDTH (ADDRESS_WIDTH + 1)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // Read side
  logic                   rd_pop;
  logic [ADDRESS_WIDTH:0] rd_bin_next;

  assign rd_valid = rd_gray_q != wr_gray_sync;
  assign rd_pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = storage[rd_bin_q[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  fxc_sync #(
    .WIDTH (ADDRESS_WIDTH + 1)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

endmodule
