// Alignment FIFO of the west column. Every accepted sample word (all four
// pairs) is written on its port strobe, and every final decision pops one word,
// so the FIFO pairs samples with decisions by count. The head is read into a
// register, then passes a second register and the per-row launch registers of
// the final residual chain. A write into a full FIFO or a pop from an empty one
// sets a sticky status bit that only a core reset clears.

module fxc_align_fifo (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [47:0]      write_data,
  input  logic             pop_request,

  // Column-0 final residual launch, by row
  output logic [3:0]       fres_valid,
  output logic [3:0][26:0] fres,

  output logic             overflow,
  output logic             underflow
);

  localparam int DEPTH = 64;

  // Pop strobe from the east
  logic pop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop_request;
    end
  end

  // Pointers and count
  logic [5:0] write_pointer_q;
  logic [5:0] read_pointer_q;
  logic [6:0] count_q;
  logic       full;
  logic       empty;
  logic       write_accept;
  logic       read_accept;

  assign full = count_q[6];
  assign empty = count_q == 7'd0;
  assign write_accept = write_valid & ~full;
  assign read_accept = pop_q & ~empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write_accept) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_accept) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (write_accept & ~read_accept) begin
        count_q <= count_q + 1'b1;
      end else if (read_accept & ~write_accept) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Sticky status
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (write_valid & full) begin
        overflow <= 1'b1;
      end
      if (pop_q & empty) begin
        underflow <= 1'b1;
      end
    end
  end

  // Storage, one clock gate per entry and row
  // Each row's twelve bits of an entry have a gate of their own, so that a
  // gate and its registers lie together beside the row that reads them, and
  // the clock tree sees one small gated branch per gate.
  logic [47:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;

    assign entry_write = write_accept && write_pointer_q == 6'(i);

    for (genvar v = 0; v < 4; v++) begin : g_row
      logic        row_clk;
      logic [11:0] row_q;

      fxc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= write_data[12*v +: 12];
      end

      assign storage[i][12*v +: 12] = row_q;
    end
  end

  // Head read and data pipeline
  logic              read_valid_q;
  logic              pipe_valid_q;
  logic [47:0]       head_q;
  logic [47:0]       pipe_q;
  logic [3:0]        launch_valid_q;
  logic [3:0][11:0]  launch_x_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      pipe_valid_q <= 1'b0;
      launch_valid_q <= '0;
    end else begin
      read_valid_q <= pop_q;
      pipe_valid_q <= read_valid_q;
      launch_valid_q <= {4{pipe_valid_q}};
    end
  end

  // We read the head every cycle. On an underflow the word is stale, which
  // does no harm because the underflow has already frozen adaptation.
  always_ff @(posedge clk) begin
    head_q <= storage[read_pointer_q];
    pipe_q <= head_q;
    launch_x_q <= pipe_q;
  end

  for (genvar v = 0; v < 4; v++) begin : g_launch
    assign fres_valid[v] = launch_valid_q[v];
    assign fres[v] = {{6{launch_x_q[v][11]}}, launch_x_q[v], 9'd0};
  end

endmodule
