// ============================================================================
// msch_tb_pkg.sv : testbench constants, error count and helpers
// ============================================================================

package msch_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Interface constants
  // --------------------------------------------------------------------------
  localparam int NUM_CHAN    = 8;
  localparam int NUM_BANK    = 8;
  localparam int RD_CREDITS  = 8;
  localparam int WR_CREDITS  = 32;
  localparam int NUM_TAGS    = 4096;
  localparam int PHY_RL      = 6;
  localparam int ABORT_WAIT  = 96;

  // longest wait from a PULSE's command edge to its VERIFY's, in clk_ca
  // cycles beyond T_PULSE
  localparam int VERIFY_SLACK = 19;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [1:0] KIND_RD_LO = 2'd0;
  localparam logic [1:0] KIND_RD_HI = 2'd1;
  localparam logic [1:0] KIND_WR    = 2'd2;

  localparam logic [2:0] CMD_NOP    = 3'd0;
  localparam logic [2:0] CMD_READ   = 3'd1;
  localparam logic [2:0] CMD_LOAD   = 3'd2;
  localparam logic [2:0] CMD_PULSE  = 3'd3;
  localparam logic [2:0] CMD_VERIFY = 3'd4;
  localparam logic [2:0] CMD_ABORT  = 3'd7;

  // register addresses and reset values
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_PULSE_LIMIT   = 8'h01;
  localparam logic [7:0] REG_SUSPEND_LIMIT = 8'h02;
  localparam logic [7:0] REG_WQ_HWM        = 8'h03;
  localparam logic [7:0] REG_T_PULSE       = 8'h04;
  localparam logic [7:0] REG_RESUME_WAIT   = 8'h05;
  localparam logic [7:0] REG_STATUS        = 8'h06;
  localparam logic [7:0] REG_PROT_ERR      = 8'h07;
  localparam logic [7:0] REG_CHAN_SUSPENDS = 8'h10;
  localparam logic [7:0] REG_CHAN_FAILS    = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h4D53_4348;

  // --------------------------------------------------------------------------
  // Host request
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [511:0] data;
    logic [23:0]  line;
    logic [11:0]  tag;
    logic [1:0]   opcode;
    logic         raw;
  } host_request_t;

  // --------------------------------------------------------------------------
  // Die settings and counters, shared by the eight die models
  // --------------------------------------------------------------------------
  int unsigned die_t_pulse;
  int unsigned die_need_mode;
  int unsigned die_need_max;
  int unsigned die_need_fixed;

  localparam int NEED_PER_BIT   = 0;
  localparam int NEED_PER_WRITE = 1;
  localparam int NEED_FIXED     = 2;

  int unsigned die_reads    [NUM_CHAN][NUM_BANK];
  int unsigned die_loads    [NUM_CHAN][NUM_BANK];
  int unsigned die_pulses   [NUM_CHAN][NUM_BANK];
  int unsigned die_verifies [NUM_CHAN][NUM_BANK];
  int unsigned die_suspends [NUM_CHAN][NUM_BANK];
  int unsigned die_aborts   [NUM_CHAN];
  int unsigned die_last_read_cycle [NUM_CHAN];
  logic [17:0] die_last_suspend_row [NUM_CHAN][NUM_BANK];
  bit          die_log_reads;
  logic [63:0] die_read_log [$];

  // command edges: the last LOAD, and the last VERIFY before a suspend's first READ
  int unsigned die_load_edge     [NUM_CHAN][NUM_BANK];
  int unsigned die_boundary_edge [NUM_CHAN][NUM_BANK];

  // clk_ca cycles from each PULSE to the VERIFY of its bank, while logged
  bit          die_log_gaps;
  logic [31:0] die_gap_log [$];

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int unsigned error_count;

  function automatic void tb_error(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("BENCH FAIL at %t: %s", $realtime, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Own generator, so that a run repeats from its +seed alone.
  logic [63:0] rng_state;

  function automatic void rng_seed(int unsigned seed);
    rng_state = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 ^ (seed * 32'd2654435761)};
    if (rng_state == 64'd0) begin
      rng_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] rand32();
    logic [63:0] x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [511:0] rand_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = rand32();
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  function automatic logic [2:0] chan_of(logic [23:0] line);
    return line[2:0] ^ line[8:6];
  endfunction

  function automatic logic [2:0] bank_of(logic [23:0] line);
    return line[5:3];
  endfunction

  function automatic logic [17:0] row_of(logic [23:0] line);
    return line[23:6];
  endfunction

  function automatic logic [23:0] make_line(logic [2:0] chan, logic [2:0] bank, logic [17:0] row);
    return {row, bank, row[2:0] ^ chan};
  endfunction

  // --------------------------------------------------------------------------
  // Initial die contents
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] initial_line(logic [2:0] chan, logic [2:0] bank, logic [17:0] row);
    logic [511:0] value;
    for (int i = 0; i < 8; i++) begin
      value[64*i +: 64] = mix64({37'd0, chan, bank, row, 3'(i)});
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Host request header
  // --------------------------------------------------------------------------
  function automatic logic [255:0] make_header(logic [1:0] opcode, logic [11:0] tag, logic [23:0] line);
    logic [255:0] flit;
    flit        = '0;
    flit[1:0]   = opcode;
    flit[15:4]  = tag;
    flit[55:32] = line;
    return flit;
  endfunction

endpackage
