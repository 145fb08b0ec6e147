// Scan shift through every chain of the stitched tile or top netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 17;
  localparam int MGMT_CHAIN = 16;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH = 8;

  // Chain table

  int chain_count;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("scan_chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL  the chain table gives %0d chains, the design has %0d", chain_count, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN SHIFT FAIL  chain %0d is missing from the chain table", chain);
      end
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_LENGTH) begin
        $fatal(1, "SCAN SHIFT FAIL  chain %0d has length %0d", chain, length[chain]);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Clocks, both at 100 MHz
  // mgmt_clk runs a quarter period behind clk, so that each chain is driven
  // and sampled on its own clock.
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  initial forever #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 mgmt_clk = ~mgmt_clk;
  end

  // Design in shift mode
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TILE
  fxc_tile dut (
    .clk           (clk),
    .rst           (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tres_in       ('0),
    .tres_in_valid (1'b0),
    .fres_in       ('0),
    .fres_in_valid (1'b0),
    .err_in        ('0),
    .err_in_valid  (1'b0),
    .tdec_valid    (1'b0),
    .tdec_data     ('0),
    .fdec_valid    (1'b0),
    .fdec_data     ('0),
    .cfg_mu        ('0),
    .cfg_freeze    (1'b0),
    .rdbk_tap      ('0),
    .tres_out      (),
    .tres_out_valid(),
    .fres_out      (),
    .fres_out_valid(),
    .err_out       (),
    .err_out_valid (),
    .rdbk_coef     ()
  );
`else
  fxc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (1'b1),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .cs_valid      (),
    .cs_data       (),
    .fdec_valid    (1'b0),
    .fdec_data     ('0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (),
    .pkt_in_data   ('0),
    .pkt_out_valid (),
    .pkt_out_ready (1'b0),
    .pkt_out_data  (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Shift
  // Each chain gets its own pseudo-random pattern, one bit per falling edge
  // of its clock, and scan_out is sampled at the same falling edge. Bit k in
  // comes out at sample k + length, inverted once per flop.
  bit   pattern  [CHAINS][MAX_LENGTH];
  logic observed [CHAINS][MAX_LENGTH];
  int   finished = 0;

  function automatic bit next_bit(ref bit [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  task automatic shift_chain(int chain);
    bit [31:0] state;
    int cycles;
    state = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
    cycles = longest + EXTRA_BITS;
    for (int k = 0; k < cycles; k++) begin
`ifdef SCAN_TILE
      @(negedge clk);
`else
      if (chain == MGMT_CHAIN) @(negedge mgmt_clk);
      else @(negedge clk);
`endif
      observed[chain][k] = scan_out[chain];
      pattern[chain][k] = next_bit(state);
      scan_in[chain] = pattern[chain][k];
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int number = chain;
      fork
        begin
          shift_chain(number);
          finished++;
        end
      join_none
    end
    wait (finished == CHAINS);
    check();
    $finish;
  end

  // Check
  // A chain passes when every sample from its length on equals the bit
  // shifted in that many cycles earlier, with the expected inversion. On a
  // miss, the lengths and inversions near the expected one are tried, so the
  // report says what the netlist does.
  function automatic int misses(int chain, int delay, bit flip, int cycles);
    int count = 0;
    for (int k = delay; k < cycles; k++) begin
      if (observed[chain][k] !== (pattern[chain][k - delay] ^ flip)) count++;
    end
    return count;
  endfunction

  task automatic check();
    int failures = 0;
    int cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count = misses(chain, length[chain], invert[chain], cycles);
      if (count == 0) begin
        $display("PASS  chain %2d: %0d bits out after %0d cycles, %s", chain,
                 cycles - length[chain], length[chain], invert[chain] ? "inverted" : "not inverted");
      end else begin
        string found = "no nearby length fits";
        failures++;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (delay > 0 && misses(chain, delay, flip[0], cycles) == 0) begin
              found = $sformatf("the netlist shifts %0d flops, %s", delay, flip ? "inverted" : "not inverted");
            end
          end
        end
        $display("FAIL  chain %2d: %0d of %0d bits wrong for %0d flops, %s; %s", chain, count,
                 cycles - length[chain], length[chain], invert[chain] ? "inverted" : "not inverted", found);
      end
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL  %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS  %0d chains", CHAINS);
    end
  endtask

endmodule
