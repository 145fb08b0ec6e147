// Four-state reset of fxc_top: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module x_reset_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 400;

  // Clocks
  // 1 GHz and 250 MHz, with mgmt_clk off the core clock's edges.
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  initial forever #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #2 mgmt_clk = ~mgmt_clk;
  end

  // Design
  // Every input but the clocks, the resets and scan_en starts unknown.
  // scan_en selects the mode and is held in functional mode.
  logic        rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        smp_valid = 1'bx;
  logic [47:0] smp_data = 'x;
  logic        fdec_valid = 1'bx;
  logic [15:0] fdec_data = 'x;
  logic        pkt_in_valid = 1'bx;
  logic [15:0] pkt_in_data = 'x;
  logic        pkt_out_ready = 1'bx;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = 'x;

  wire        cs_valid;
  wire [47:0] cs_data;
  wire        pkt_in_ready;
  wire        pkt_out_valid;
  wire [15:0] pkt_out_data;
  wire [16:0] scan_out;

  fxc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .cs_valid      (cs_valid),
    .cs_data       (cs_data),
    .fdec_valid    (fdec_valid),
    .fdec_data     (fdec_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Resets
  // Each reset is held low for its shortest legal time, counted in edges of
  // its own clock, and released just after a falling edge.
  bit core_released = 0;
  bit mgmt_released = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    mgmt_released = 1;
  end

  // Traffic
  // Once its domain is out of reset, each input takes random known values,
  // changed on the falling edge of its clock, so the design runs.
  initial begin
    wait (core_released);
    forever begin
      @(negedge clk);
      smp_valid = ($urandom_range(4) != 0);
      smp_data = {$urandom, $urandom};
      fdec_valid = ($urandom_range(3) == 0);
      fdec_data = $urandom;
      scan_in = $urandom;
    end
  end

  initial begin
    wait (mgmt_released);
    forever begin
      @(negedge mgmt_clk);
      pkt_in_valid = $urandom_range(1);
      pkt_in_data = $urandom;
      pkt_out_ready = $urandom_range(1);
    end
  end

  // Check
  // The outputs are sampled on every falling edge of clk, from the first
  // rising edge of each clock after its reset was released. The packet
  // outputs are watched from the first clk edge after mgmt_rst_n rose.
  int unknown_core = 0;
  int unknown_packet = 0;
  int samples = 0;
  string first_miss = "";

  initial begin
    wait (core_released);
    @(posedge clk);
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      samples++;
      if ($isunknown(cs_valid)) begin
        unknown_core++;
        if (first_miss == "") first_miss = $sformatf("cs_valid is %b at %0t", cs_valid, $time);
      end
      if (mgmt_released && ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))) begin
        unknown_packet++;
        if (first_miss == "") begin
          first_miss = $sformatf("pkt_in_ready %b, pkt_out_valid %b at %0t", pkt_in_ready, pkt_out_valid, $time);
        end
      end
    end

    if (unknown_core + unknown_packet > 0) begin
      $error("X RESET FAIL  %0d of %0d samples of cs_valid and %0d of pkt_in_ready or pkt_out_valid unknown, first: %s",
             unknown_core, samples, unknown_packet, first_miss);
    end else begin
      $display("X RESET PASS  cs_valid, pkt_in_ready and pkt_out_valid known in all %0d samples after reset", samples);
    end
    $finish;
  end

endmodule
