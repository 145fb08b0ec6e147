// Packet port: the two dual-clock FIFOs between the management port and the
// parser, and the reset handshake that keeps them consistent. A reset of either
// domain first closes the management port, then holds the core side and the
// parser in reset, and only after that is acknowledged resets the management
// side. Release runs in the same order, so the port reopens only once both
// sides hold empty pointers.

module fxc_packet_port (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // Management port
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [15:0] pkt_in_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [15:0] pkt_out_data,

  // Parser side
  output logic        parser_rst,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [15:0] request_data,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [15:0] response_data
);

  // Core reset request, held until the close arrives, and for at least 32
  // cycles after the reset. A core reset can be as short as four clk
  // cycles, which mgmt_clk could miss. A reset that falls late in an
  // earlier handshake would also find that close still high, and the
  // management side must see the request before the close drops.
  logic       core_request_q;
  logic [4:0] request_age_q;
  logic       close_c;
  logic       ack_c_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_age_q <= '0;
    end else if (request_age_q != '1) begin
      request_age_q <= request_age_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_request_q <= core_rst | (core_request_q & ~(close_c & (request_age_q == '1)));
  end

  // Management side of the handshake
  logic mgmt_rst_n_sync;
  logic core_request_m;
  logic request_m;
  logic close_m_q;
  logic ack_m;
  logic ack_seen_m_q;
  logic port_open;

  fxc_sync u_mgmt_rst_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_rst_n_sync)
  );

  fxc_sync u_core_request_sync (
    .clk (mgmt_clk),
    .d   (core_request_q),
    .q   (core_request_m)
  );

  assign request_m = ~mgmt_rst_n_sync | core_request_m;

  // The close is held until the acknowledge has reset the management side for
  // one mgmt_clk cycle. The zeroed pointers then cross into clk well before
  // the core side is released. A core request raises the close only once the
  // last acknowledge has fallen, since an acknowledge still high from an
  // earlier handshake would let the new close drop at once.
  always_ff @(posedge mgmt_clk) begin
    close_m_q <= ~mgmt_rst_n_sync | (core_request_m & (close_m_q | ~ack_m)) | (close_m_q & ~ack_seen_m_q);
    ack_seen_m_q <= ack_m;
  end

  fxc_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (ack_c_q),
    .q   (ack_m)
  );

  assign port_open = ~(request_m | close_m_q | ack_m);

  // Core side of the handshake
  fxc_sync u_close_sync (
    .clk (clk),
    .d   (close_m_q),
    .q   (close_c)
  );

  always_ff @(posedge clk) begin
    ack_c_q <= close_c;
  end

  assign parser_rst = close_c | core_request_q;

  // Requests, management to core
  logic in_wr_ready;

  fxc_async_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_in_fifo (
    .wr_clk   (mgmt_clk),
    .wr_rst   (ack_m),
    .wr_valid (pkt_in_valid & port_open),
    .wr_ready (in_wr_ready),
    .wr_data  (pkt_in_data),
    .rd_clk   (clk),
    .rd_rst   (close_c),
    .rd_valid (request_valid),
    .rd_ready (request_ready),
    .rd_data  (request_data)
  );

  assign pkt_in_ready = in_wr_ready & port_open;

  // Responses, core to management
  logic out_rd_valid;

  fxc_async_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_out_fifo (
    .wr_clk   (clk),
    .wr_rst   (close_c),
    .wr_valid (response_valid),
    .wr_ready (response_ready),
    .wr_data  (response_data),
    .rd_clk   (mgmt_clk),
    .rd_rst   (ack_m),
    .rd_valid (out_rd_valid),
    .rd_ready (pkt_out_ready & port_open),
    .rd_data  (pkt_out_data)
  );

  assign pkt_out_valid = out_rd_valid & port_open;

endmodule
