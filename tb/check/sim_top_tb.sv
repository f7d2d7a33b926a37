// ============================================================================
// sim_top_tb.sv : reset and divider-phase runs of yuma_msch
// ============================================================================

`timescale 1ns/1ps

module sim_top_tb;

  localparam real CORE_PERIOD_NS  = 1.111;
  localparam real PASS_PERIOD_NS  = 1.0;
  localparam real PASS_OFFSET_NS  = 0.318;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  CHANNELS        = 8;
  localparam int  CHAINS          = 73;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name;
  int unsigned power_on_cycles;
  int unsigned lead_cycles;
  int unsigned check_cycles;
  int unsigned shift_cycles;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("power_on_cycles=%d", power_on_cycles)) begin
      power_on_cycles = 16;
    end
    if (!$value$plusargs("lead_cycles=%d", lead_cycles)) begin
      lead_cycles = 0;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 800;
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 1300;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_core runs at 900 MHz, or at the shift rate while shift_clock is set.
  // clk_pass follows clk_core during shift, so that its chain shifts too.
  logic clk_core;
  logic clk_pass;
  logic clk_pass_free;
  logic shift_clock;

  initial begin
    shift_clock = 1'b0;
    clk_core    = 1'b0;
    forever begin
      #((shift_clock ? SHIFT_PERIOD_NS : CORE_PERIOD_NS) / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_pass_free = 1'b0;
    #(PASS_OFFSET_NS);
    forever begin
      #(PASS_PERIOD_NS / 2.0);
      clk_pass_free = ~clk_pass_free;
    end
  end

  assign clk_pass = shift_clock ? clk_core : clk_pass_free;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                    rst_core_n;
  logic                    rst_reg_n;
  logic                    rst_pass_n;
  logic                    test_mode;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  wire  [CHAINS-1:0]       scan_out;

  wire                     host_in_ready;
  wire                     host_out_valid;
  wire  [255:0]            host_out_data;
  wire  [11:0]             host_out_tag;
  wire  [1:0]              host_out_kind;
  wire  [1:0]              host_out_status;
  wire  [CHANNELS-1:0]     host_rd_credit;
  wire  [CHANNELS-1:0]     host_wr_credit;
  wire                     host_in_reset;
  wire                     reg_clk;
  wire                     reg_ack;
  wire  [31:0]             reg_rdata;
  wire  [287:0]            pass_out;

  wire  [CHANNELS-1:0]     phy_clk_media;
  wire  [CHANNELS-1:0]     phy_clk_ca;
  wire  [CHANNELS-1:0]     phy_wvalid;
  wire  [CHANNELS*64-1:0]  phy_wdata;
  wire  [CHANNELS*24-1:0]  phy_cmd;

  // Idle inputs: no host traffic, no register access, no read beats.
  yuma_msch dut (
    .clk_core        (clk_core),
    .clk_pass        (clk_pass),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .rst_pass_n      (rst_pass_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_in_valid   (1'b0),
    .host_in_ready   (host_in_ready),
    .host_in_data    (256'd0),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (1'b1),
    .host_out_data   (host_out_data),
    .host_out_tag    (host_out_tag),
    .host_out_kind   (host_out_kind),
    .host_out_status (host_out_status),
    .host_rd_credit  (host_rd_credit),
    .host_wr_credit  (host_wr_credit),
    .host_in_reset   (host_in_reset),
    .reg_clk         (reg_clk),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_rdata       (reg_rdata),
    .pass_in         (288'd0),
    .pass_out        (pass_out),
    .phy0_clk_media  (phy_clk_media[0]), .phy0_clk_ca (phy_clk_ca[0]), .phy0_rdata (64'd0), .phy0_rvalid (1'b0),
    .phy0_wdata      (phy_wdata[0*64 +: 64]), .phy0_wvalid (phy_wvalid[0]), .phy0_cmd (phy_cmd[0*24 +: 24]),
    .phy1_clk_media  (phy_clk_media[1]), .phy1_clk_ca (phy_clk_ca[1]), .phy1_rdata (64'd0), .phy1_rvalid (1'b0),
    .phy1_wdata      (phy_wdata[1*64 +: 64]), .phy1_wvalid (phy_wvalid[1]), .phy1_cmd (phy_cmd[1*24 +: 24]),
    .phy2_clk_media  (phy_clk_media[2]), .phy2_clk_ca (phy_clk_ca[2]), .phy2_rdata (64'd0), .phy2_rvalid (1'b0),
    .phy2_wdata      (phy_wdata[2*64 +: 64]), .phy2_wvalid (phy_wvalid[2]), .phy2_cmd (phy_cmd[2*24 +: 24]),
    .phy3_clk_media  (phy_clk_media[3]), .phy3_clk_ca (phy_clk_ca[3]), .phy3_rdata (64'd0), .phy3_rvalid (1'b0),
    .phy3_wdata      (phy_wdata[3*64 +: 64]), .phy3_wvalid (phy_wvalid[3]), .phy3_cmd (phy_cmd[3*24 +: 24]),
    .phy4_clk_media  (phy_clk_media[4]), .phy4_clk_ca (phy_clk_ca[4]), .phy4_rdata (64'd0), .phy4_rvalid (1'b0),
    .phy4_wdata      (phy_wdata[4*64 +: 64]), .phy4_wvalid (phy_wvalid[4]), .phy4_cmd (phy_cmd[4*24 +: 24]),
    .phy5_clk_media  (phy_clk_media[5]), .phy5_clk_ca (phy_clk_ca[5]), .phy5_rdata (64'd0), .phy5_rvalid (1'b0),
    .phy5_wdata      (phy_wdata[5*64 +: 64]), .phy5_wvalid (phy_wvalid[5]), .phy5_cmd (phy_cmd[5*24 +: 24]),
    .phy6_clk_media  (phy_clk_media[6]), .phy6_clk_ca (phy_clk_ca[6]), .phy6_rdata (64'd0), .phy6_rvalid (1'b0),
    .phy6_wdata      (phy_wdata[6*64 +: 64]), .phy6_wvalid (phy_wvalid[6]), .phy6_cmd (phy_cmd[6*24 +: 24]),
    .phy7_clk_media  (phy_clk_media[7]), .phy7_clk_ca (phy_clk_ca[7]), .phy7_rdata (64'd0), .phy7_rvalid (1'b0),
    .phy7_wdata      (phy_wdata[7*64 +: 64]), .phy7_wvalid (phy_wvalid[7]), .phy7_cmd (phy_cmd[7*24 +: 24])
  );

  // ==========================================================================
  // Internal divided clocks
  // ==========================================================================
  // The bypass mux outputs of the nine dividers, read through a probe module
  // that the divider check writes for the RTL or the netlists.
  // The probes also give each divider's clear register, the reset of each
  // divided clock's registers (1 while asserted) and the values of those
  // registers, in widths that the divider check passes in.
`ifndef MEDIA_REGISTERS
  `define MEDIA_REGISTERS 1
  `define CA_REGISTERS    1
  `define REG_REGISTERS   1
`endif

  wire [CHANNELS-1:0]                       internal_media;
  wire [CHANNELS-1:0]                       internal_ca;
  wire                                      internal_reg;
  wire [CHANNELS-1:0]                       chan_clear;
  wire [CHANNELS-1:0]                       chan_reset;
  wire                                      reg_clear;
  wire                                      reg_reset;
  wire [CHANNELS-1:0][`MEDIA_REGISTERS-1:0] media_state;
  wire [CHANNELS-1:0][`CA_REGISTERS-1:0]    ca_state;
  wire [`REG_REGISTERS-1:0]                 reg_state;

`ifdef DIVIDER_PROBES
  sim_divider_probes u_probes (
    .media       (internal_media),
    .ca          (internal_ca),
    .reg_pulse   (internal_reg),
    .chan_clear  (chan_clear),
    .chan_reset  (chan_reset),
    .reg_clear   (reg_clear),
    .reg_reset   (reg_reset),
    .media_state (media_state),
    .ca_state    (ca_state),
    .reg_state   (reg_state)
  );
`else
  assign internal_media = '0;
  assign internal_ca    = '0;
  assign internal_reg   = 1'b0;
  assign chan_clear     = '0;
  assign chan_reset     = '0;
  assign reg_clear      = 1'b0;
  assign reg_reset      = 1'b0;
  assign media_state    = '0;
  assign ca_state       = '0;
  assign reg_state      = '0;
`endif

  // ==========================================================================
  // Edge counter
  // ==========================================================================
  // edge_count is 1 at the first clk_core rising edge after the last event
  // that restarted it (reset release or scan exit).
  int unsigned edge_count;
  bit          count_edges;

  initial begin
    edge_count  = 0;
    count_edges = 1'b0;
  end

  always @(posedge clk_core) begin
    if (count_edges) begin
      edge_count <= edge_count + 1;
    end
  end

  task automatic restart_count();
    edge_count  = 0;
    count_edges = 1'b1;
  endtask

  task automatic wait_edges(input int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Power-on reset
  // ==========================================================================
  // From a random start the div_clear delay shift register and the three
  // clear registers hold random values, so a clear can come early. From the
  // 11th edge of a power-on all four hold the design's values, and pulses
  // under a clear are judged from the next edge on.
  localparam int CLEAR_KNOWN_EDGE = 11;
  bit            clear_judged;

  initial begin
    clear_judged = 1'b0;
  end

  // Asserted lead_cycles after time zero (0: from time zero) and released
  // between clock edges; the edge count then restarts.
  task automatic power_on();
    if (lead_cycles != 0) begin
      wait_edges(lead_cycles);
      #(CORE_PERIOD_NS / 4.0);
    end
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_pass_n = 1'b0;
    fork
      begin
        wait_edges(CLEAR_KNOWN_EDGE);
        #(CORE_PERIOD_NS / 2.0);
        clear_judged = 1'b1;
      end
    join_none
    wait_edges(power_on_cycles);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    rst_pass_n = 1'b1;
    restart_count();
  endtask

  initial begin
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    rst_pass_n = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // ==========================================================================
  // Reset run: control outputs known after the power-on sequence
  // ==========================================================================
  localparam int CONTROLS = 10;

  // Each control output group is padded to one width for the check.
  string         control_name  [CONTROLS];
  int unsigned   unknown_count [CONTROLS];
  int unsigned   first_unknown [CONTROLS];
  logic [1023:0] control_bits  [CONTROLS];
  int unsigned   reset_fall_edge;

  initial begin
    control_name[0] = "host_in_ready";
    control_name[1] = "host_out_valid";
    control_name[2] = "host_rd_credit";
    control_name[3] = "host_wr_credit";
    control_name[4] = "host_in_reset";
    control_name[5] = "reg_clk";
    control_name[6] = "reg_ack";
    control_name[7] = "phy_clk_media_ca";
    control_name[8] = "phy_wvalid";
    control_name[9] = "phy_cmd";
  end

  task automatic sample_controls();
    control_bits[0] = {1023'd0, host_in_ready};
    control_bits[1] = {1023'd0, host_out_valid};
    control_bits[2] = {1016'd0, host_rd_credit};
    control_bits[3] = {1016'd0, host_wr_credit};
    control_bits[4] = {1023'd0, host_in_reset};
    control_bits[5] = {1023'd0, reg_clk};
    control_bits[6] = {1023'd0, reg_ack};
    control_bits[7] = {1008'd0, phy_clk_ca, phy_clk_media};
    control_bits[8] = {1016'd0, phy_wvalid};
    control_bits[9] = {832'd0, phy_cmd};
  endtask

  // The front end leaves reset at edge 25 of the power-on release. The check
  // starts with the state after edge 26 and runs through the ABORT wait and
  // the initial credits.
  localparam int CHECK_FROM_EDGE = 26;

  task automatic run_reset();
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0;
    end
    reset_fall_edge = 0;
    power_on();
    wait_edges(CHECK_FROM_EDGE);

    // sampled in the middle of each cycle
    for (int unsigned cycle = 0; cycle < check_cycles; cycle++) begin
      #(CORE_PERIOD_NS / 2.0);
      sample_controls();
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_bits[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = edge_count;
          end
          unknown_count[i]++;
        end
      end
      if (reset_fall_edge == 0 && host_in_reset === 1'b0) begin
        reset_fall_edge = edge_count;
      end
      @(posedge clk_core);
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("RESET control %s unknown %0d first %0d", control_name[i], unknown_count[i], first_unknown[i]);
    end
    $display("RESET figure host_in_reset_fall_edge %0d", reset_fall_edge);
    $display("RESET figure checked_cycles %0d from_edge %0d", check_cycles, CHECK_FROM_EDGE);
    $display("RESET data host_out_data %0d reg_rdata %0d pass_out %0d phy_wdata %0d",
             $isunknown(host_out_data), $isunknown(reg_rdata), $isunknown(pass_out), $isunknown(phy_wdata));
  endtask

  // ==========================================================================
  // Divider run: nine dividers in phase with clk_core
  // ==========================================================================
  // Each divider's count is read from its forwarded clocks at the pins just
  // before a rising clk_core edge: {clk_ca, clk_media} of each channel, and
  // reg_clk as bit 1 of the ninth. The internal divided clocks are read a
  // quarter period after each rising edge, while a gated pulse is high.
  int unsigned phase_errors;
  int unsigned phase_checked;
  int          first_rise;

  function automatic logic [1:0] expected_count(input int unsigned sample_edge, input int unsigned zero_edge);
    if (sample_edge <= zero_edge) begin
      return 2'd0;
    end
    return 2'((sample_edge - zero_edge) % 4);
  endfunction

  // Pulses expected after edge sample_edge: bit 0 clk_media, bit 1 clk_ca
  // and clk_reg. A divided clock pulses on the edge that raises its
  // forwarded clock.
  function automatic logic [1:0] expected_pulse(input int unsigned sample_edge, input int unsigned zero_edge);
    logic [1:0] earlier;
    logic [1:0] later;
    if (sample_edge == 0) begin
      return 2'b00;
    end
    earlier = expected_count(sample_edge - 1, zero_edge);
    later   = expected_count(sample_edge, zero_edge);
    return later & ~earlier;
  endfunction

  // The counters are at 0 up to zero_edge.
  task automatic check_phase(input string where, input int unsigned count, input int unsigned zero_edge);
    logic [1:0]  expected;
    logic [1:0]  code;
    int unsigned after_edge;
    int          errors;
    int          internal_errors;
    errors          = 0;
    internal_errors = 0;
    first_rise      = -1;
    for (int unsigned sample = 0; sample < count; sample++) begin
      @(posedge clk_core);
      #(CORE_PERIOD_NS / 4.0);
      after_edge = edge_count;
      expected   = expected_pulse(after_edge, zero_edge);

      // While the counters are held at 0 the media gate stays enabled, so
      // clk_media pulses on every edge up to the release. Those pulses are
      // judged by the clear monitor below.
      for (int c = 0; c < CHANNELS; c++) begin
        code = {internal_ca[c], internal_media[c]};
        if (after_edge <= zero_edge) begin
          code[0] = expected[0];
        end
        if (code !== expected) begin
          if (internal_errors < 8) begin
            $display("DIVIDER mismatch %s edge %0d chan%0d internal {clk_ca, clk_media} %b expected %b", where, after_edge, c, code, expected);
          end
          internal_errors++;
        end
      end
      if (internal_reg !== expected[1]) begin
        if (internal_errors < 8) begin
          $display("DIVIDER mismatch %s edge %0d internal clk_reg %b expected %b", where, after_edge, internal_reg, expected[1]);
        end
        internal_errors++;
      end

      @(negedge clk_core);
      #(CORE_PERIOD_NS / 2.0 - 0.05);
      after_edge = edge_count;
      expected   = expected_count(after_edge, zero_edge);
      for (int c = 0; c < CHANNELS; c++) begin
        code = {phy_clk_ca[c], phy_clk_media[c]};
        if (code !== expected) begin
          if (errors < 8) begin
            $display("DIVIDER mismatch %s edge %0d phy%0d {clk_ca, clk_media} %b expected %b", where, after_edge, c, code, expected);
          end
          errors++;
        end
      end
      if (reg_clk !== expected[1]) begin
        if (errors < 8) begin
          $display("DIVIDER mismatch %s edge %0d reg_clk %b expected %b", where, after_edge, reg_clk, expected[1]);
        end
        errors++;
      end
      if (first_rise < 0 && phy_clk_media[0] === 1'b1) begin
        first_rise = after_edge;
      end
      phase_checked++;
    end
    phase_errors += errors + internal_errors;
    $display("DIVIDER phase %s edges %0d errors %0d internal_errors %0d first_media_rise_edge %0d",
             where, count, errors, internal_errors, first_rise);
  endtask

  // In test mode every forwarded and internal divided clock is clk_core.
  task automatic check_test_clocks(input int unsigned count);
    int errors;
    errors = 0;
    for (int unsigned sample = 0; sample < count; sample++) begin
      @(posedge clk_core);
      #(SHIFT_PERIOD_NS / 4.0);
      if (phy_clk_media !== {CHANNELS{1'b1}} || phy_clk_ca !== {CHANNELS{1'b1}} || reg_clk !== 1'b1 ||
          internal_media !== {CHANNELS{1'b1}} || internal_ca !== {CHANNELS{1'b1}} || internal_reg !== 1'b1) begin
        errors++;
      end
      @(negedge clk_core);
      #(SHIFT_PERIOD_NS / 4.0);
      if (phy_clk_media !== {CHANNELS{1'b0}} || phy_clk_ca !== {CHANNELS{1'b0}} || reg_clk !== 1'b0 ||
          internal_media !== {CHANNELS{1'b0}} || internal_ca !== {CHANNELS{1'b0}} || internal_reg !== 1'b0) begin
        errors++;
      end
    end
    phase_errors += errors;
    $display("DIVIDER test_clocks cycles %0d errors %0d", count, errors);
  endtask

  // Rising edges of the forwarded and internal clocks must fall on rising
  // clk_core edges.
  realtime core_rise;
  int      edge_errors;
  int      edge_checked;

  initial begin
    core_rise    = 0.0;
    edge_errors  = 0;
    edge_checked = 0;
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  localparam int DIVIDED_CLOCKS = 4 * CHANNELS + 2;

  wire [DIVIDED_CLOCKS-1:0] divided_clocks = {internal_reg, reg_clk, internal_ca, internal_media, phy_clk_ca, phy_clk_media};

  for (genvar c = 0; c < DIVIDED_CLOCKS; c++) begin : g_edges
    always @(posedge divided_clocks[c]) begin
      if (count_edges && !test_mode) begin
        edge_checked++;
        if ($realtime - core_rise > 0.1) begin
          edge_errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Divided-clock pulses while div_clear holds a counter
  // ==========================================================================
  // A divider whose clear register is set before a clk_core edge holds its
  // counter at 0 on that edge. An internal divided-clock pulse on such an
  // edge, outside test mode, must find the reset of that clock's registers
  // asserted and must leave every one of them as it was. The values before
  // the edge are taken at the falling edge ahead of it.
  localparam int CLEAR_DETAILS = 8;

  logic [CHANNELS-1:0]                       chan_clear_before;
  logic [CHANNELS-1:0]                       chan_reset_before;
  logic                                      reg_clear_before;
  logic                                      reg_reset_before;
  logic [CHANNELS-1:0][`MEDIA_REGISTERS-1:0] media_before;
  logic [CHANNELS-1:0][`CA_REGISTERS-1:0]    ca_before;
  logic [`REG_REGISTERS-1:0]                 reg_before;

  int unsigned clear_edges;
  int unsigned clear_media_pulses;
  int unsigned clear_ca_pulses;
  int unsigned clear_reg_pulses;
  int unsigned clear_outside_reset;
  int unsigned clear_changed_bits;
  int unsigned clear_details;

  task automatic clear_counts_start();
    clear_edges         = 0;
    clear_media_pulses  = 0;
    clear_ca_pulses     = 0;
    clear_reg_pulses    = 0;
    clear_outside_reset = 0;
    clear_changed_bits  = 0;
    clear_details       = 0;
  endtask

  initial begin
    clear_counts_start();
  end

  always @(negedge clk_core) begin
    chan_clear_before = chan_clear;
    chan_reset_before = chan_reset;
    reg_clear_before  = reg_clear;
    reg_reset_before  = reg_reset;
    media_before      = media_state;
    ca_before         = ca_state;
    reg_before        = reg_state;
  end

  task automatic clear_pulse(input string clock, input string where, input logic in_reset, input int unsigned changed);
    if (in_reset !== 1'b1) begin
      clear_outside_reset++;
    end
    clear_changed_bits += changed;
    if ((in_reset !== 1'b1 || changed != 0) && clear_details < CLEAR_DETAILS) begin
      $display("DIVIDER clear_pulse %s %s edge %0d ports_low %0d in_reset %0d changed_bits %0d",
               clock, where, edge_count, !rst_core_n && !rst_reg_n, in_reset, changed);
      clear_details++;
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    if (clear_judged && !test_mode) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_clear_before[c]) begin
          clear_edges++;
          if (internal_media[c]) begin
            clear_media_pulses++;
            clear_pulse("clk_media", $sformatf("chan%0d", c), chan_reset_before[c],
                        $countones(media_before[c] ^ media_state[c]));
          end
          if (internal_ca[c]) begin
            clear_ca_pulses++;
            clear_pulse("clk_ca", $sformatf("chan%0d", c), chan_reset_before[c],
                        $countones(ca_before[c] ^ ca_state[c]));
          end
        end
      end
      if (reg_clear_before) begin
        clear_edges++;
        if (internal_reg) begin
          clear_reg_pulses++;
          clear_pulse("clk_reg", "top", reg_reset_before, $countones(reg_before ^ reg_state));
        end
      end
    end
  end

  // counts since the last report, in dividers times edges
  task automatic clear_report(input string where);
    $display("DIVIDER clear %s edges %0d media_pulses %0d ca_pulses %0d reg_pulses %0d outside_reset %0d changed_bits %0d",
             where, clear_edges, clear_media_pulses, clear_ca_pulses, clear_reg_pulses, clear_outside_reset,
             clear_changed_bits);
    clear_counts_start();
  endtask

  // One port reset alone, held for at least its minimum length from a random
  // clk_core edge, while every divider is checked against the count that the
  // last clear started.
  task automatic reset_alone(input string name, input int unsigned zero_edge);
    int unsigned start;
    int unsigned cycles;
    start = 10 + $urandom_range(0, 40);
    fork
      check_phase(name, 200, zero_edge);
      begin
        wait_edges(start);
        #(CORE_PERIOD_NS / 4.0 + $urandom_range(0, 500) / 1000.0);
        if (name == "core_reset") begin
          cycles = 8 + $urandom_range(0, 8);
          $display("DIVIDER reset %s from_edge %0d clk_core_cycles %0d", name, edge_count, cycles);
          rst_core_n = 1'b0;
          wait_edges(cycles);
          #(CORE_PERIOD_NS / 4.0);
          rst_core_n = 1'b1;
        end else if (name == "reg_reset") begin
          cycles = 8 + $urandom_range(0, 8);
          $display("DIVIDER reset %s from_edge %0d clk_core_cycles %0d", name, edge_count, cycles);
          rst_reg_n = 1'b0;
          wait_edges(cycles);
          #(CORE_PERIOD_NS / 4.0);
          rst_reg_n = 1'b1;
        end else begin
          cycles = 4 + $urandom_range(0, 4);
          $display("DIVIDER reset %s from_edge %0d clk_pass_cycles %0d", name, edge_count, cycles);
          rst_pass_n = 1'b0;
          repeat (cycles) @(posedge clk_pass);
          #(PASS_PERIOD_NS / 4.0);
          rst_pass_n = 1'b1;
        end
      end
    join
  endtask

  // Stimulus. Each reset alone follows the power-on, then a random scan load
  // from a random divider phase, and a power-on reset after the test.
  task automatic run_dividers();
    phase_errors  = 0;
    phase_checked = 0;

    // power-on
    power_on();
    $display("DIVIDER step power_on");
    check_phase("power_on", 200, 5);
    clear_report("power_on");

    // each reset alone, the count running on from the power-on
    reset_alone("core_reset", 5);
    clear_report("core_reset");
    reset_alone("reg_reset", 5);
    clear_report("reg_reset");
    reset_alone("pass_reset", 5);
    clear_report("pass_reset");

    // random scan load
    wait_edges(2 + $urandom_range(0, 3));
    #(CORE_PERIOD_NS / 4.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_edges(4);
    #(CORE_PERIOD_NS / 4.0);
    shift_clock = 1'b1;
    check_test_clocks(8);
    for (int unsigned cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom() & 1;
      end
    end
    $display("DIVIDER step shift %0d", shift_cycles);

    // exit from test mode, between edges
    @(negedge clk_core);
    shift_clock = 1'b0;
    @(negedge clk_core);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    restart_count();
    check_phase("scan_exit", 200, 3);
    clear_report("scan_exit");

    // power-on reset after the test
    power_on();
    check_phase("power_on_after_scan", 200, 5);
    clear_report("power_on_after_scan");

    $display("DIVIDER edges checked %0d late %0d", edge_checked, edge_errors);
    $display("DIVIDER total errors %0d samples %0d", phase_errors, phase_checked);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    #0.001;
    void'($urandom(seed));
    if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "dividers") begin
      run_dividers();
    end else begin
      $display("RUN ERROR unknown test %s", test_name);
    end
    $display("RUN DONE %s", test_name);
    $finish;
  end

endmodule
