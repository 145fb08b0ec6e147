// Packet parser and configuration registers. Requests arrive as a header word
// and one argument word. The parser stores the pair, executes it in the next
// cycle, and stops taking words until any response has been written, so
// requests run strictly in order. Only a header has bit 15 set, in either
// direction, so a coefficient leaves as two bytes behind its header. The step and freeze registers of each tile
// reach the tile pins through two registers, the first of which also applies
// the freeze forced by a broken sample pairing.

module fxc_parser #(
  // Must equal the tile's TAPS, because the legal tap range is checked here
  parameter int TAPS = fxc_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              cfg_rst,

  input  logic              request_valid,
  output logic              request_ready,
  input  logic [15:0]       request_data,
  output logic              response_valid,
  input  logic              response_ready,
  output logic [15:0]       response_data,

  input  logic              overflow,
  input  logic              underflow,

  // Tile configuration and readback, by tile number
  output logic [11:0][3:0]  tile_mu,
  output logic [11:0]       tile_freeze,
  output logic [4:0]        rdbk_tap,
  input  logic [11:0][15:0] rdbk_coef
);

  localparam logic [2:0] OP_STEP = 3'd1;
  localparam logic [2:0] OP_FREEZE = 3'd2;
  localparam logic [2:0] OP_READ_COEF = 3'd3;
  localparam logic [2:0] OP_READ_STATUS = 3'd4;
  localparam logic [2:0] OP_CLEAR_STATUS = 3'd5;
  localparam logic [3:0] ALL_TILES = 4'd15;
  localparam logic [3:0] STEP_DEFAULT = 4'd12;
  localparam logic [3:0] STEP_MIN = 4'd3;

  // Tap register, tile tap register, tile readback register
  localparam int READ_LATENCY = 3;

  typedef enum logic [2:0] {
    WAIT_HEADER,
    WAIT_ARGUMENT,
    EXECUTE,
    READ_WAIT,
    SEND_HEADER,
    SEND_HIGH,
    SEND_DATA
  } state_t;

  state_t      state_q;
  logic [14:0] header_q;
  logic [4:0]  argument_q;
  logic [14:0] response_header_q;
  logic [15:0] response_word_q;
  logic        response_bytes_q;
  logic [3:0]  read_tile_q;
  logic [1:0]  wait_count_q;
  logic [4:0]  rdbk_tap_q;
  logic        malformed_q;
  logic        illegal_q;

  // Request fields
  logic [2:0] opcode;
  logic [3:0] tile;
  logic [7:0] tag;
  logic       one_tile;
  logic       every_tile;
  logic       legal;

  assign opcode = header_q[14:12];
  assign tile = header_q[11:8];
  assign tag = header_q[7:0];
  assign one_tile = tile < 4'd12;
  assign every_tile = tile == ALL_TILES;

  always_comb begin
    case (opcode)
      // Step exponents below STEP_MIN let the loop diverge.
      OP_STEP: begin
        legal = (one_tile | every_tile) && argument_q[3:0] >= STEP_MIN;
      end
      OP_FREEZE, OP_READ_STATUS, OP_CLEAR_STATUS: begin
        legal = one_tile | every_tile;
      end
      OP_READ_COEF: begin
        legal = one_tile && argument_q < 5'(TAPS);
      end
      default: begin
        legal = 1'b0;
      end
    endcase
  end

  // Status word
  logic        broken;
  logic [15:0] status;

  assign broken = overflow | underflow;
  assign status = {11'd0, broken, illegal_q, malformed_q, underflow, overflow};

  // Readback selection
  logic [15:0] selected_coef;

  always_comb begin
    selected_coef = '0;
    for (int t = 0; t < 12; t++) begin
      if (read_tile_q == 4'(t)) begin
        selected_coef = rdbk_coef[t];
      end
    end
  end

  // Request sequence
  logic take;
  logic executing;

  assign request_ready = state_q == WAIT_HEADER || state_q == WAIT_ARGUMENT;
  assign take = request_valid & request_ready;
  assign executing = state_q == EXECUTE && legal;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT_HEADER;
      malformed_q <= 1'b0;
      illegal_q <= 1'b0;
      rdbk_tap_q <= '0;
      wait_count_q <= '0;
    end else begin
      case (state_q)
        WAIT_HEADER: begin
          if (take) begin
            if (request_data[15]) begin
              state_q <= WAIT_ARGUMENT;
            end else begin
              malformed_q <= 1'b1;
            end
          end
        end

        // A second header replaces the first, which counts as malformed.
        WAIT_ARGUMENT: begin
          if (take) begin
            if (request_data[15]) begin
              malformed_q <= 1'b1;
            end else begin
              state_q <= EXECUTE;
            end
          end
        end

        EXECUTE: begin
          state_q <= WAIT_HEADER;
          if (!legal) begin
            illegal_q <= 1'b1;
          end else if (opcode == OP_READ_COEF) begin
            rdbk_tap_q <= argument_q;
            wait_count_q <= '0;
            state_q <= READ_WAIT;
          end else if (opcode == OP_READ_STATUS) begin
            state_q <= SEND_HEADER;
          end else if (opcode == OP_CLEAR_STATUS) begin
            malformed_q <= 1'b0;
            illegal_q <= 1'b0;
          end
        end

        READ_WAIT: begin
          wait_count_q <= wait_count_q + 1'b1;
          if (wait_count_q == 2'(READ_LATENCY - 1)) begin
            state_q <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          if (response_ready) begin
            state_q <= response_bytes_q ? SEND_HIGH : SEND_DATA;
          end
        end

        SEND_HIGH: begin
          if (response_ready) begin
            state_q <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          if (response_ready) begin
            state_q <= WAIT_HEADER;
          end
        end

        default: begin
          state_q <= WAIT_HEADER;
        end
      endcase
    end
  end

  // Request and response words
  always_ff @(posedge clk) begin
    if (take && request_data[15]) begin
      header_q <= request_data[14:0];
    end
    if (take && !request_data[15]) begin
      argument_q <= request_data[4:0];
    end

    if (executing && opcode == OP_READ_COEF) begin
      read_tile_q <= tile;
      response_header_q <= {OP_READ_COEF, tile, tag};
      response_bytes_q <= 1'b1;
    end
    if (executing && opcode == OP_READ_STATUS) begin
      response_header_q <= {OP_READ_STATUS, 4'd0, tag};
      response_word_q <= status;
      response_bytes_q <= 1'b0;
    end
    if (state_q == READ_WAIT && wait_count_q == 2'(READ_LATENCY - 1)) begin
      response_word_q <= selected_coef;
    end
  end

  // Response words
  assign response_valid = state_q == SEND_HEADER || state_q == SEND_HIGH || state_q == SEND_DATA;

  always_comb begin
    case (state_q)
      SEND_HEADER: response_data = {1'b1, response_header_q};
      SEND_HIGH: response_data = {8'd0, response_word_q[15:8]};
      default: response_data = response_bytes_q ? {8'd0, response_word_q[7:0]} : response_word_q;
    endcase
  end
  assign rdbk_tap = rdbk_tap_q;

  // Configuration registers, cleared by the core reset alone
  logic [11:0][3:0] step_q;
  logic [11:0]      freeze_q;

  for (genvar t = 0; t < 12; t++) begin : g_config
    logic addressed;

    assign addressed = every_tile || tile == 4'(t);

    always_ff @(posedge clk) begin
      if (cfg_rst) begin
        step_q[t] <= STEP_DEFAULT;
        freeze_q[t] <= 1'b0;
      end else if (executing && addressed) begin
        if (opcode == OP_STEP) begin
          step_q[t] <= argument_q[3:0];
        end
        if (opcode == OP_FREEZE) begin
          freeze_q[t] <= argument_q[0];
        end
      end
    end
  end

  // Tile pin registers. Both follow the configuration registers, which hold
  // their defaults through reset, so neither needs a reset of its own.
  logic [11:0][3:0] mu_stage_q;
  logic [11:0]      freeze_stage_q;
  logic [11:0][3:0] mu_pin_q;
  logic [11:0]      freeze_pin_q;

  always_ff @(posedge clk) begin
    mu_stage_q <= step_q;
    freeze_stage_q <= freeze_q | {12{broken}};
    mu_pin_q <= mu_stage_q;
    freeze_pin_q <= freeze_stage_q;
  end

  assign tile_mu = mu_pin_q;
  assign tile_freeze = freeze_pin_q;

endmodule
