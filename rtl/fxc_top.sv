// Far-end crosstalk canceller for four pairs. Twelve identical tiles form a
// four-by-three array in which row v cancels the other three pairs from victim
// pair v, with the residual and error chains running west to east. The shared
// units sit around the array: sample input and alignment FIFO in the west
// column, final decision input, output stage and error units in the east, and
// packet port, parser and reset in the south strip.

module fxc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // Samples in, cancelled samples out
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        cs_valid,
  output logic [47:0] cs_data,

  // Final decisions
  input  logic        fdec_valid,
  input  logic [15:0] fdec_data,

  // Packet port
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [15:0] pkt_in_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [15:0] pkt_out_data,

  // Scan
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  // Reset
  logic       rst_a;
  logic [3:0] rst_b_row;
  logic       rst_b_west;
  logic       rst_b_east;

  fxc_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_a      (rst_a),
    .rst_b_row  (rst_b_row),
    .rst_b_west (rst_b_west),
    .rst_b_east (rst_b_east)
  );

  // Row chains. Index 0 is the launch into column 0, index j + 1 the output
  // of column j.
  logic [3:0][3:0][26:0] tres;
  logic [3:0][3:0]       tres_valid;
  logic [3:0][3:0][26:0] fres;
  logic [3:0][3:0]       fres_valid;
  logic [3:0][3:0][11:0] err;
  logic [3:0][3:0]       err_valid;
  // verilator lint_on UNUSEDSIGNAL

  // Tile pins, by tile number
  logic [11:0]       tile_tdec_valid;
  logic [11:0][3:0]  tile_tdec_data;
  logic [11:0]       tile_fdec_valid;
  logic [11:0][3:0]  tile_fdec_data;
  logic [11:0][3:0]  tile_mu;
  logic [11:0]       tile_freeze;
  logic [4:0]        rdbk_tap;
  logic [11:0][15:0] rdbk_coef;
  logic [11:0][3:0]  tile_scan_in;
  logic [11:0][3:0]  tile_scan_out;

  // Sample input and alignment, west
  logic             sample_valid;
  logic [47:0]      sample_data;
  logic [3:0]       tres_launch_valid;
  logic [3:0][26:0] tres_launch;
  logic             pop_request;
  logic [3:0]       fres_launch_valid;
  logic [3:0][26:0] fres_launch;
  logic             overflow;
  logic             underflow;

  fxc_sample_input u_sample_input (
    .clk             (clk),
    .rst             (rst_b_west),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .port_valid      (sample_valid),
    .port_data       (sample_data),
    .tile_tdec_valid (tile_tdec_valid),
    .tile_tdec_data  (tile_tdec_data),
    .tres_valid      (tres_launch_valid),
    .tres            (tres_launch)
  );

  fxc_align_fifo u_align_fifo (
    .clk         (clk),
    .rst         (rst_b_west),
    .scan_en     (scan_en),
    .write_valid (sample_valid),
    .write_data  (sample_data),
    .pop_request (pop_request),
    .fres_valid  (fres_launch_valid),
    .fres        (fres_launch),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  // Final decisions, output and errors, east
  logic [3:0][3:0] victim_u;

  fxc_final_input u_final_input (
    .clk             (clk),
    .rst             (rst_b_east),
    .fdec_valid      (fdec_valid),
    .fdec_data       (fdec_data),
    .tile_fdec_valid (tile_fdec_valid),
    .tile_fdec_data  (tile_fdec_data),
    .pop_request     (pop_request),
    .victim_u        (victim_u)
  );

  logic [3:0]       row_tres_valid;
  logic [3:0][26:0] row_tres;

  for (genvar v = 0; v < 4; v++) begin : g_row
    assign tres[v][0] = tres_launch[v];
    assign tres_valid[v][0] = tres_launch_valid[v];
    assign fres[v][0] = fres_launch[v];
    assign fres_valid[v][0] = fres_launch_valid[v];
    assign row_tres[v] = tres[v][3];
    assign row_tres_valid[v] = tres_valid[v][3];
  end

  fxc_output_stage u_output_stage (
    .clk        (clk),
    .rst        (rst_b_east),
    .tres_valid (row_tres_valid),
    .tres       (row_tres),
    .cs_valid   (cs_valid),
    .cs_data    (cs_data)
  );

  fxc_error_unit u_error_unit_r0 (
    .clk        (clk),
    .rst        (rst_b_row[0]),
    .fres_valid (fres_valid[0][3]),
    .fres       (fres[0][3]),
    .victim_u   (victim_u[0]),
    .err_valid  (err_valid[0][0]),
    .err        (err[0][0])
  );

  fxc_error_unit u_error_unit_r1 (
    .clk        (clk),
    .rst        (rst_b_row[1]),
    .fres_valid (fres_valid[1][3]),
    .fres       (fres[1][3]),
    .victim_u   (victim_u[1]),
    .err_valid  (err_valid[1][0]),
    .err        (err[1][0])
  );

  fxc_error_unit u_error_unit_r2 (
    .clk        (clk),
    .rst        (rst_b_row[2]),
    .fres_valid (fres_valid[2][3]),
    .fres       (fres[2][3]),
    .victim_u   (victim_u[2]),
    .err_valid  (err_valid[2][0]),
    .err        (err[2][0])
  );

  fxc_error_unit u_error_unit_r3 (
    .clk        (clk),
    .rst        (rst_b_row[3]),
    .fres_valid (fres_valid[3][3]),
    .fres       (fres[3][3]),
    .victim_u   (victim_u[3]),
    .err_valid  (err_valid[3][0]),
    .err        (err[3][0])
  );

  // Packet port and parser, south
  logic        parser_rst;
  logic        request_valid;
  logic        request_ready;
  logic [15:0] request_data;
  logic        response_valid;
  logic        response_ready;
  logic [15:0] response_data;

  fxc_packet_port u_packet_port (
    .clk            (clk),
    .core_rst       (rst_a),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (mgmt_rst_n),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready),
    .pkt_out_data   (pkt_out_data),
    .parser_rst     (parser_rst),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data)
  );

  fxc_parser u_parser (
    .clk            (clk),
    .rst            (parser_rst),
    .cfg_rst        (rst_a),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .overflow       (overflow),
    .underflow      (underflow),
    .tile_mu        (tile_mu),
    .tile_freeze    (tile_freeze),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef)
  );

  // Scan. Top chain c runs through tile chains 3c to 3c + 2, where tile chain
  // n is chain n % 4 of tile n / 4. Chain 16 is made of mgmt_clk flops only
  // and is added with the top segments, so its output is tied off here.
  logic [47:0] chain_in;
  logic [47:0] chain_out;

  for (genvar c = 0; c < 16; c++) begin : g_scan
    assign chain_in[3*c] = scan_in[c];
    assign chain_in[3*c+1] = chain_out[3*c];
    assign chain_in[3*c+2] = chain_out[3*c+1];
    assign scan_out[c] = chain_out[3*c+2];
  end

  assign scan_out[16] = 1'b0;
  assign tile_scan_in = chain_in;
  assign chain_out = tile_scan_out;

  // Tiles
  fxc_tile u_tile_r0_c0 (
    .clk            (clk),
    .rst            (rst_b_row[0]),
    .tres_in        (tres[0][0]),
    .tres_in_valid  (tres_valid[0][0]),
    .fres_in        (fres[0][0]),
    .fres_in_valid  (fres_valid[0][0]),
    .err_in         (err[0][0]),
    .err_in_valid   (err_valid[0][0]),
    .tres_out       (tres[0][1]),
    .tres_out_valid (tres_valid[0][1]),
    .fres_out       (fres[0][1]),
    .fres_out_valid (fres_valid[0][1]),
    .err_out        (err[0][1]),
    .err_out_valid  (err_valid[0][1]),
    .tdec_valid     (tile_tdec_valid[0]),
    .tdec_data      (tile_tdec_data[0]),
    .fdec_valid     (tile_fdec_valid[0]),
    .fdec_data      (tile_fdec_data[0]),
    .cfg_mu         (tile_mu[0]),
    .cfg_freeze     (tile_freeze[0]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[0]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  fxc_tile u_tile_r0_c1 (
    .clk            (clk),
    .rst            (rst_b_row[0]),
    .tres_in        (tres[0][1]),
    .tres_in_valid  (tres_valid[0][1]),
    .fres_in        (fres[0][1]),
    .fres_in_valid  (fres_valid[0][1]),
    .err_in         (err[0][1]),
    .err_in_valid   (err_valid[0][1]),
    .tres_out       (tres[0][2]),
    .tres_out_valid (tres_valid[0][2]),
    .fres_out       (fres[0][2]),
    .fres_out_valid (fres_valid[0][2]),
    .err_out        (err[0][2]),
    .err_out_valid  (err_valid[0][2]),
    .tdec_valid     (tile_tdec_valid[1]),
    .tdec_data      (tile_tdec_data[1]),
    .fdec_valid     (tile_fdec_valid[1]),
    .fdec_data      (tile_fdec_data[1]),
    .cfg_mu         (tile_mu[1]),
    .cfg_freeze     (tile_freeze[1]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  fxc_tile u_tile_r0_c2 (
    .clk            (clk),
    .rst            (rst_b_row[0]),
    .tres_in        (tres[0][2]),
    .tres_in_valid  (tres_valid[0][2]),
    .fres_in        (fres[0][2]),
    .fres_in_valid  (fres_valid[0][2]),
    .err_in         (err[0][2]),
    .err_in_valid   (err_valid[0][2]),
    .tres_out       (tres[0][3]),
    .tres_out_valid (tres_valid[0][3]),
    .fres_out       (fres[0][3]),
    .fres_out_valid (fres_valid[0][3]),
    .err_out        (err[0][3]),
    .err_out_valid  (err_valid[0][3]),
    .tdec_valid     (tile_tdec_valid[2]),
    .tdec_data      (tile_tdec_data[2]),
    .fdec_valid     (tile_fdec_valid[2]),
    .fdec_data      (tile_fdec_data[2]),
    .cfg_mu         (tile_mu[2]),
    .cfg_freeze     (tile_freeze[2]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  fxc_tile u_tile_r1_c0 (
    .clk            (clk),
    .rst            (rst_b_row[1]),
    .tres_in        (tres[1][0]),
    .tres_in_valid  (tres_valid[1][0]),
    .fres_in        (fres[1][0]),
    .fres_in_valid  (fres_valid[1][0]),
    .err_in         (err[1][0]),
    .err_in_valid   (err_valid[1][0]),
    .tres_out       (tres[1][1]),
    .tres_out_valid (tres_valid[1][1]),
    .fres_out       (fres[1][1]),
    .fres_out_valid (fres_valid[1][1]),
    .err_out        (err[1][1]),
    .err_out_valid  (err_valid[1][1]),
    .tdec_valid     (tile_tdec_valid[3]),
    .tdec_data      (tile_tdec_data[3]),
    .fdec_valid     (tile_fdec_valid[3]),
    .fdec_data      (tile_fdec_data[3]),
    .cfg_mu         (tile_mu[3]),
    .cfg_freeze     (tile_freeze[3]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  fxc_tile u_tile_r1_c1 (
    .clk            (clk),
    .rst            (rst_b_row[1]),
    .tres_in        (tres[1][1]),
    .tres_in_valid  (tres_valid[1][1]),
    .fres_in        (fres[1][1]),
    .fres_in_valid  (fres_valid[1][1]),
    .err_in         (err[1][1]),
    .err_in_valid   (err_valid[1][1]),
    .tres_out       (tres[1][2]),
    .tres_out_valid (tres_valid[1][2]),
    .fres_out       (fres[1][2]),
    .fres_out_valid (fres_valid[1][2]),
    .err_out        (err[1][2]),
    .err_out_valid  (err_valid[1][2]),
    .tdec_valid     (tile_tdec_valid[4]),
    .tdec_data      (tile_tdec_data[4]),
    .fdec_valid     (tile_fdec_valid[4]),
    .fdec_data      (tile_fdec_data[4]),
    .cfg_mu         (tile_mu[4]),
    .cfg_freeze     (tile_freeze[4]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  fxc_tile u_tile_r1_c2 (
    .clk            (clk),
    .rst            (rst_b_row[1]),
    .tres_in        (tres[1][2]),
    .tres_in_valid  (tres_valid[1][2]),
    .fres_in        (fres[1][2]),
    .fres_in_valid  (fres_valid[1][2]),
    .err_in         (err[1][2]),
    .err_in_valid   (err_valid[1][2]),
    .tres_out       (tres[1][3]),
    .tres_out_valid (tres_valid[1][3]),
    .fres_out       (fres[1][3]),
    .fres_out_valid (fres_valid[1][3]),
    .err_out        (err[1][3]),
    .err_out_valid  (err_valid[1][3]),
    .tdec_valid     (tile_tdec_valid[5]),
    .tdec_data      (tile_tdec_data[5]),
    .fdec_valid     (tile_fdec_valid[5]),
    .fdec_data      (tile_fdec_data[5]),
    .cfg_mu         (tile_mu[5]),
    .cfg_freeze     (tile_freeze[5]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  fxc_tile u_tile_r2_c0 (
    .clk            (clk),
    .rst            (rst_b_row[2]),
    .tres_in        (tres[2][0]),
    .tres_in_valid  (tres_valid[2][0]),
    .fres_in        (fres[2][0]),
    .fres_in_valid  (fres_valid[2][0]),
    .err_in         (err[2][0]),
    .err_in_valid   (err_valid[2][0]),
    .tres_out       (tres[2][1]),
    .tres_out_valid (tres_valid[2][1]),
    .fres_out       (fres[2][1]),
    .fres_out_valid (fres_valid[2][1]),
    .err_out        (err[2][1]),
    .err_out_valid  (err_valid[2][1]),
    .tdec_valid     (tile_tdec_valid[6]),
    .tdec_data      (tile_tdec_data[6]),
    .fdec_valid     (tile_fdec_valid[6]),
    .fdec_data      (tile_fdec_data[6]),
    .cfg_mu         (tile_mu[6]),
    .cfg_freeze     (tile_freeze[6]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  fxc_tile u_tile_r2_c1 (
    .clk            (clk),
    .rst            (rst_b_row[2]),
    .tres_in        (tres[2][1]),
    .tres_in_valid  (tres_valid[2][1]),
    .fres_in        (fres[2][1]),
    .fres_in_valid  (fres_valid[2][1]),
    .err_in         (err[2][1]),
    .err_in_valid   (err_valid[2][1]),
    .tres_out       (tres[2][2]),
    .tres_out_valid (tres_valid[2][2]),
    .fres_out       (fres[2][2]),
    .fres_out_valid (fres_valid[2][2]),
    .err_out        (err[2][2]),
    .err_out_valid  (err_valid[2][2]),
    .tdec_valid     (tile_tdec_valid[7]),
    .tdec_data      (tile_tdec_data[7]),
    .fdec_valid     (tile_fdec_valid[7]),
    .fdec_data      (tile_fdec_data[7]),
    .cfg_mu         (tile_mu[7]),
    .cfg_freeze     (tile_freeze[7]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  fxc_tile u_tile_r2_c2 (
    .clk            (clk),
    .rst            (rst_b_row[2]),
    .tres_in        (tres[2][2]),
    .tres_in_valid  (tres_valid[2][2]),
    .fres_in        (fres[2][2]),
    .fres_in_valid  (fres_valid[2][2]),
    .err_in         (err[2][2]),
    .err_in_valid   (err_valid[2][2]),
    .tres_out       (tres[2][3]),
    .tres_out_valid (tres_valid[2][3]),
    .fres_out       (fres[2][3]),
    .fres_out_valid (fres_valid[2][3]),
    .err_out        (err[2][3]),
    .err_out_valid  (err_valid[2][3]),
    .tdec_valid     (tile_tdec_valid[8]),
    .tdec_data      (tile_tdec_data[8]),
    .fdec_valid     (tile_fdec_valid[8]),
    .fdec_data      (tile_fdec_data[8]),
    .cfg_mu         (tile_mu[8]),
    .cfg_freeze     (tile_freeze[8]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[8]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[8]),
    .scan_out       (tile_scan_out[8])
  );

  fxc_tile u_tile_r3_c0 (
    .clk            (clk),
    .rst            (rst_b_row[3]),
    .tres_in        (tres[3][0]),
    .tres_in_valid  (tres_valid[3][0]),
    .fres_in        (fres[3][0]),
    .fres_in_valid  (fres_valid[3][0]),
    .err_in         (err[3][0]),
    .err_in_valid   (err_valid[3][0]),
    .tres_out       (tres[3][1]),
    .tres_out_valid (tres_valid[3][1]),
    .fres_out       (fres[3][1]),
    .fres_out_valid (fres_valid[3][1]),
    .err_out        (err[3][1]),
    .err_out_valid  (err_valid[3][1]),
    .tdec_valid     (tile_tdec_valid[9]),
    .tdec_data      (tile_tdec_data[9]),
    .fdec_valid     (tile_fdec_valid[9]),
    .fdec_data      (tile_fdec_data[9]),
    .cfg_mu         (tile_mu[9]),
    .cfg_freeze     (tile_freeze[9]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[9]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[9]),
    .scan_out       (tile_scan_out[9])
  );

  fxc_tile u_tile_r3_c1 (
    .clk            (clk),
    .rst            (rst_b_row[3]),
    .tres_in        (tres[3][1]),
    .tres_in_valid  (tres_valid[3][1]),
    .fres_in        (fres[3][1]),
    .fres_in_valid  (fres_valid[3][1]),
    .err_in         (err[3][1]),
    .err_in_valid   (err_valid[3][1]),
    .tres_out       (tres[3][2]),
    .tres_out_valid (tres_valid[3][2]),
    .fres_out       (fres[3][2]),
    .fres_out_valid (fres_valid[3][2]),
    .err_out        (err[3][2]),
    .err_out_valid  (err_valid[3][2]),
    .tdec_valid     (tile_tdec_valid[10]),
    .tdec_data      (tile_tdec_data[10]),
    .fdec_valid     (tile_fdec_valid[10]),
    .fdec_data      (tile_fdec_data[10]),
    .cfg_mu         (tile_mu[10]),
    .cfg_freeze     (tile_freeze[10]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[10]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[10]),
    .scan_out       (tile_scan_out[10])
  );

  fxc_tile u_tile_r3_c2 (
    .clk            (clk),
    .rst            (rst_b_row[3]),
    .tres_in        (tres[3][2]),
    .tres_in_valid  (tres_valid[3][2]),
    .fres_in        (fres[3][2]),
    .fres_in_valid  (fres_valid[3][2]),
    .err_in         (err[3][2]),
    .err_in_valid   (err_valid[3][2]),
    .tres_out       (tres[3][3]),
    .tres_out_valid (tres_valid[3][3]),
    .fres_out       (fres[3][3]),
    .fres_out_valid (fres_valid[3][3]),
    .err_out        (err[3][3]),
    .err_out_valid  (err_valid[3][3]),
    .tdec_valid     (tile_tdec_valid[11]),
    .tdec_data      (tile_tdec_data[11]),
    .fdec_valid     (tile_fdec_valid[11]),
    .fdec_data      (tile_fdec_data[11]),
    .cfg_mu         (tile_mu[11]),
    .cfg_freeze     (tile_freeze[11]),
    .rdbk_tap       (rdbk_tap),
    .rdbk_coef      (rdbk_coef[11]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[11]),
    .scan_out       (tile_scan_out[11])
  );

endmodule
