// ============================================================================
// yuma_msch_tb.sv : self-checking top-level testbench of yuma_msch
// ============================================================================

module yuma_msch_tb;

  import msch_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and run settings
  // ==========================================================================
  localparam real PASS_PERIOD_NS = 1.0;
  localparam real PASS_OFFSET_NS = 0.318;

  // minimum reset lengths, in cycles of the reset's clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int POWER_ON_CYCLES   = 16;
  localparam int PASS_RESET_CYCLES = 4;

  real         period_ns;
  real         high_ns;
  real         low_ns;
  string       test_name;
  string       current_test;
  int unsigned seed;
  int unsigned watchdog_cycles;

  logic        clk_core;
  logic        clk_pass;
  int unsigned cycle;

  // run settings are read before the first clock edge is scheduled
  initial begin
    period_ns = 1.111;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    $timeformat(-9, 3, " ns", 0);
    error_count = 0;

    // halves on the 1 ps grid that add up to the period exactly
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    clk_core = 1'b0;
    #(low_ns);
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(low_ns);
    end
  end

  // clk_pass runs from its own source, offset from clk_core
  initial begin
    clk_pass = 1'b0;
    #(PASS_OFFSET_NS);
    forever begin
      clk_pass = 1'b1;
      #(PASS_PERIOD_NS / 2.0);
      clk_pass = 1'b0;
      #(PASS_PERIOD_NS / 2.0);
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          rst_core_n;
  logic          rst_reg_n;
  logic          rst_pass_n;
  logic          test_mode;
  logic          scan_en;
  logic [72:0]   scan_in;
  logic [72:0]   scan_out;

  logic          host_in_valid;
  logic          host_in_ready;
  logic [255:0]  host_in_data;
  logic          host_out_valid;
  logic          host_out_ready;
  logic [255:0]  host_out_data;
  logic [11:0]   host_out_tag;
  logic [1:0]    host_out_kind;
  logic [1:0]    host_out_status;
  logic [7:0]    host_rd_credit;
  logic [7:0]    host_wr_credit;
  logic          host_in_reset;

  logic          reg_clk;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;

  logic [287:0]  pass_in;
  logic [287:0]  pass_out;

  logic          phy_clk_media [NUM_CHAN];
  logic          phy_clk_ca    [NUM_CHAN];
  logic [63:0]   phy_rdata     [NUM_CHAN];
  logic          phy_rvalid    [NUM_CHAN];
  logic [63:0]   phy_wdata     [NUM_CHAN];
  logic          phy_wvalid    [NUM_CHAN];
  logic [23:0]   phy_cmd       [NUM_CHAN];

  initial begin
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    rst_pass_n = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  yuma_msch dut (
    .clk_core         (clk_core),
    .clk_pass         (clk_pass),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .rst_pass_n       (rst_pass_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_in_valid    (host_in_valid),
    .host_in_ready    (host_in_ready),
    .host_in_data     (host_in_data),
    .host_out_valid   (host_out_valid),
    .host_out_ready   (host_out_ready),
    .host_out_data    (host_out_data),
    .host_out_tag     (host_out_tag),
    .host_out_kind    (host_out_kind),
    .host_out_status  (host_out_status),
    .host_rd_credit   (host_rd_credit),
    .host_wr_credit   (host_wr_credit),
    .host_in_reset    (host_in_reset),
    .reg_clk          (reg_clk),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pass_in          (pass_in),
    .pass_out         (pass_out),
    .phy0_clk_media   (phy_clk_media[0]),
    .phy0_clk_ca      (phy_clk_ca[0]),
    .phy0_rdata       (phy_rdata[0]),
    .phy0_rvalid      (phy_rvalid[0]),
    .phy0_wdata       (phy_wdata[0]),
    .phy0_wvalid      (phy_wvalid[0]),
    .phy0_cmd         (phy_cmd[0]),
    .phy1_clk_media   (phy_clk_media[1]),
    .phy1_clk_ca      (phy_clk_ca[1]),
    .phy1_rdata       (phy_rdata[1]),
    .phy1_rvalid      (phy_rvalid[1]),
    .phy1_wdata       (phy_wdata[1]),
    .phy1_wvalid      (phy_wvalid[1]),
    .phy1_cmd         (phy_cmd[1]),
    .phy2_clk_media   (phy_clk_media[2]),
    .phy2_clk_ca      (phy_clk_ca[2]),
    .phy2_rdata       (phy_rdata[2]),
    .phy2_rvalid      (phy_rvalid[2]),
    .phy2_wdata       (phy_wdata[2]),
    .phy2_wvalid      (phy_wvalid[2]),
    .phy2_cmd         (phy_cmd[2]),
    .phy3_clk_media   (phy_clk_media[3]),
    .phy3_clk_ca      (phy_clk_ca[3]),
    .phy3_rdata       (phy_rdata[3]),
    .phy3_rvalid      (phy_rvalid[3]),
    .phy3_wdata       (phy_wdata[3]),
    .phy3_wvalid      (phy_wvalid[3]),
    .phy3_cmd         (phy_cmd[3]),
    .phy4_clk_media   (phy_clk_media[4]),
    .phy4_clk_ca      (phy_clk_ca[4]),
    .phy4_rdata       (phy_rdata[4]),
    .phy4_rvalid      (phy_rvalid[4]),
    .phy4_wdata       (phy_wdata[4]),
    .phy4_wvalid      (phy_wvalid[4]),
    .phy4_cmd         (phy_cmd[4]),
    .phy5_clk_media   (phy_clk_media[5]),
    .phy5_clk_ca      (phy_clk_ca[5]),
    .phy5_rdata       (phy_rdata[5]),
    .phy5_rvalid      (phy_rvalid[5]),
    .phy5_wdata       (phy_wdata[5]),
    .phy5_wvalid      (phy_wvalid[5]),
    .phy5_cmd         (phy_cmd[5]),
    .phy6_clk_media   (phy_clk_media[6]),
    .phy6_clk_ca      (phy_clk_ca[6]),
    .phy6_rdata       (phy_rdata[6]),
    .phy6_rvalid      (phy_rvalid[6]),
    .phy6_wdata       (phy_wdata[6]),
    .phy6_wvalid      (phy_wvalid[6]),
    .phy6_cmd         (phy_cmd[6]),
    .phy7_clk_media   (phy_clk_media[7]),
    .phy7_clk_ca      (phy_clk_ca[7]),
    .phy7_rdata       (phy_rdata[7]),
    .phy7_rvalid      (phy_rvalid[7]),
    .phy7_wdata       (phy_wdata[7]),
    .phy7_wvalid      (phy_wvalid[7]),
    .phy7_cmd         (phy_cmd[7])
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  msch_tb_host u_host (
    .clk_core        (clk_core),
    .cycle           (cycle),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_in_data    (host_in_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .host_out_data   (host_out_data),
    .host_out_tag    (host_out_tag),
    .host_out_kind   (host_out_kind),
    .host_out_status (host_out_status),
    .host_rd_credit  (host_rd_credit),
    .host_wr_credit  (host_wr_credit),
    .host_in_reset   (host_in_reset)
  );

  msch_tb_scoreboard u_sb (
    .clk_core        (clk_core),
    .cycle           (cycle),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_in_data    (host_in_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .host_out_data   (host_out_data),
    .host_out_tag    (host_out_tag),
    .host_out_kind   (host_out_kind),
    .host_out_status (host_out_status),
    .host_rd_credit  (host_rd_credit),
    .host_wr_credit  (host_wr_credit),
    .host_in_reset   (host_in_reset)
  );

  msch_tb_reg u_reg (
    .reg_clk    (reg_clk),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  msch_tb_pass u_pass (
    .clk_pass   (clk_pass),
    .rst_pass_n (rst_pass_n),
    .pass_in    (pass_in),
    .pass_out   (pass_out)
  );

  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_die
    msch_tb_die u_die (
      .clk_core      (clk_core),
      .cycle         (cycle),
      .channel       (3'(c)),
      .rst_core_n    (rst_core_n),
      .rst_reg_n     (rst_reg_n),
      .phy_clk_media (phy_clk_media[c]),
      .phy_clk_ca    (phy_clk_ca[c]),
      .phy_cmd       (phy_cmd[c]),
      .phy_wdata     (phy_wdata[c]),
      .phy_wvalid    (phy_wvalid[c]),
      .phy_rdata     (phy_rdata[c]),
      .phy_rvalid    (phy_rvalid[c])
    );
  end

  initial begin
    die_t_pulse    = 8;
    die_need_mode  = NEED_PER_BIT;
    die_need_max   = 3;
    die_need_fixed = 1;
    die_log_reads  = 1'b0;
    die_log_gaps   = 1'b0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      die_aborts[c]          = 0;
      die_last_read_cycle[c] = 0;
      for (int b = 0; b < NUM_BANK; b++) begin
        die_reads[c][b]            = 0;
        die_loads[c][b]            = 0;
        die_pulses[c][b]           = 0;
        die_verifies[c][b]         = 0;
        die_suspends[c][b]         = 0;
        die_last_suspend_row[c][b] = '0;
        die_load_edge[c][b]        = 0;
        die_boundary_edge[c][b]    = 0;
      end
    end
  end

  // ==========================================================================
  // Forwarded clocks: nine dividers in one phase, 50% duty
  // ==========================================================================
  // The sampled pair {clk_ca, clk_media} is the divider count, which steps
  // by one every clk_core cycle. It may stop at zero only around a power-on
  // reset, when the dividers are cleared.
  bit          clock_checks;
  int unsigned clear_window;
  int unsigned both_low_cycles;
  logic [1:0]  prev_code;
  logic        prev_test_mode;
  logic [1:0]  ref_code;
  int unsigned ref_cycle;

  initial begin
    clock_checks    = 1'b0;
    clear_window    = 0;
    both_low_cycles = 0;
    prev_code       = 2'd0;
    prev_test_mode  = 1'b0;
    ref_code        = 2'd0;
    ref_cycle       = 0;
  end

  always @(posedge clk_core) begin
    logic [1:0] code;
    code = {phy_clk_ca[0], phy_clk_media[0]};

    if (!rst_core_n && !rst_reg_n) begin
      both_low_cycles++;
      clear_window = 24;
      // From a random start the dividers are in phase only once the
      // power-on reset has cleared them, by its last cycle.
      if (both_low_cycles == POWER_ON_CYCLES - 1) begin
        clock_checks = 1'b1;
      end
    end else if (scan_en || test_mode) begin
      clear_window = 24;
    end else begin
      both_low_cycles = 0;
      if (clear_window != 0) begin
        clear_window--;
      end
    end

    if (clock_checks) begin
      for (int c = 1; c < NUM_CHAN; c++) begin
        if ({phy_clk_ca[c], phy_clk_media[c]} != code) begin
          tb_error($sformatf("phy%0d clocks {clk_ca, clk_media} = %0d out of phase with phy0 (%0d)",
                             c, {phy_clk_ca[c], phy_clk_media[c]}, code));
        end
      end
      if (reg_clk != code[1]) begin
        tb_error("reg_clk out of phase with the clk_ca outputs");
      end

      // cleared within a minimum-length power-on reset, clk_core itself in test mode
      if (both_low_cycles >= POWER_ON_CYCLES - 1 && !test_mode && !prev_test_mode && (code != 2'd0 || reg_clk)) begin
        tb_error("divided clocks running while the power-on reset is held");
      end
      if (test_mode && prev_test_mode && (code != 2'd3 || !reg_clk)) begin
        tb_error("forwarded clocks are not clk_core in test mode");
      end
      // in test mode the outputs carry clk_core itself
      if (!test_mode && !prev_test_mode && code != prev_code + 2'd1 && !(clear_window != 0 && code == 2'd0)) begin
        tb_error($sformatf("divided clocks stepped from %0d to %0d (must count 0, 1, 2, 3 with clk_ca rising at clk_media falling)",
                           prev_code, code));
      end
    end
    prev_code      = code;
    prev_test_mode = test_mode;
    ref_code       = code;
    ref_cycle = cycle;
  end

  // divider count of the clk_core cycle sampled at a given edge
  function automatic int phase_of(int unsigned sample_cycle);
    int offset;
    offset = int'(sample_cycle) - int'(ref_cycle);
    return ((int'(ref_code) + offset) % 4 + 4) % 4;
  endfunction

  // ==========================================================================
  // host_in_reset, ABORT and initial credits around every core reset
  // ==========================================================================
  localparam int HIR_RISE_LIMIT  = 4;
  localparam int HIR_FALL_LIMIT  = 1200;
  localparam int CREDIT_DEADLINE = 48;

  bit          monitors_on;
  bit          hir_prev;
  int unsigned core_low_cycles;
  int unsigned core_high_cycles;
  int unsigned hir_rises;
  int unsigned hir_falls;
  int unsigned hir_fall_cycle;
  bit          credit_check_due;
  int unsigned aborts_at_rise [NUM_CHAN];

  initial begin
    monitors_on      = 1'b0;
    hir_prev         = 1'b0;
    core_low_cycles  = 0;
    core_high_cycles = 0;
    hir_rises        = 0;
    hir_falls        = 0;
    hir_fall_cycle   = 0;
    credit_check_due = 1'b0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      aborts_at_rise[c] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      if (core_low_cycles == HIR_RISE_LIMIT) begin
        monitors_on = 1'b1;
      end
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end

    if (monitors_on) begin
      if (core_low_cycles >= HIR_RISE_LIMIT && !host_in_reset) begin
        tb_error($sformatf("host_in_reset low %0d cycles into a core reset", core_low_cycles));
      end
      if (host_in_reset) begin
        u_sb.enabled = 1'b1;
      end
      if (host_in_reset && !hir_prev) begin
        hir_rises++;
        for (int c = 0; c < NUM_CHAN; c++) begin
          aborts_at_rise[c] = die_aborts[c];
        end
      end
      if (!host_in_reset && hir_prev) begin
        hir_falls++;
        hir_fall_cycle   = cycle;
        credit_check_due = 1'b1;
        for (int c = 0; c < NUM_CHAN; c++) begin
          if (die_aborts[c] == aborts_at_rise[c]) begin
            tb_error($sformatf("host_in_reset fell before channel %0d sent its ABORT", c));
          end
        end
      end
      if (host_in_reset && core_high_cycles == HIR_FALL_LIMIT) begin
        tb_error($sformatf("host_in_reset still high %0d cycles after the core reset", HIR_FALL_LIMIT));
      end
      if (credit_check_due && cycle == hir_fall_cycle + CREDIT_DEADLINE) begin
        credit_check_due = 1'b0;
        for (int c = 0; c < NUM_CHAN; c++) begin
          if (u_sb.rd_pulses[c] < RD_CREDITS || u_sb.wr_pulses[c] < WR_CREDITS) begin
            tb_error($sformatf("channel %0d returned %0d read and %0d write credits in the %0d cycles after host_in_reset fell",
                               c, u_sb.rd_pulses[c], u_sb.wr_pulses[c], CREDIT_DEADLINE));
          end
        end
      end
    end
    hir_prev = host_in_reset;
  end

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================
  bit          run_over;
  bit          more_tests;
  int unsigned test_start;
  int unsigned stop_countdown;

  initial begin
    run_over        = 1'b0;
    more_tests      = 1'b0;
    test_start      = 0;
    stop_countdown  = 0;
    watchdog_cycles = 60000;
  end

  task automatic report_and_finish();
    run_over = 1'b1;
    $display("run %s seed %0d: %0d cycles, %0d lines read, %0d writes ok, %0d writes failed, %0d reads unchecked, %0d requests dropped",
             test_name, seed, cycle, u_sb.lines_done, u_sb.writes_ok, u_sb.writes_failed, u_sb.unchecked_reads,
             u_sb.dropped_requests);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (!run_over) begin
      if (cycle - test_start == watchdog_cycles) begin
        tb_error($sformatf("watchdog: test %s not finished after %0d cycles", current_test, watchdog_cycles));
        report_and_finish();
      end
      if (error_count != 0) begin
        stop_countdown++;
        if (stop_countdown == 200) begin
          report_and_finish();
        end
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // one clk_core cycle, resuming after every process of the edge has run
  task automatic step();
    @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_cycles(input int unsigned count);
    repeat (count) begin
      step();
    end
  endtask

  function automatic logic [17:0] fresh_row();
    return 18'(rand32());
  endfunction

  function automatic logic [23:0] random_line(input int chan, input int bank);
    return make_line(3'(chan), 3'(bank), fresh_row());
  endfunction

  task automatic read_line(input logic [23:0] line);
    logic [11:0] tag;
    u_host.read(line, tag);
  endtask

  task automatic write_line(input logic [23:0] line, input logic [511:0] data);
    logic [11:0] tag;
    u_host.write(line, data, tag);
  endtask

  // register accesses, keeping the die's pulse time in step with T_PULSE
  task automatic set_reg(input logic [7:0] addr, input logic [31:0] value);
    u_reg.write_reg(addr, value);
    if (addr == REG_T_PULSE) begin
      die_t_pulse = 32'(value[5:0]);
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    u_reg.read_reg(addr, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string where);
    u_reg.expect_reg(addr, expected, where);
  endtask

  // clk_core cycles of one pulse round: PULSE burst, pulse time, VERIFY and its return
  function automatic int unsigned round_cycles();
    return 4 * (die_t_pulse + 16);
  endfunction

  task automatic wait_pulses(input int chan, input int bank, input int unsigned count, input string where);
    int unsigned waited;
    waited = 0;
    while (die_pulses[chan][bank] < count) begin
      step();
      waited++;
      if (waited == 20000) begin
        tb_error($sformatf("%s: channel %0d bank %0d never reached %0d PULSE commands", where, chan, bank, count));
        return;
      end
    end
  endtask

  task automatic wait_suspends(input int chan, input int bank, input int unsigned count, input string where);
    int unsigned waited;
    waited = 0;
    while (die_suspends[chan][bank] < count) begin
      step();
      waited++;
      if (waited == 20000) begin
        tb_error($sformatf("%s: channel %0d bank %0d write never suspended", where, chan, bank));
        return;
      end
    end
  endtask

  function automatic int unsigned channel_reads(input int chan);
    int unsigned total;
    total = 0;
    for (int b = 0; b < NUM_BANK; b++) begin
      total += die_reads[chan][b];
    end
    return total;
  endfunction

  // Suspends that the die can see, a READ of a bank between its LOAD and the end
  // of its write. A write suspended and resumed before any read issues leaves no
  // trace at the die, so this is a lower bound of the block's own count.
  function automatic int unsigned channel_suspends(input int chan);
    int unsigned total;
    total = 0;
    for (int b = 0; b < NUM_BANK; b++) begin
      total += die_suspends[chan][b];
    end
    return total;
  endfunction

  // ==========================================================================
  // Resets at their minimum lengths, asserted at any point of a cycle
  // ==========================================================================

  task automatic core_reset();
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset();
    rst_reg_n = 1'b0;
    #(REG_RESET_CYCLES * period_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic pass_reset();
    rst_pass_n = 1'b0;
    #(PASS_RESET_CYCLES * PASS_PERIOD_NS);
    rst_pass_n = 1'b1;
  endtask

  // core and register port together, with the pass-through alongside
  task automatic power_on_reset();
    fork
      begin
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        #(POWER_ON_CYCLES * period_ns);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
      end
      begin
        pass_reset();
      end
    join
  endtask

  // wait for host_in_reset to fall and the initial credits to come back
  task automatic wait_ready(input string where);
    int unsigned waited;
    bit          full;
    waited = 0;
    do begin
      step();
      waited++;
      full = !host_in_reset;
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (u_sb.rd_pulses[c] < RD_CREDITS || u_sb.wr_pulses[c] < WR_CREDITS) begin
          full = 1'b0;
        end
      end
      if (waited == 3000) begin
        tb_error($sformatf("%s: block not ready 3000 cycles after reset", where));
        return;
      end
    end while (!full);
  endtask

  task automatic start_up();
    #0.3;
    power_on_reset();
    u_reg.enabled  = 1'b1;
    u_pass.enabled = 1'b1;
    wait_ready("power-on");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  bit traffic_stop;

  initial begin
    traffic_stop = 1'b0;
  end

  // With rows at 0 every line is fresh. Otherwise lines come from a small set, so that they meet.
  task automatic random_traffic(input int unsigned count, input int unsigned write_percent, input int unsigned rows);
    for (int unsigned i = 0; i < count && !traffic_stop; i++) begin
      int          chan;
      int          bank;
      logic [23:0] line;
      chan = rand_below(NUM_CHAN);
      bank = rand_below(NUM_BANK);
      if (rows == 0) begin
        line = random_line(chan, bank);
      end else begin
        line = make_line(3'(chan), 3'(bank), 18'(rand_below(rows)));
      end
      if (chance(write_percent)) begin
        write_line(line, rand_line());
      end else begin
        read_line(line);
      end
    end
  endtask

  // reads spread evenly over channels and banks
  task automatic even_reads(input int unsigned count, input int skip_chan);
    for (int unsigned i = 0; i < count && !traffic_stop; i++) begin
      int chan;
      int bank;
      chan = i % NUM_CHAN;
      bank = (i / NUM_CHAN) % NUM_BANK;
      if (chan != skip_chan) begin
        read_line(random_line(chan, bank));
      end
    end
  endtask

  // ==========================================================================
  // End of a run: everything answered, every credit back
  // ==========================================================================
  task automatic finish_run();
    u_host.wait_idle(40000, "end of run");
    wait_cycles(100);
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (u_host.rd_credit[c] != RD_CREDITS || u_host.wr_credit[c] != WR_CREDITS) begin
        tb_error($sformatf("end of run: channel %0d holds %0d read and %0d write credits (expected %0d and %0d)",
                           c, u_host.rd_credit[c], u_host.wr_credit[c], RD_CREDITS, WR_CREDITS));
      end
    end
    if (u_sb.outstanding != 0 || u_sb.deferred_ref.size() != 0) begin
      tb_error($sformatf("end of run: %0d requests unanswered", u_sb.outstanding));
    end
    if (more_tests) begin
      $display("test %s ended at cycle %0d", current_test, cycle);
      return;
    end
    report_and_finish();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Reads spread evenly at the credit limit. The figure is taken between two
  // read completions well inside the stream.
  localparam int WORK_WARMUP = 400;
  localparam int WORK_LINES  = 4000;

  task automatic test_workload();
    int unsigned first_cycle;
    int unsigned last_cycle;
    real         per_line;
    int unsigned host_empty;
    int unsigned host_blocked;
    watchdog_cycles = 20000;
    start_up();
    u_host.queue_limit = 8;
    host_empty   = 0;
    host_blocked = 0;
    first_cycle = 0;
    last_cycle  = 0;
    fork
      begin
        even_reads(WORK_WARMUP + WORK_LINES + 200, -1);
      end
      begin
        while (u_sb.lines_done < WORK_WARMUP) begin
          step();
        end
        first_cycle = cycle;
        while (u_sb.lines_done < WORK_WARMUP + WORK_LINES) begin
          step();
          for (int c = 0; c < NUM_CHAN; c++) begin
            if (u_host.queued(c) == 0) begin
              host_empty++;
            end else if (u_host.rd_credit[c] == 0) begin
              host_blocked++;
            end
          end
        end
        last_cycle = cycle;
      end
    join
    per_line = real'(last_cycle - first_cycle) / real'(WORK_LINES);
    $display("workload: host queues empty in %0.1f%% and out of credits in %0.1f%% of channel cycles",
             100.0 * real'(host_empty) / real'(NUM_CHAN * (last_cycle - first_cycle)),
             100.0 * real'(host_blocked) / real'(NUM_CHAN * (last_cycle - first_cycle)));
    $display("FIGURE cycles_per_line %0.3f", per_line);
    if (per_line > 2.0) begin
      tb_error($sformatf("workload: %0.3f clk_core cycles per line, more than 2", per_line));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // One read at a time to an idle bank, accepted in each of the four cycles
  // of a clk_ca period. Latency counts from the cycle the header is taken at
  // host_in to the first cycle the READ shows on the channel's phy_cmd.
  localparam int LATENCY_LIMIT   = 12;
  localparam int LATENCY_READS   = 14;
  localparam int LATENCY_SPACING = 20;

  // divider phase of an acceptance cycle whose read reaches the partition input
  // register in a cycle with ca_phase 0
  localparam int DIRECT_PHASE    = 3;

  // The read reaches the partition input register in cycle 5 and is picked
  // straight from it in the next cycle with ca_phase 0, so each divider phase
  // of the acceptance cycle has one exact latency from 7 to 10 cycles.
  function automatic int expected_latency(input int accept_phase);
    int input_phase;
    input_phase = (accept_phase + 5) % 4;
    return 7 + (4 - input_phase) % 4;
  endfunction

  task automatic test_latency();
    int          worst;
    int          worst_chan [NUM_CHAN];
    bit          seen [NUM_CHAN][4];
    watchdog_cycles = 20000;
    start_up();
    worst = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      worst_chan[c] = 0;
      for (int p = 0; p < 4; p++) begin
        seen[c][p] = 1'b0;
      end
    end

    // Per channel, every bank once in the phase that takes the direct path in
    // the cycle the read reaches the partition, and two reads in each other
    // phase. The next read is offered once the return bus of the last is free.
    for (int c = 0; c < NUM_CHAN; c++) begin
      int unsigned reads_start;
      reads_start = channel_reads(c);
      for (int index = 0; index < LATENCY_READS; index++) begin
        logic [23:0] line;
        logic [11:0] tag;
        int unsigned reads_before;
        int unsigned waited;
        int          latency;
        int          phase;
        int          target;
        if (index < NUM_BANK) begin
          target = DIRECT_PHASE;
          line   = random_line(c, index);
        end else begin
          target = (DIRECT_PHASE + 1 + (index - NUM_BANK) / 2) % 4;
          line   = random_line(c, rand_below(NUM_BANK));
        end
        reads_before = die_reads[c][bank_of(line)];

        // the host offers the header in the cycle after the next edge
        while (phase_of(cycle + 1) != target) begin
          step();
        end
        u_host.read(line, tag);
        waited = 0;
        while (die_reads[c][bank_of(line)] == reads_before && waited < 2000) begin
          step();
          waited++;
        end
        wait_cycles(LATENCY_SPACING);
        if (die_reads[c][bank_of(line)] != reads_before + 1) begin
          tb_error($sformatf("latency: channel %0d issued %0d READs for one host read",
                             c, die_reads[c][bank_of(line)] - reads_before));
        end
        latency = int'(die_last_read_cycle[c]) - int'(u_host.tag_accept_cycle[tag]);
        phase   = phase_of(u_host.tag_accept_cycle[tag]);
        seen[c][phase] = 1'b1;
        if (latency > worst_chan[c]) begin
          worst_chan[c] = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          tb_error($sformatf("latency: channel %0d read accepted in divider phase %0d took %0d cycles to phy_cmd",
                             c, phase, latency));
        end
        if (latency != expected_latency(phase)) begin
          tb_error($sformatf("latency: channel %0d read of bank %0d accepted in divider phase %0d took %0d cycles to phy_cmd, expected exactly %0d",
                             c, bank_of(line), phase, latency, expected_latency(phase)));
        end
      end
      u_host.wait_idle(2000, "latency");
      if (channel_reads(c) - reads_start != LATENCY_READS) begin
        tb_error($sformatf("latency: channel %0d issued %0d READs for %0d host reads",
                           c, channel_reads(c) - reads_start, LATENCY_READS));
      end
    end

    for (int c = 0; c < NUM_CHAN; c++) begin
      $display("latency channel %0d: worst %0d cycles", c, worst_chan[c]);
      if (worst_chan[c] > worst) begin
        worst = worst_chan[c];
      end
      for (int p = 0; p < 4; p++) begin
        if (!seen[c][p]) begin
          tb_error($sformatf("latency: channel %0d never had a read accepted in divider phase %0d", c, p));
        end
      end
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    finish_run();
  endtask

  // ==========================================================================
  // Run: writes
  // ==========================================================================

  // a write that needs three pulses, with read bursts after its first pulses
  // A read waiting for return space cannot issue, so the write may resume and be
  // suspended again below the limit. The count must lie between one and the limit.
  task automatic suspend_case(input int chan, input int bank, input int bursts, input int unsigned limit,
                              input string where);
    logic [23:0] line;
    logic [11:0] tag;
    int unsigned suspends_before;
    int unsigned pulses_before;
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    line            = random_line(chan, bank);
    suspends_before = die_suspends[chan][bank];
    pulses_before   = die_pulses[chan][bank];
    reg_read(REG_CHAN_SUSPENDS + 8'(chan), counted_before);
    u_host.write(line, rand_line(), tag);
    for (int b = 0; b < bursts; b++) begin
      wait_pulses(chan, bank, pulses_before + b + 1, where);
      repeat (3) begin
        read_line(random_line(chan, bank));
      end
    end
    u_host.wait_tag(tag, 20000, where);
    if (u_host.tag_status[tag] != 2'd0) begin
      tb_error($sformatf("%s: write completed with status %0d", where, u_host.tag_status[tag]));
    end
    reg_read(REG_CHAN_SUSPENDS + 8'(chan), counted_after);
    if (die_suspends[chan][bank] - suspends_before == 0 || counted_after[15:0] - counted_before[15:0] > 16'(limit)) begin
      tb_error($sformatf("%s: write suspended %0d times (the die saw %0d), expected 1 to %0d", where,
                         counted_after[15:0] - counted_before[15:0], die_suspends[chan][bank] - suspends_before, limit));
    end
    if (counted_after[31:16] - counted_before[31:16] != counted_after[15:0] - counted_before[15:0]) begin
      tb_error($sformatf("%s: %0d suspends but %0d resumes", where, counted_after[15:0] - counted_before[15:0],
                         counted_after[31:16] - counted_before[31:16]));
    end
    read_line(line);
    u_host.wait_idle(20000, where);
  endtask

  // Two writes of one channel at once, so that both engine slots make suspend
  // decisions, each with a read burst after its first two pulses. Neither may
  // be suspended more often than the limit, whichever slot it resumes into.
  task automatic suspend_pair_case(input int chan, input int unsigned limit, input string where);
    int          banks [2];
    logic [11:0] tags [2];
    int unsigned pulses_before   [2];
    int unsigned suspends_before [2];
    banks = '{3, 6};
    for (int k = 0; k < 2; k++) begin
      pulses_before[k]   = die_pulses[chan][banks[k]];
      suspends_before[k] = die_suspends[chan][banks[k]];
      u_host.write(random_line(chan, banks[k]), rand_line(), tags[k]);
    end
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        wait_pulses(chan, banks[k], pulses_before[k] + b + 1, where);
        repeat (3) begin
          read_line(random_line(chan, banks[k]));
        end
      end
    end
    u_host.wait_idle(20000, where);
    for (int k = 0; k < 2; k++) begin
      if (die_suspends[chan][banks[k]] - suspends_before[k] == 0
          || die_suspends[chan][banks[k]] - suspends_before[k] > limit) begin
        tb_error($sformatf("%s: write to channel %0d bank %0d suspended %0d times, expected 1 to %0d",
                           where, chan, banks[k], die_suspends[chan][banks[k]] - suspends_before[k], limit));
      end
    end
  endtask

  // Two writes in each of banks 5 and 6 of channel 4, with reads waiting at
  // both banks once each first write has pulsed. Each first write must be
  // suspended at a pulse boundary, and each second write must start once the
  // first of its bank has completed. Then two writes in bank 6 alone, where
  // no other completion in the channel can hide a bank that stays busy.
  task automatic two_bank_case();
    int          banks [2];
    logic [23:0] lines [4];
    logic [11:0] tags [4];
    int unsigned pulses_before   [2];
    int unsigned suspends_before [2];
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    int unsigned bound;
    banks = '{5, 6};
    reg_read(REG_CHAN_SUSPENDS + 8'd4, counted_before);
    for (int k = 0; k < 2; k++) begin
      pulses_before[k]   = die_pulses[4][banks[k]];
      suspends_before[k] = die_suspends[4][banks[k]];
    end
    for (int i = 0; i < 4; i++) begin
      lines[i] = random_line(4, banks[i % 2]);
      u_host.write(lines[i], rand_line(), tags[i]);
    end
    for (int k = 0; k < 2; k++) begin
      wait_pulses(4, banks[k], pulses_before[k] + 1, "two banks");
      repeat (3) begin
        read_line(random_line(4, banks[k]));
      end
    end

    // each bank's second write runs within three write times of the first's completion
    bound = 3 * (4 * round_cycles() + 256);
    for (int i = 0; i < 4; i++) begin
      u_host.wait_tag(tags[i], 20000, "two banks");
    end
    for (int k = 0; k < 2; k++) begin
      if (die_suspends[4][banks[k]] == suspends_before[k]) begin
        tb_error($sformatf("two banks: write in bank %0d not suspended with reads waiting", banks[k]));
      end
      if (u_host.tag_done_cycle[tags[k + 2]] - u_host.tag_done_cycle[tags[k]] > bound) begin
        tb_error($sformatf("two banks: second write of bank %0d completed %0d cycles after the first, bound %0d",
                           banks[k], u_host.tag_done_cycle[tags[k + 2]] - u_host.tag_done_cycle[tags[k]], bound));
      end
    end
    reg_read(REG_CHAN_SUSPENDS + 8'd4, counted_after);
    if (counted_after[31:16] - counted_before[31:16] != counted_after[15:0] - counted_before[15:0]) begin
      tb_error($sformatf("two banks: %0d suspends but %0d resumes", counted_after[15:0] - counted_before[15:0],
                         counted_after[31:16] - counted_before[31:16]));
    end
    for (int i = 0; i < 4; i++) begin
      read_line(lines[i]);
    end
    u_host.wait_idle(20000, "two banks");

    // bank 6 alone
    for (int i = 0; i < 2; i++) begin
      lines[i] = random_line(4, 6);
      u_host.write(lines[i], rand_line(), tags[i]);
    end
    u_host.wait_tag(tags[0], 20000, "bank 6 alone");
    u_host.wait_tag(tags[1], bound, "bank 6 alone");
    read_line(lines[1]);
    u_host.wait_idle(20000, "bank 6 alone");
  endtask

  // four writes in one bank: the two that run above the high-water mark never suspend
  task automatic hwm_case();
    logic [23:0] lines [4];
    int unsigned pulses_before;
    int unsigned suspends_seen;
    pulses_before = die_pulses[3][4];
    suspends_seen = die_suspends[3][4];
    for (int k = 0; k < 4; k++) begin
      lines[k] = random_line(3, 4);
      write_line(lines[k], rand_line());
    end
    wait_pulses(3, 4, pulses_before + 1, "high-water mark");
    fork
      begin
        repeat (12) begin
          read_line(random_line(3, 4));
        end
      end
      begin
        int unsigned waited;
        waited = 0;
        while (!u_host.idle() && waited < 30000) begin
          step();
          waited++;
          if (die_suspends[3][4] != suspends_seen) begin
            suspends_seen = die_suspends[3][4];
            if (die_last_suspend_row[3][4] == row_of(lines[0]) || die_last_suspend_row[3][4] == row_of(lines[1])) begin
              tb_error("high-water mark: a write suspended while its bank queue held more than WQ_HWM writes");
            end
          end
        end
      end
    join
    u_host.wait_idle(20000, "high-water mark");
  endtask

  // One write per channel, each alone in its channel. Every VERIFY must be
  // sampled exactly 4 + T_PULSE clk_ca cycles after its PULSE, the first
  // cycle in which the bank is free, since nothing else waits.
  localparam int TIMING_PULSES = 1;

  task automatic pulse_timing_case(input int unsigned t_pulse);
    logic [11:0] tags [NUM_CHAN];
    int unsigned gaps [NUM_CHAN];
    string       where;
    where = $sformatf("VERIFY timing with T_PULSE %0d", t_pulse);
    set_reg(REG_T_PULSE, t_pulse);
    die_need_mode  = NEED_FIXED;
    die_need_fixed = TIMING_PULSES;
    die_gap_log.delete();
    die_log_gaps = 1'b1;
    for (int c = 0; c < NUM_CHAN; c++) begin
      gaps[c] = 0;
      u_host.write(random_line(c, (c + 3) % NUM_BANK), rand_line(), tags[c]);
    end
    u_host.wait_idle(20000, where);
    die_log_gaps = 1'b0;
    foreach (die_gap_log[i]) begin
      int chan;
      chan = int'(die_gap_log[i][26:24]);
      gaps[chan]++;
      if (die_gap_log[i][15:0] != 16'(4 + t_pulse)) begin
        tb_error($sformatf("%s: channel %0d VERIFY sampled %0d clk_ca cycles after its PULSE, expected exactly %0d",
                           where, chan, die_gap_log[i][15:0], 4 + t_pulse));
      end
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (gaps[c] != TIMING_PULSES) begin
        tb_error($sformatf("%s: channel %0d sent %0d VERIFY commands for a write needing %0d pulses",
                           where, c, gaps[c], TIMING_PULSES));
      end
    end
  endtask

  task automatic test_writes();
    logic [23:0] lines [$];
    logic [23:0] failed [$];
    logic [11:0] tags [4];
    logic [11:0] tag;
    logic [23:0] line;
    int unsigned pulses_before [4];
    int unsigned suspends_before;
    logic [31:0] value;
    watchdog_cycles = 90000;
    start_up();
    pulse_timing_case(37);
    pulse_timing_case(26);
    set_reg(REG_T_PULSE, 5);
    reg_expect(REG_T_PULSE, 5, "writes");

    // plain writes and read-back, one to three pulses per cell
    die_need_mode = NEED_PER_BIT;
    die_need_max  = 3;
    for (int i = 0; i < 48; i++) begin
      line = random_line(rand_below(NUM_CHAN), rand_below(NUM_BANK));
      lines.push_back(line);
      write_line(line, rand_line());
    end
    foreach (lines[i]) begin
      read_line(lines[i]);
    end
    u_host.wait_idle(20000, "writes: read-back");

    // suspend, checkpoint, resume
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 3;
    suspend_case(1, 2, 1, 2, "suspend and resume");
    suspend_case(1, 5, 1, 2, "suspend and resume");

    // suspend limit one: the second burst waits, so the count must survive the checkpoint
    set_reg(REG_SUSPEND_LIMIT, 1);
    suspend_case(1, 3, 2, 1, "suspend limit");
    suspend_pair_case(0, 1, "suspend limit, two writes");
    set_reg(REG_SUSPEND_LIMIT, 2);
    reg_read(REG_CHAN_SUSPENDS + 8'd1, value);
    if (32'(value[15:0]) < channel_suspends(1) || value[31:16] != value[15:0]) begin
      tb_error($sformatf("writes: CHAN_SUSPENDS 1 reads %08h, the die saw %0d suspends", value, channel_suspends(1)));
    end

    two_bank_case();

    // high-water mark
    die_need_fixed = 2;
    hwm_case();

    // pulse limit two, cells needing three: every write fails after exactly two pulses
    set_reg(REG_PULSE_LIMIT, 2);
    die_need_fixed     = 3;
    u_sb.fail_allowed  = 1'b1;
    for (int b = 0; b < 4; b++) begin
      line = random_line(2, b);
      failed.push_back(line);
      pulses_before[b] = die_pulses[2][b];
      u_host.write(line, rand_line(), tags[b]);
    end
    u_host.wait_idle(20000, "pulse limit");
    for (int b = 0; b < 4; b++) begin
      if (u_host.tag_status[tags[b]] != 2'd1) begin
        tb_error($sformatf("pulse limit: write to bank %0d completed with status %0d, expected 1", b, u_host.tag_status[tags[b]]));
      end
      if (die_pulses[2][b] - pulses_before[b] != 2) begin
        tb_error($sformatf("pulse limit: write to bank %0d got %0d pulses, expected 2", b, die_pulses[2][b] - pulses_before[b]));
      end
    end
    reg_expect(REG_CHAN_FAILS + 8'd2, 32'd4, "pulse limit");

    // the pulse count survives a suspend
    line = random_line(2, 5);
    failed.push_back(line);
    pulses_before[0] = die_pulses[2][5];
    suspends_before  = die_suspends[2][5];
    u_host.write(line, rand_line(), tag);
    wait_pulses(2, 5, pulses_before[0] + 1, "pulse limit with suspend");
    repeat (3) begin
      read_line(random_line(2, 5));
    end
    u_host.wait_idle(20000, "pulse limit with suspend");
    if (u_host.tag_status[tag] != 2'd1 || die_pulses[2][5] - pulses_before[0] != 2 || die_suspends[2][5] == suspends_before) begin
      tb_error($sformatf("pulse limit with suspend: status %0d after %0d pulses and %0d suspends, expected 1, 2 and at least 1",
                         u_host.tag_status[tag], die_pulses[2][5] - pulses_before[0], die_suspends[2][5] - suspends_before));
    end
    reg_expect(REG_CHAN_FAILS + 8'd2, 32'd5, "pulse limit with suspend");

    // a pulse limit of zero acts as one
    set_reg(REG_PULSE_LIMIT, 0);
    die_need_fixed = 2;
    line = random_line(2, 6);
    failed.push_back(line);
    pulses_before[0] = die_pulses[2][6];
    u_host.write(line, rand_line(), tag);
    u_host.wait_idle(20000, "pulse limit zero");
    if (u_host.tag_status[tag] != 2'd1 || die_pulses[2][6] - pulses_before[0] != 1) begin
      tb_error($sformatf("pulse limit zero: status %0d after %0d pulses, expected 1 after 1",
                         u_host.tag_status[tag], die_pulses[2][6] - pulses_before[0]));
    end
    reg_expect(REG_CHAN_FAILS + 8'd2, 32'd6, "pulse limit zero");

    // failed lines written again and read back
    set_reg(REG_PULSE_LIMIT, 8);
    die_need_mode     = NEED_PER_BIT;
    u_sb.fail_allowed = 1'b0;
    foreach (failed[i]) begin
      write_line(failed[i], rand_line());
      read_line(failed[i]);
    end
    u_host.wait_idle(20000, "rewrite");

    // many suspends on few lines: every checkpoint must come back whole
    set_reg(REG_SUSPEND_LIMIT, 7);
    set_reg(REG_WQ_HWM, 3);
    u_host.stall_percent = 10;
    for (int i = 0; i < 300; i++) begin
      int chan;
      chan = (i % 3 == 0) ? 0 : ((i % 3 == 1) ? 4 : 7);
      line = make_line(3'(chan), 3'(rand_below(2)), 18'(rand_below(4)));
      if (chance(35)) begin
        write_line(line, rand_line());
      end else begin
        read_line(line);
      end
    end
    u_host.wait_idle(40000, "checkpoint traffic");
    u_host.stall_percent = 0;
    foreach (lines[i]) begin
      read_line(lines[i]);
    end
    u_host.wait_idle(20000, "final read-back");

    // suspend and resume counts against the die, channel 2 aside (its failed writes end unverified)
    for (int c = 0; c < NUM_CHAN; c++) begin
      reg_read(REG_CHAN_SUSPENDS + 8'(c), value);
      if (value[31:16] != value[15:0]) begin
        tb_error($sformatf("writes: channel %0d counted %0d suspends and %0d resumes", c, value[15:0], value[31:16]));
      end
      if (c != 2 && 32'(value[15:0]) < channel_suspends(c)) begin
        tb_error($sformatf("writes: channel %0d counted %0d suspends, the die saw %0d", c, value[15:0], channel_suspends(c)));
      end
      $display("writes: channel %0d suspends %0d", c, value[15:0]);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: sameline
  // ==========================================================================
  localparam int SAMELINE_RESUME_WAIT = 256;
  localparam int RANKING_MARGIN       = 96;

  task automatic test_sameline();
    logic [23:0] line;
    logic [11:0] tag;
    int unsigned pulses_before;
    int unsigned suspends_before;
    int unsigned loads_before;
    int unsigned accepted;
    int unsigned bound;
    watchdog_cycles = 60000;
    start_up();
    set_reg(REG_RESUME_WAIT, SAMELINE_RESUME_WAIT);
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 3;

    // read behind an older write to its line still in the write intake
    for (int k = 0; k < 5; k++) begin
      write_line(random_line(4, 1), rand_line());
    end
    line = random_line(4, 3);
    write_line(line, rand_line());
    read_line(line);
    u_host.wait_idle(20000, "read behind a write in the intake");

    // read to the line of a queued write while the bank runs another write:
    // the read is blocked, so it must not suspend the running write
    line            = random_line(4, 2);
    pulses_before   = die_pulses[4][2];
    suspends_before = die_suspends[4][2];
    write_line(random_line(4, 2), rand_line());
    write_line(line, rand_line());
    wait_pulses(4, 2, pulses_before + 1, "read to a queued write");
    read_line(line);
    u_host.wait_idle(20000, "read to a queued write");
    if (die_suspends[4][2] != suspends_before) begin
      tb_error("read to a queued write: a blocked read suspended the running write");
    end

    // read to the line of a suspended write: resumes it and returns the new line
    line            = random_line(5, 6);
    pulses_before   = die_pulses[5][6];
    suspends_before = die_suspends[5][6];
    write_line(line, rand_line());
    wait_pulses(5, 6, pulses_before + 1, "read to a suspended write");
    repeat (4) begin
      read_line(random_line(5, 6));
    end
    wait_suspends(5, 6, suspends_before + 1, "read to a suspended write");
    read_line(line);
    u_host.wait_idle(20000, "read to a suspended write");

    // an older read waiting for return space keeps a younger write to its line from starting
    u_host.hold_out = 1'b1;
    for (int k = 0; k < 8; k++) begin
      read_line(random_line(6, k % 6));
    end
    wait_cycles(200);
    line         = random_line(6, 7);
    loads_before = die_loads[6][7];
    read_line(line);
    write_line(line, rand_line());
    wait_cycles(400);
    if (die_loads[6][7] != loads_before) begin
      tb_error("older read waiting: the younger write to its line started first");
    end
    u_host.hold_out = 1'b0;
    u_host.wait_idle(20000, "older read waiting");
    read_line(line);
    u_host.wait_idle(20000, "older read waiting");

    // reads keep coming to the bank of a suspended write: it resumes after RESUME_WAIT
    // at the latest and completes. Bound: two suspensions of RESUME_WAIT each (the
    // suspend limit), six pulse rounds (three pulses, restore and LOAD, the reads
    // ahead) and 128 cycles of pipeline.
    line            = random_line(7, 1);
    pulses_before   = die_pulses[7][1];
    suspends_before = die_suspends[7][1];
    u_host.write(line, rand_line(), tag);
    wait_pulses(7, 1, pulses_before + 1, "reads keep coming");
    accepted = u_host.tag_accept_cycle[tag];
    bound    = 2 * SAMELINE_RESUME_WAIT + 6 * round_cycles() + 128;
    fork
      begin
        while (!u_host.tag_done[tag] && cycle < accepted + 2 * bound) begin
          read_line(random_line(7, 1));
        end
      end
      begin
        u_host.wait_tag(tag, 2 * bound, "reads keep coming");
      end
    join
    if (u_host.tag_done_cycle[tag] - accepted > bound) begin
      tb_error($sformatf("reads keep coming: suspended write completed after %0d cycles, bound %0d",
                         u_host.tag_done_cycle[tag] - accepted, bound));
    end
    if (die_suspends[7][1] - suspends_before == 0 || die_suspends[7][1] - suspends_before > 2) begin
      tb_error($sformatf("reads keep coming: write suspended %0d times, expected 1 or 2 (SUSPEND_LIMIT)",
                         die_suspends[7][1] - suspends_before));
    end
    $display("sameline: write under steady reads completed in %0d cycles (bound %0d)",
             u_host.tag_done_cycle[tag] - accepted, bound);
    u_host.wait_idle(20000, "reads keep coming");

    resume_window_case();

    // VERIFY ranking: reads at full rate to every bank with one write running.
    // A read to the write's bank may wait one pulse round, plus RANKING_MARGIN
    // cycles for its SAVE and the reads queued ahead in its bank, longer than the
    // longest wait of reads to the channel's other banks in the same time.
    suspended_first_case();
    round_robin_case();
    ranking_case();

    // reads of lines whose writes wait in the write intake
    held_lines_case();
    finish_run();
  endtask

  // Reads of channel 0 lines whose writes wait in the write intake, one in
  // each bank but bank 1, in write-buffer lines 7 to 13. Lines are taken
  // lowest first, and seven writes of bank 1 take lines 0 to 6. The first of
  // them runs three pulses, the next three fill the bank's write queue and the
  // rest hold the intake. Each read reaches an empty read intake in a command
  // slot just after one of those PULSEs, with its own bank and the return bus
  // idle, and must still wait for the write to its line.
  localparam int HELD_FILL  = 7;
  localparam int HELD_BANK  = 1;
  localparam int HELD_LINES = NUM_BANK - 1;

  task automatic held_lines_case();
    logic [23:0] lines        [HELD_LINES];
    logic [11:0] tags         [HELD_LINES];
    int          banks        [HELD_LINES];
    int unsigned reads_before [HELD_LINES];
    int unsigned loads_before [HELD_LINES];
    bit          reported     [HELD_LINES];
    logic [11:0] tag;
    int unsigned credits_before;
    int unsigned pulses_before;
    int unsigned verifies_before;
    int unsigned pulses_seen;
    int unsigned waited;
    u_host.wait_idle(20000, "held lines");
    die_need_mode   = NEED_FIXED;
    die_need_fixed  = 3;
    credits_before  = u_sb.wr_pulses[0];
    pulses_before   = die_pulses[0][HELD_BANK];
    verifies_before = die_verifies[0][HELD_BANK];
    for (int k = 0; k < HELD_LINES; k++) begin
      banks[k]        = (k < HELD_BANK) ? k : k + 1;
      lines[k]        = random_line(0, banks[k]);
      reads_before[k] = die_reads[0][banks[k]];
      loads_before[k] = die_loads[0][banks[k]];
      reported[k]     = 1'b0;
    end

    fork
      begin
        repeat (HELD_FILL) begin
          write_line(random_line(0, HELD_BANK), rand_line());
        end
        for (int k = 0; k < HELD_LINES; k++) begin
          u_host.write(lines[k], rand_line(), tags[k]);
        end
      end

      // every write after the first needs one pulse
      begin
        while (die_verifies[0][HELD_BANK] == verifies_before) begin
          step();
        end
        die_need_fixed = 1;
      end
    join
    while (!u_host.tag_sent[tags[HELD_LINES - 1]] && !u_host.tag_done[tags[HELD_LINES - 1]]) begin
      step();
    end

    // A returned credit means that a line was freed before the last write
    // took its own, and the lines are then not the ones named above.
    pulses_seen = die_pulses[0][HELD_BANK];
    if (u_sb.wr_pulses[0] != credits_before || pulses_seen - pulses_before >= 3) begin
      tb_error($sformatf("held lines: %0d writes completed and the first write had %0d of 3 PULSEs before the last write was taken, the case was not set up",
                         u_sb.wr_pulses[0] - credits_before, pulses_seen - pulses_before));
    end
    while (die_pulses[0][HELD_BANK] == pulses_seen) begin
      step();
    end
    for (int k = 0; k < HELD_LINES; k++) begin
      while (phase_of(cycle + 1) != DIRECT_PHASE) begin
        step();
      end
      u_host.read(lines[k], tag);
      step();
    end
    $display("sameline: reads of write-buffer lines %0d to %0d sent after PULSE %0d of 3 of the first write",
             HELD_FILL, HELD_FILL + HELD_LINES - 1, die_pulses[0][HELD_BANK] - pulses_before);

    // no READ of a bank before the LOAD of the older write to its line
    waited = 0;
    while (!u_host.idle() && waited < 20000) begin
      step();
      waited++;
      for (int k = 0; k < HELD_LINES; k++) begin
        if (!reported[k] && die_reads[0][banks[k]] != reads_before[k] && die_loads[0][banks[k]] == loads_before[k]) begin
          tb_error($sformatf("held lines: READ of channel 0 bank %0d issued before the older write to its line, in write-buffer line %0d, started",
                             banks[k], HELD_FILL + k));
          reported[k] = 1'b1;
        end
      end
    end
    u_host.wait_idle(20000, "held lines");
  endtask

  // Forced resume window on channel 3. Reads keep the bank queue of a
  // suspended write filled, so only RESUME_WAIT ends the suspend. The window
  // runs from the command edge of the VERIFY that ends the suspended round to
  // the edge of the repeated LOAD. RESUME_WAIT counts from the second SAVE
  // flit, which cannot leave before the VERIFY's last beat is sampled 29
  // cycles after its edge. That sum is the lower end. RESUME_MARGIN covers
  // the SAVE, the restore, the fetch, the next clk_ca slot and one READ still
  // holding the bank. It is kept below 128 cycles, so that a wait that runs
  // 128 cycles long fails. On the RTL the window is 59 cycles above the lower
  // end.
  localparam int RESUME_VERIFY_CYCLES = 2 * (PHY_RL + 7) + 3;
  localparam int RESUME_MARGIN        = 96;

  task automatic resume_window_case();
    logic [23:0] line;
    logic [11:0] tag;
    int unsigned loads_before;
    int unsigned pulses_before;
    int unsigned suspends_before;
    int unsigned started;
    int unsigned window;
    int unsigned lowest;
    line            = random_line(3, 2);
    loads_before    = die_loads[3][2];
    pulses_before   = die_pulses[3][2];
    suspends_before = die_suspends[3][2];
    u_host.write(line, rand_line(), tag);
    wait_pulses(3, 2, pulses_before + 1, "forced resume window");
    started = cycle;
    fork
      begin
        while (!u_host.tag_done[tag] && cycle < started + 4000) begin
          read_line(random_line(3, 2));
        end
      end
      begin
        u_host.wait_tag(tag, 4000, "forced resume window");
      end
    join
    if (die_suspends[3][2] == suspends_before || die_loads[3][2] < loads_before + 2) begin
      tb_error($sformatf("forced resume window: %0d suspends and %0d LOADs, expected at least 1 and 2",
                         die_suspends[3][2] - suspends_before, die_loads[3][2] - loads_before));
    end else begin
      window = die_load_edge[3][2] - die_boundary_edge[3][2];
      lowest = SAMELINE_RESUME_WAIT + RESUME_VERIFY_CYCLES;
      $display("sameline: forced resume window %0d cycles, expected %0d to %0d", window, lowest, lowest + RESUME_MARGIN);
      if (window < lowest || window > lowest + RESUME_MARGIN) begin
        tb_error($sformatf("forced resume window: repeated LOAD %0d cycles after the VERIFY, expected %0d to %0d",
                           window, lowest, lowest + RESUME_MARGIN));
      end
    end
    u_host.wait_idle(20000, "forced resume window");
  endtask

  // log key of a read, {channel, bank, row}
  function automatic logic [23:0] read_key(input logic [23:0] line);
    return {chan_of(line), bank_of(line), row_of(line)};
  endfunction

  // Reads of a bank whose write is suspended go before reads of the other
  // banks. Two channels, one in each row, run a write in bank 7 with three
  // reads of bank 7 queued behind it and two reads of each other bank. Bank 7
  // is the last that the pointer search reaches, so every stage of it counts. Only
  // these two channels get reads, so all of them are queued within a pulse
  // round. Once the write is suspended, its bank's three READs must follow
  // each other on phy_cmd while reads of other banks, queued before the
  // first of them, still wait.
  localparam int FIRST_BANK   = 7;
  localparam int QUEUE_CYCLES = 16;

  task automatic suspended_first_case();
    int          channels [2];
    logic [11:0] tag;
    logic [23:0] line;
    int unsigned pulses_before   [2];
    int unsigned suspends_before [2];
    logic [11:0] case_tags [logic [23:0]];
    channels = '{0, 5};
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 3;
    foreach (channels[n]) begin
      pulses_before[n]   = die_pulses[channels[n]][FIRST_BANK];
      suspends_before[n] = die_suspends[channels[n]][FIRST_BANK];
      write_line(random_line(channels[n], FIRST_BANK), rand_line());
    end
    foreach (channels[n]) begin
      wait_pulses(channels[n], FIRST_BANK, pulses_before[n] + 1, "suspended bank first");
    end
    die_log_reads = 1'b1;
    die_read_log.delete();
    u_host.queue_limit = 32;
    for (int k = 0; k < 17; k++) begin
      foreach (channels[n]) begin
        int bank;
        if (k < 3) begin
          bank = FIRST_BANK;
        end else begin
          bank = (FIRST_BANK + 1 + (k - 3) % 7) % NUM_BANK;
        end
        line = random_line(channels[n], bank);
        u_host.read(line, tag);
        case_tags[read_key(line)] = tag;
      end
    end
    u_host.wait_idle(20000, "suspended bank first");
    u_host.queue_limit = 16;
    die_log_reads = 1'b0;

    foreach (channels[n]) begin
      int          c;
      int          first;
      int          last;
      int          count;
      int          position;
      int unsigned first_appear;
      int unsigned last_appear;
      bit          overtaken;
      c            = channels[n];
      first        = -1;
      last         = -1;
      count        = 0;
      position     = 0;
      first_appear = 0;
      last_appear  = 0;
      if (die_suspends[c][FIRST_BANK] == suspends_before[n]) begin
        tb_error($sformatf("suspended bank first: channel %0d never suspended its write", c));
      end
      foreach (die_read_log[i]) begin
        logic [23:0] key;
        key = die_read_log[i][63:40];
        if (key[23:21] == 3'(c) && case_tags.exists(key)) begin
          if (key[20:18] == 3'(FIRST_BANK)) begin
            if (first < 0) begin
              first        = position;
              first_appear = die_read_log[i][31:0];
            end
            last        = position;
            last_appear = die_read_log[i][31:0];
            count++;
          end
          position++;
        end
      end
      if (count != 3 || last - first != 2) begin
        tb_error($sformatf("suspended bank first: channel %0d issued its %0d reads of the suspended bank at positions %0d to %0d of %0d, not one after another",
                           c, count, first, last, position));
      end

      // a read of another bank, queued before the first, still waited after the last
      overtaken = 1'b0;
      foreach (die_read_log[i]) begin
        logic [23:0] key;
        key = die_read_log[i][63:40];
        if (key[23:21] == 3'(c) && case_tags.exists(key) && key[20:18] != 3'(FIRST_BANK)
            && u_host.tag_accept_cycle[case_tags[key]] + QUEUE_CYCLES < first_appear
            && die_read_log[i][31:0] > last_appear) begin
          overtaken = 1'b1;
        end
      end
      if (!overtaken) begin
        tb_error($sformatf("suspended bank first: channel %0d had no read of another bank waiting, the order was not measured", c));
      end
    end
  endtask

  // Banks are taken round-robin. Reads of banks 1 to 7, two each, wait behind
  // a held egress, so that all are queued when issue starts again. The first
  // seven READs and the last seven must each cover seven different banks.
  task automatic round_robin_case();
    logic [11:0] tag;
    logic [23:0] line;
    bit          case_read [logic [23:0]];
    u_host.hold_out = 1'b1;
    for (int c = 0; c < NUM_CHAN; c++) begin
      for (int k = 0; k < 6; k++) begin
        read_line(random_line(c, 0));
      end
    end
    while (u_host.queued_total() != 0) begin
      step();
    end
    wait_cycles(100);
    die_log_reads = 1'b1;
    die_read_log.delete();
    for (int c = 0; c < NUM_CHAN; c++) begin
      for (int k = 0; k < 14; k++) begin
        line = random_line(c, 1 + k % 7);
        u_host.read(line, tag);
        case_read[read_key(line)] = 1'b1;
      end
    end
    while (u_host.queued_total() != 0) begin
      step();
    end
    wait_cycles(40);
    foreach (die_read_log[i]) begin
      if (case_read.exists(die_read_log[i][63:40])) begin
        tb_error("round robin: a read was issued while the egress was held, the order was not measured");
      end
    end
    u_host.hold_out = 1'b0;
    u_host.wait_idle(20000, "round robin");
    die_log_reads = 1'b0;

    for (int c = 0; c < NUM_CHAN; c++) begin
      logic [2:0] banks [$];
      foreach (die_read_log[i]) begin
        if (die_read_log[i][63:61] == 3'(c) && case_read.exists(die_read_log[i][63:40])) begin
          banks.push_back(die_read_log[i][60:58]);
        end
      end
      if (banks.size() != 14) begin
        tb_error($sformatf("round robin: channel %0d issued %0d of 14 reads", c, banks.size()));
      end else begin
        for (int half = 0; half < 2; half++) begin
          bit seen [NUM_BANK];
          for (int b = 0; b < NUM_BANK; b++) begin
            seen[b] = 1'b0;
          end
          for (int i = 7 * half; i < 7 * half + 7; i++) begin
            if (seen[banks[i]]) begin
              tb_error($sformatf("round robin: channel %0d read bank %0d twice in READs %0d to %0d (%0d %0d %0d %0d %0d %0d %0d)",
                                 c, banks[i], 7 * half, 7 * half + 6, banks[7 * half], banks[7 * half + 1],
                                 banks[7 * half + 2], banks[7 * half + 3], banks[7 * half + 4], banks[7 * half + 5],
                                 banks[7 * half + 6]));
            end
            seen[banks[i]] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic ranking_case();
    logic [11:0] tag;
    logic [11:0] chan_tags [$];
    logic [17:0] chan_rows [$];
    logic [2:0]  chan_banks [$];
    int unsigned pulses_before;
    int unsigned appear [logic [20:0]];
    int unsigned write_start;
    int unsigned write_end;
    int          worst_bank;
    int          worst_other;
    int unsigned write_bound;
    die_log_reads = 1'b1;
    die_read_log.delete();
    pulses_before = die_pulses[0][3];
    u_host.write(random_line(0, 3), rand_line(), tag);
    wait_pulses(0, 3, pulses_before + 1, "VERIFY ranking");
    write_start = cycle;
    u_host.queue_limit = 8;
    for (int i = 0; i < 1200; i++) begin
      int          chan;
      int          bank;
      logic [23:0] line;
      logic [11:0] read_tag;
      chan = i % NUM_CHAN;
      bank = (i / NUM_CHAN) % NUM_BANK;
      line = random_line(chan, bank);
      u_host.read(line, read_tag);
      if (chan == 0) begin
        chan_tags.push_back(read_tag);
        chan_rows.push_back(row_of(line));
        chan_banks.push_back(3'(bank));
      end
    end
    u_host.wait_idle(20000, "VERIFY ranking");
    write_end   = u_host.tag_done_cycle[tag];
    write_bound = 2 * SAMELINE_RESUME_WAIT + 6 * round_cycles() + 256;
    if (write_end - u_host.tag_accept_cycle[tag] > write_bound) begin
      tb_error($sformatf("VERIFY ranking: the write took %0d cycles under full read load, bound %0d",
                         write_end - u_host.tag_accept_cycle[tag], write_bound));
    end

    // wait from acceptance to phy_cmd of channel 0 reads accepted while the write ran
    foreach (die_read_log[i]) begin
      if (die_read_log[i][63:61] == 3'd0) begin
        appear[die_read_log[i][60:40]] = die_read_log[i][31:0];
      end
    end
    die_log_reads = 1'b0;
    worst_bank  = 0;
    worst_other = 0;
    foreach (chan_tags[i]) begin
      int          waited;
      int unsigned accepted;
      accepted = u_host.tag_accept_cycle[chan_tags[i]];
      if (!appear.exists({chan_banks[i], chan_rows[i]})) begin
        tb_error("VERIFY ranking: a channel 0 read never reached phy_cmd");
      end else if (accepted >= write_start && accepted < write_end) begin
        waited = int'(appear[{chan_banks[i], chan_rows[i]}]) - int'(accepted);
        if (chan_banks[i] == 3'd3 && waited > worst_bank) begin
          worst_bank = waited;
        end
        if (chan_banks[i] != 3'd3 && waited > worst_other) begin
          worst_other = waited;
        end
      end
    end
    $display("sameline: while the write ran, reads to its bank waited at most %0d cycles, to other banks %0d (round %0d)",
             worst_bank, worst_other, round_cycles());
    if (worst_bank > worst_other + int'(round_cycles()) + RANKING_MARGIN) begin
      tb_error($sformatf("VERIFY ranking: reads to the writing bank waited %0d cycles, others %0d, allowed one round (%0d) and %0d more",
                         worst_bank, worst_other, round_cycles(), RANKING_MARGIN));
    end
  endtask

  // ==========================================================================
  // Run: credits
  // ==========================================================================
  // Channel 2 bank 5 runs a write that may not suspend (SUSPEND_LIMIT 0, three
  // pulses of 63 clk_ca cycles) while the host spends every channel 2 credit on
  // that bank and keeps more requests for it waiting. Inside that hold the
  // other seven channels must keep their full read rate of one line every 16
  // cycles each, and the rate they reach without the hold. The rate is taken
  // between two completions, with 5% allowed for the egress interleaving of a
  // window this short.
  localparam int CREDITS_WARMUP = 24;
  localparam int CREDITS_LINES  = 112;

  task automatic measure_seven(output real per_line);
    int unsigned base;
    int unsigned first_cycle;
    int unsigned last_cycle;
    first_cycle = 0;
    last_cycle  = 0;
    base        = u_sb.lines_done;
    fork
      begin
        even_reads(1000000, 2);
      end
      begin
        while (u_sb.lines_done - base < CREDITS_WARMUP) begin
          step();
        end
        first_cycle = cycle;
        while (u_sb.lines_done - base < CREDITS_WARMUP + CREDITS_LINES) begin
          step();
        end
        last_cycle   = cycle;
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    per_line = real'(last_cycle - first_cycle) / real'(CREDITS_LINES);
  endtask

  task automatic test_credits();
    logic [11:0]  tag;
    logic [11:0]  spare_tag;
    logic [511:0] fake;
    int unsigned  pulses_before;
    int unsigned  dropped_before;
    int unsigned  waited;
    real          base_per_line;
    real          per_line;
    watchdog_cycles = 60000;
    start_up();
    u_host.queue_limit = 8;
    measure_seven(base_per_line);
    u_host.wait_idle(20000, "credits");
    set_reg(REG_SUSPEND_LIMIT, 0);
    set_reg(REG_T_PULSE, 63);
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 3;

    // holding write, the writes after it needing one pulse
    pulses_before = die_pulses[2][5];
    u_host.write(random_line(2, 5), rand_line(), tag);
    wait_pulses(2, 5, pulses_before + 1, "credits");
    wait_cycles(4);
    die_need_fixed = 1;

    // every channel 2 credit spent, and more requests waiting in the host
    u_host.queue_limit = 64;
    for (int k = 0; k < 11; k++) begin
      write_line(random_line(2, 5), rand_line());
    end
    for (int k = 0; k < 20; k++) begin
      write_line(random_line(2, k % 5), rand_line());
    end
    for (int k = 0; k < 16; k++) begin
      read_line(random_line(2, 5));
    end
    for (int k = 0; k < 2; k++) begin
      write_line(random_line(2, 5), rand_line());
    end
    waited = 0;
    while ((u_host.rd_credit[2] != 0 || u_host.wr_credit[2] != 0 || u_host.queued(2) == 0) && waited < 400) begin
      step();
      waited++;
    end
    wait_cycles(8);
    if (u_host.rd_credit[2] != 0 || u_host.wr_credit[2] != 0 || u_host.queued(2) == 0 || u_host.tag_done[tag]) begin
      tb_error($sformatf("credits: setup failed, channel 2 holds %0d read and %0d write credits with %0d requests waiting",
                         u_host.rd_credit[2], u_host.wr_credit[2], u_host.queued(2)));
    end

    // requests without a credit and with bad opcodes: dropped, counted, never answered.
    // The write's data flits look like read headers, which must not be taken as such.
    dropped_before = u_sb.dropped_requests;
    u_host.take_tag(spare_tag);
    fake = {make_header(OP_READ, spare_tag, random_line(0, 0)), make_header(OP_READ, spare_tag, random_line(1, 1))};
    u_host.send_raw(OP_READ, random_line(2, 5), '0);
    u_host.send_raw(OP_WRITE, random_line(2, 1), fake);
    u_host.send_raw(2'd0, random_line(3, 0), '0);
    u_host.send_raw(2'd3, random_line(4, 0), '0);
    if (u_sb.dropped_requests - dropped_before != 4) begin
      tb_error($sformatf("credits: %0d of 4 bad requests were seen as such", u_sb.dropped_requests - dropped_before));
    end

    // other channels at full rate while bank 5 is still held
    u_host.queue_limit = 8;
    measure_seven(per_line);
    if (u_host.tag_done[tag] || u_sb.lines_done_chan[2] != 0) begin
      tb_error($sformatf("credits: the measurement ended after the hold of channel 2 bank 5 (write accepted %0d, done %0d, now %0d, %0d channel 2 lines)",
                         u_host.tag_accept_cycle[tag], u_host.tag_done_cycle[tag], cycle, u_sb.lines_done_chan[2]));
    end
    if (u_host.rd_credit[2] != 0) begin
      tb_error("credits: a read credit came back while bank 5 was held");
    end
    $display("credits: seven channels at %0.3f cycles per line alone, %0.3f with channel 2 held", base_per_line, per_line);
    $display("FIGURE held_cycles_per_line %0.3f", per_line);
    if (per_line > 16.0 / 7.0 * 1.05 || per_line > base_per_line * 1.05) begin
      tb_error($sformatf("credits: seven channels took %0.3f cycles per line with channel 2 held, %0.3f without, full rate %0.3f",
                         per_line, base_per_line, 16.0 / 7.0));
    end

    // protocol error status
    reg_expect(REG_STATUS, 32'h5, "credits: STATUS after protocol errors");
    reg_expect(REG_PROT_ERR, 32'd4, "credits: PROT_ERR_COUNT");
    u_reg.write_reg(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h4, "credits: STATUS after W1C");
    reg_expect(REG_PROT_ERR, 32'd4, "credits: PROT_ERR_COUNT after W1C");
    u_host.wait_idle(40000, "credits");
    no_credit_case();
    finish_run();
  endtask

  // Every channel out of read and write credits at once: the egress is held
  // behind a few reads, so that no read issues and no write completes, while
  // the host keeps a read and a write of each channel waiting. A READ and a
  // WRITE sent then to each channel are protocol errors. Once the egress
  // runs again, every waiting request must be taken against the credits
  // that come back, and each channel must end with exactly its 8 and 32.
  localparam int NO_CREDIT_WRITES = 34;
  localparam int NO_CREDIT_READS  = 20;
  localparam int NO_CREDIT_STEADY = 64;

  task automatic no_credit_case();
    logic [31:0] errors_before;
    int unsigned dropped_before;
    int unsigned steady;
    int unsigned waited;
    bit          held;
    set_reg(REG_T_PULSE, 1);
    set_reg(REG_SUSPEND_LIMIT, 2);
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 1;
    reg_read(REG_PROT_ERR, errors_before);
    u_host.hold_out     = 1'b1;
    u_host.class_queues = 1'b1;
    u_host.queue_limit  = 64;
    for (int c = 0; c < NUM_CHAN; c++) begin
      for (int k = 0; k < 6; k++) begin
        read_line(random_line(c, 7));
      end
      for (int k = 0; k < NO_CREDIT_WRITES; k++) begin
        write_line(random_line(c, k % 7), rand_line());
      end
      for (int k = 0; k < NO_CREDIT_READS - 6; k++) begin
        read_line(random_line(c, 7));
      end
    end

    // no credit left and nothing moving
    steady = 0;
    waited = 0;
    while (steady < NO_CREDIT_STEADY && waited < 4000) begin
      step();
      waited++;
      held = 1'b1;
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (u_host.rd_credit[c] != 0 || u_host.wr_credit[c] != 0 || u_host.queued_class(c, OP_READ) == 0
            || u_host.queued_class(c, OP_WRITE) == 0 || host_rd_credit[c] || host_wr_credit[c]) begin
          held = 1'b0;
        end
      end
      steady = held ? steady + 1 : 0;
    end
    if (steady < NO_CREDIT_STEADY) begin
      tb_error("no credit: the channels never ran out of read and write credits with the egress held");
    end

    dropped_before = u_sb.dropped_requests;
    for (int c = 0; c < NUM_CHAN; c++) begin
      u_host.send_raw(OP_READ, random_line(c, 6), '0);
      u_host.send_raw(OP_WRITE, random_line(c, 6), rand_line());
    end
    wait_cycles(8);
    if (u_sb.dropped_requests - dropped_before != 2 * NUM_CHAN) begin
      tb_error($sformatf("no credit: %0d of %0d requests without a credit were seen as such",
                         u_sb.dropped_requests - dropped_before, 2 * NUM_CHAN));
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (u_host.rd_credit[c] != 0 || u_host.wr_credit[c] != 0) begin
        tb_error($sformatf("no credit: channel %0d returned a credit for a dropped request", c));
      end
    end
    reg_expect(REG_STATUS, 32'h5, "no credit: STATUS");
    reg_expect(REG_PROT_ERR, errors_before + 2 * NUM_CHAN, "no credit: PROT_ERR_COUNT");

    u_host.hold_out = 1'b0;
    u_host.wait_idle(20000, "no credit");
    u_host.class_queues = 1'b0;
    u_host.queue_limit  = 16;
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // background traffic until traffic_stop
  bit traffic_running;

  initial begin
    traffic_running = 1'b0;
  end

  task automatic background_traffic(input int unsigned write_percent);
    traffic_running = 1'b1;
    fork
      begin
        random_traffic(1000000, write_percent, 0);
        traffic_running = 1'b0;
      end
    join_none
  endtask

  // The generator may still wait for queue room when traffic_stop is set, so
  // traffic_stop is cleared only once it has ended.
  task automatic end_background();
    while (traffic_running) begin
      step();
    end
    traffic_stop = 1'b0;
  endtask

  // core reset alone in mid-traffic, at a random point of a cycle
  task automatic core_reset_mid_traffic(input string where);
    int unsigned aborts_before [NUM_CHAN];
    background_traffic(40);
    wait_cycles(500 + rand_below(200));
    traffic_stop = 1'b1;
    if (u_sb.outstanding == 0) begin
      tb_error($sformatf("%s: no request in flight when the core reset came", where));
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      aborts_before[c] = die_aborts[c];
    end
    #(period_ns * 0.01 * real'(rand_below(90)));
    $display("%s: rst_core_n low at cycle %0d", where, cycle);
    core_reset();
    $display("%s: rst_core_n high at cycle %0d", where, cycle);
    wait_ready(where);
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (die_aborts[c] != aborts_before[c] + 1) begin
        tb_error($sformatf("%s: channel %0d sent %0d ABORT commands", where, c, die_aborts[c] - aborts_before[c]));
      end
    end
  endtask

  // writes at the full credit rate to one channel, queued before the credits come back
  task automatic credit_rate_writes(input int chan, input string where);
    logic [23:0] lines [$];
    logic [11:0] first_tag;
    logic [11:0] tag;
    while (!host_in_reset) begin
      step();
    end
    u_host.queue_limit = 64;
    for (int k = 0; k < 40; k++) begin
      lines.push_back(random_line(chan, k % NUM_BANK));
      u_host.write(lines[k], rand_line(), tag);
      if (k == 0) begin
        first_tag = tag;
      end
    end
    wait_ready(where);
    u_host.wait_tag(first_tag, 4000, where);
    $display("%s: first request taken %0d cycles after host_in_reset fell, first of the %0d writes %0d cycles after",
             where, u_sb.first_request - hir_fall_cycle, lines.size(), u_host.tag_accept_cycle[first_tag] - hir_fall_cycle);
    u_host.wait_idle(40000, where);
    u_host.queue_limit = 16;
    foreach (lines[i]) begin
      read_line(lines[i]);
    end
    u_host.wait_idle(20000, where);
  endtask

  // One write per channel suspended once and failing at a pulse limit of
  // two, and one bad opcode, so that every event count is nonzero.
  task automatic count_events();
    logic [11:0] tags [NUM_CHAN];
    logic [31:0] value;
    int unsigned pulses_before [NUM_CHAN];
    set_reg(REG_PULSE_LIMIT, 2);
    die_need_mode     = NEED_FIXED;
    die_need_fixed    = 3;
    u_sb.fail_allowed = 1'b1;
    for (int c = 0; c < NUM_CHAN; c++) begin
      pulses_before[c] = die_pulses[c][6];
      u_host.write(random_line(c, 6), rand_line(), tags[c]);
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      wait_pulses(c, 6, pulses_before[c] + 1, "event counts");
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      repeat (3) begin
        read_line(random_line(c, 6));
      end
    end
    u_host.send_raw(2'd3, random_line(1, 1), '0);
    u_host.wait_idle(20000, "event counts");
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (u_host.tag_status[tags[c]] != 2'd1) begin
        tb_error($sformatf("event counts: channel %0d write completed with status %0d, expected 1", c, u_host.tag_status[tags[c]]));
      end
      reg_read(REG_CHAN_SUSPENDS + 8'(c), value);
      if (value[15:0] == 16'd0 || value[31:16] != value[15:0]) begin
        tb_error($sformatf("event counts: CHAN_SUSPENDS %0d reads %08h, expected suspends equal to resumes and nonzero", c, value));
      end
      reg_expect(REG_CHAN_FAILS + 8'(c), 32'd1, "event counts");
    end
    reg_expect(REG_PROT_ERR, 32'd1, "event counts");
    set_reg(REG_PULSE_LIMIT, 5);
    die_need_mode     = NEED_PER_BIT;
    u_sb.fail_allowed = 1'b0;
  endtask

  // The register file is in the core domain, so a core reset alone clears the
  // counts. The host sends nothing until they have been read.
  task automatic expect_counts_cleared(input string where);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[0]) begin
      tb_error($sformatf("%s: STATUS reads %08h, protocol error bit still set", where, value));
    end
    reg_expect(REG_PROT_ERR, 32'd0, where);
    for (int c = 0; c < NUM_CHAN; c++) begin
      reg_expect(REG_CHAN_SUSPENDS + 8'(c), 32'd0, where);
      reg_expect(REG_CHAN_FAILS + 8'(c), 32'd0, where);
    end
    if (u_sb.first_request != 0) begin
      tb_error($sformatf("%s: a request was taken before the counts were read", where));
    end
  endtask

  // Core reset in the cycle after a READ appears on the channel's phy_cmd.
  // The partition's registers see it three edges later, inside the READ's
  // clk_ca cycle, so the command register is reset while its command is shown.
  task automatic core_reset_on_command(input int chan);
    string       where;
    int unsigned waited;
    where = $sformatf("core reset at a READ on channel %0d", chan);
    u_host.wait_idle(4000, where);
    read_line(random_line(chan, int'(rand_below(NUM_BANK))));
    waited = 0;
    while (phy_cmd[chan][23:21] != CMD_READ && waited < 100) begin
      step();
      waited++;
    end
    if (waited == 100) begin
      tb_error($sformatf("%s: no READ on phy_cmd within 100 cycles", where));
    end
    core_reset();
    wait_ready(where);

    // let the initial-credit check of this reset finish first
    wait_cycles(CREDIT_DEADLINE);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit          ok;
    watchdog_cycles = 40000;
    start_up();
    set_reg(REG_PULSE_LIMIT, 5);
    set_reg(REG_RESUME_WAIT, 300);
    count_events();

    // first reset: a register read started during it waits, then sees reset values
    fork
      begin
        core_reset_mid_traffic("core reset 1");
      end
      begin
        while (rst_core_n) begin
          #0.1;
        end
        u_host.gap_percent = 100;
        u_reg.raise_request(1'b0, REG_PULSE_LIMIT, '0);
        u_reg.wait_ack(value, ok);
        if (!rst_core_n) begin
          tb_error("core reset 1: register access acknowledged during the core reset");
        end
        u_reg.finish_request();
        if (value != 32'd8) begin
          tb_error($sformatf("core reset 1: PULSE_LIMIT read %0d during the reset, expected its reset value 8", value));
        end
        expect_counts_cleared("core reset 1: counts");
        u_host.gap_percent = 0;
      end
    join
    end_background();
    u_host.wait_idle(20000, "core reset 1");
    reg_expect(REG_RESUME_WAIT, 32'd512, "core reset 1");

    // second reset: a host with stale credits, and a register
    // access in the first reg_clk cycle after the reset ends
    set_reg(REG_PULSE_LIMIT, 6);
    fork
      begin
        core_reset_mid_traffic("core reset 2");
      end
      begin
        while (rst_core_n) begin
          #0.1;
        end
        while (!rst_core_n) begin
          #0.1;
        end
        u_reg.raise_request(1'b0, REG_STATUS, '0);
        u_reg.wait_ack(value, ok);
        u_reg.finish_request();
        if (value != 32'h2) begin
          tb_error($sformatf("core reset 2: STATUS read %08h right after the reset, expected 2 (host_in_reset, not ready)", value));
        end
      end
      begin
        while (rst_core_n) begin
          #0.1;
        end
        credit_rate_writes(2, "core reset 2");
      end
    join
    end_background();
    reg_expect(REG_PULSE_LIMIT, 32'd8, "core reset 2");
    reg_expect(REG_STATUS, 32'h4, "core reset 2");

    // third reset, once for each channel
    for (int c = 0; c < NUM_CHAN; c++) begin
      core_reset_on_command(c);
    end

    // normal traffic afterwards
    random_traffic(150, 40, 0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================
  // A request held high through a register reset is served as soon as the
  // front end leaves reset. Counting clk_core edges from the first one after
  // rst_reg_n rises as edge 1, the synchronizer releases at edge 2 and the
  // front end at the first falling reg_clk edge from edge 3 on, edge k. The
  // next rising reg_clk edge (k + 2) samples reg_req, the register file
  // answers on the falling edge after it (k + 4) and reg_ack rises on the
  // rising edge after that (k + 6), so 9 to 12 edges after the release.
  task automatic reg_release_case(input int offset);
    logic [31:0] value;
    int unsigned edges;
    int unsigned release_edge;
    logic        last_clk;
    string       where;
    where = $sformatf("register reset released %0d cycles after a rising reg_clk edge", offset);
    @(posedge reg_clk);
    wait_cycles(offset);
    #(period_ns * 0.01 * real'(10 + rand_below(80)));
    rst_reg_n = 1'b0;
    wait_cycles(4);
    u_reg.reg_write = 1'b0;
    u_reg.reg_addr  = REG_ID;
    u_reg.reg_req   = 1'b1;
    #(period_ns * real'(REG_RESET_CYCLES - 4));
    rst_reg_n    = 1'b1;
    edges        = 0;
    release_edge = 0;
    last_clk     = reg_clk;
    while (!reg_ack && edges < 40) begin
      step();
      edges++;
      if (edges >= 3 && release_edge == 0 && last_clk && !reg_clk) begin
        release_edge = edges;
      end
      last_clk = reg_clk;
    end
    value = reg_rdata;
    $display("%s: reg_ack at edge %0d", where, edges);
    if (release_edge == 0 || edges != release_edge + 6) begin
      tb_error($sformatf("%s: reg_ack rose at clk_core edge %0d after the release, expected edge %0d (falling reg_clk edge %0d, plus 6)",
                         where, edges, release_edge + 6, release_edge));
    end
    if (value != ID_VALUE) begin
      tb_error($sformatf("%s: ID reads %08h", where, value));
    end
    u_reg.finish_request();
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    bit          ok;
    int unsigned rises_before;
    int unsigned lines_before;
    watchdog_cycles = 30000;
    start_up();
    set_reg(REG_RESUME_WAIT, 32'h123);
    set_reg(REG_WQ_HWM, 32'd5);
    rises_before = hir_rises;
    background_traffic(30);
    wait_cycles(300);
    lines_before = u_sb.lines_done;

    // reset while a read waits for its acknowledge, the access lost
    u_reg.raise_request(1'b0, REG_ID, '0);
    @(posedge reg_clk);
    #(period_ns * 1.37);
    fork
      begin
        reg_reset();
      end
      begin
        #0.2;
        u_reg.reg_req = 1'b0;
      end
    join
    u_reg.expect_reg(REG_RESUME_WAIT, 32'h123, "register reset during a request");

    // reset while reg_ack is high
    u_reg.raise_request(1'b0, REG_ID, '0);
    u_reg.wait_ack(value, ok);
    if (value != ID_VALUE) begin
      tb_error($sformatf("register reset: ID reads %08h", value));
    end
    #(period_ns * 0.63);
    fork
      begin
        reg_reset();
      end
      begin
        #0.2;
        u_reg.reg_req = 1'b0;
      end
    join
    u_reg.write_reg(REG_SUSPEND_LIMIT, 32'd3);
    reg_expect(REG_SUSPEND_LIMIT, 32'd3, "register reset with reg_ack high");

    // register file untouched, core traffic undisturbed
    reg_expect(REG_RESUME_WAIT, 32'h123, "register reset");
    reg_expect(REG_WQ_HWM, 32'd5, "register reset");
    reg_expect(REG_PULSE_LIMIT, 32'd8, "register reset");

    // release in each clk_core cycle of a reg_clk period
    for (int offset = 0; offset < 4; offset++) begin
      reg_release_case(offset);
    end
    traffic_stop = 1'b1;
    if (hir_rises != rises_before) begin
      tb_error("register reset: host_in_reset rose");
    end
    if (u_sb.lines_done == lines_before) begin
      tb_error("register reset: no read completed during the register resets");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_pass
  // ==========================================================================
  task automatic test_reset_pass();
    int unsigned rises_before;
    int unsigned restarts_before;
    watchdog_cycles = 20000;
    restarts_before = u_pass.restarts;
    start_up();
    rises_before = hir_rises;
    background_traffic(30);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(100 + rand_below(100));
      @(posedge clk_pass);
      #(PASS_PERIOD_NS * 0.01 * real'(rand_below(95)));
      pass_reset();
    end
    wait_cycles(50);
    traffic_stop = 1'b1;
    if (u_pass.restarts - restarts_before != 4) begin
      tb_error($sformatf("pass-through restarted %0d times after 4 resets", u_pass.restarts - restarts_before));
    end
    if (hir_rises != rises_before) begin
      tb_error("pass reset: host_in_reset rose");
    end
    $display("pass-through: %0d transfers checked", u_pass.transfers);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================
  // Power-on resets at their minimum length from a random state, asserted in
  // each of the four clk_core cycles of a clk_ca period, the last one with a
  // scan shift inside.
  task automatic test_reset_all();
    watchdog_cycles = 40000;
    start_up();
    for (int phase = 0; phase < 5; phase++) begin
      string where;
      where = $sformatf("reset in divider phase %0d", phase);
      u_host.gap_percent   = rand_below(20);
      u_host.stall_percent = rand_below(20);
      background_traffic(40);
      wait_cycles(200 + rand_below(200));
      u_reg.raise_request(1'b1, REG_RESUME_WAIT, 32'(100 + rand_below(400)));
      while (phase_of(cycle) != phase % 4) begin
        step();
      end
      traffic_stop = 1'b1;
      #(period_ns * 0.01 * real'(rand_below(90)));
      fork
        begin
          power_on_reset();
        end
        begin
          #0.2;
          u_reg.reg_req = 1'b0;
        end
      join
      if (phase == 4) begin
        scan_during_reset();
      end
      wait_ready(where);
      end_background();
      reg_expect(REG_RESUME_WAIT, 32'd512, where);
      random_traffic(100, 40, 0);
      u_host.wait_idle(20000, where);
    end
    u_host.gap_percent   = 0;
    u_host.stall_percent = 0;
    finish_run();
  endtask

  // Scan shift inside a held power-on reset: the dividers are bypassed and
  // cleared, and must come back in one phase after it. The reset is held for
  // its minimum length after scan_en falls, so that shifted state is cleared.
  // On a netlist the shift fills the port flops with scan data, so the port
  // checks rest until the reset has acted again.
  task automatic scan_during_reset();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(2);
    monitors_on    = 1'b0;
    u_sb.enabled   = 1'b0;
    u_reg.enabled  = 1'b0;
    u_pass.enabled = 1'b0;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    $display("scan shift in reset from %t", $realtime);
    repeat (32) begin
      scan_in = {rand32(), rand32(), 9'(rand32())};
      step();
    end
    scan_en   = 1'b0;
    scan_in   = '0;
    wait_cycles(2);
    test_mode = 1'b0;
    $display("scan shift in reset over at %t", $realtime);
    wait_cycles(4);
    u_pass.flowing       = 1'b0;
    u_pass.since_release = 0;
    u_pass.enabled       = 1'b1;
    #(POWER_ON_CYCLES * period_ns);
    monitors_on = 1'b1;
    rst_core_n  = 1'b1;
    rst_reg_n   = 1'b1;
    wait_cycles(4);
    u_reg.enabled = 1'b1;
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================
  task automatic test_regs();
    logic [7:0]  rw_addr [5];
    logic [31:0] rw_mask [5];
    logic [31:0] rw_reset [5];
    logic [31:0] patterns [3];
    watchdog_cycles = 30000;
    start_up();
    rw_addr  = '{REG_PULSE_LIMIT, REG_SUSPEND_LIMIT, REG_WQ_HWM, REG_T_PULSE, REG_RESUME_WAIT};
    rw_mask  = '{32'hF, 32'h7, 32'h7, 32'h3F, 32'hFFF};
    rw_reset = '{32'd8, 32'd2, 32'd2, 32'd8, 32'd512};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    foreach (rw_addr[i]) begin
      reg_expect(rw_addr[i], rw_reset[i], "reset value");
    end
    reg_expect(REG_STATUS, 32'h4, "reset value");
    reg_expect(REG_PROT_ERR, 32'd0, "reset value");
    for (int c = 0; c < NUM_CHAN; c++) begin
      reg_expect(REG_CHAN_SUSPENDS + 8'(c), 32'd0, "reset value");
      reg_expect(REG_CHAN_FAILS + 8'(c), 32'd0, "reset value");
    end

    // read and write
    foreach (patterns[p]) begin
      foreach (rw_addr[i]) begin
        u_reg.write_reg(rw_addr[i], patterns[p]);
      end
      foreach (rw_addr[i]) begin
        reg_expect(rw_addr[i], patterns[p] & rw_mask[i], "read back");
      end
    end
    foreach (rw_addr[i]) begin
      set_reg(rw_addr[i], rw_reset[i]);
    end

    // read-only registers ignore writes
    u_reg.write_reg(REG_ID, 32'h0);
    u_reg.write_reg(REG_PROT_ERR, 32'hFFFF_FFFF);
    u_reg.write_reg(REG_STATUS, 32'hFFFF_FFFE);
    for (int c = 0; c < NUM_CHAN; c++) begin
      u_reg.write_reg(REG_CHAN_SUSPENDS + 8'(c), 32'hFFFF_FFFF);
      u_reg.write_reg(REG_CHAN_FAILS + 8'(c), 32'hFFFF_FFFF);
    end
    reg_expect(REG_ID, ID_VALUE, "read-only");
    reg_expect(REG_PROT_ERR, 32'd0, "read-only");
    reg_expect(REG_STATUS, 32'h4, "read-only");
    for (int c = 0; c < NUM_CHAN; c++) begin
      reg_expect(REG_CHAN_SUSPENDS + 8'(c), 32'd0, "read-only");
      reg_expect(REG_CHAN_FAILS + 8'(c), 32'd0, "read-only");
    end

    // sticky protocol error, cleared by writing one
    u_host.send_raw(2'd3, random_line(5, 2), '0);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h5, "W1C");
    reg_expect(REG_PROT_ERR, 32'd1, "W1C");
    u_reg.write_reg(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h5, "W1C with bit 0 clear");
    u_reg.write_reg(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h4, "W1C");
    reg_expect(REG_PROT_ERR, 32'd1, "W1C");

    // unmapped addresses read zero and ignore writes (every eighth one written)
    for (int a = 0; a < 256; a++) begin
      if (!(a < 8 || (a >= 16 && a < 32))) begin
        if (a % 8 == 5) begin
          u_reg.write_reg(8'(a), 32'hFFFF_FFFF);
        end
        reg_expect(8'(a), 32'd0, "unmapped");
      end
    end
    foreach (rw_addr[i]) begin
      reg_expect(rw_addr[i], rw_reset[i], "after unmapped writes");
    end
    reg_expect(REG_ID, ID_VALUE, "after unmapped writes");

    // the block still works
    random_traffic(200, 40, 0);
    finish_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    logic [31:0] value;
    int unsigned bad_requests;
    watchdog_cycles = 80000;
    start_up();
    set_reg(REG_SUSPEND_LIMIT, rand_below(5));
    set_reg(REG_WQ_HWM, rand_below(5));
    set_reg(REG_RESUME_WAIT, 64 + rand_below(512));
    set_reg(REG_T_PULSE, 2 + rand_below(12));
    u_host.gap_percent   = rand_below(25);
    u_host.stall_percent = rand_below(25);
    die_need_mode        = rand_below(2);
    bad_requests         = 0;
    fork
      begin
        random_traffic(2000, 40, 6);
      end

      // limits changed while writes run
      begin
        wait_cycles(1000 + rand_below(1000));
        set_reg(REG_SUSPEND_LIMIT, rand_below(5));
        set_reg(REG_WQ_HWM, rand_below(5));
        set_reg(REG_RESUME_WAIT, 64 + rand_below(512));
      end

      // host egress held off now and then, and a few bad opcodes
      begin
        repeat (4) begin
          wait_cycles(500 + rand_below(1500));
          u_host.hold_out = 1'b1;
          wait_cycles(50 + rand_below(250));
          u_host.hold_out = 1'b0;
          u_host.send_raw(chance(50) ? 2'd0 : 2'd3, random_line(rand_below(NUM_CHAN), rand_below(NUM_BANK)), '0);
          bad_requests++;
        end
      end
    join
    u_host.wait_idle(40000, "random");
    for (int c = 0; c < NUM_CHAN; c++) begin
      reg_read(REG_CHAN_SUSPENDS + 8'(c), value);
      if (value[31:16] != value[15:0] || 32'(value[15:0]) < channel_suspends(c)) begin
        tb_error($sformatf("random: channel %0d counted %0d suspends and %0d resumes, the die saw %0d suspends",
                           c, value[15:0], value[31:16], channel_suspends(c)));
      end
    end
    reg_expect(REG_PROT_ERR, bad_requests, "random");
    finish_run();
  endtask

  // ==========================================================================
  // Run: read_halves
  // ==========================================================================
  // Reads and writes of channel 3, among reads and fewer writes of the other
  // channels, in bursts that start from an idle block: one with the egress
  // ready in every other cycle, of a random parity, and five with it
  // stalled at random. Writes need one pulse, so that every VERIFY ends one.
  // Under back-pressure a completion of channel 3 waits for room in its up
  // FIFO and may find it while a read of the channel is being gathered. The
  // scoreboard checks in every run that nothing of the channel leaves
  // between the two halves of a read.
  localparam int HALVES_CHAN       = 3;
  localparam int HALVES_BURST      = 100;
  localparam int HALVES_ALTERNATES = 1;
  localparam int HALVES_BURSTS     = 6;
  localparam int HALVES_STALL      = 75;

  task automatic halves_burst(input string where);
    int unsigned lines_before;
    int unsigned writes_before;
    lines_before  = u_sb.lines_done_chan[HALVES_CHAN];
    writes_before = u_sb.wr_done_shown[HALVES_CHAN];
    for (int i = 0; i < HALVES_BURST; i++) begin
      int          chan;
      logic [23:0] line;
      chan = chance(30) ? HALVES_CHAN : int'(rand_below(NUM_CHAN));
      line = random_line(chan, rand_below(NUM_BANK));
      if (chance(chan == HALVES_CHAN ? 40 : 15)) begin
        write_line(line, rand_line());
      end else begin
        read_line(line);
      end
    end
    u_host.wait_idle(20000, where);
    $display("read halves: channel %0d returned %0d lines and %0d write completions %s", HALVES_CHAN,
             u_sb.lines_done_chan[HALVES_CHAN] - lines_before, u_sb.wr_done_shown[HALVES_CHAN] - writes_before, where);
    if (u_sb.lines_done_chan[HALVES_CHAN] == lines_before || u_sb.wr_done_shown[HALVES_CHAN] == writes_before) begin
      tb_error($sformatf("read halves: channel %0d returned no read or no write %s", HALVES_CHAN, where));
    end
  endtask

  task automatic test_read_halves();
    watchdog_cycles = 20000;
    start_up();
    die_need_mode  = NEED_FIXED;
    die_need_fixed = 1;
    for (int k = 0; k < HALVES_BURSTS; k++) begin
      if (k < HALVES_ALTERNATES) begin
        u_host.ready_alternate = 1'b1;
        u_host.ready_parity    = rand_below(2);
        halves_burst("with the egress ready in every other cycle");
      end else begin
        u_host.ready_alternate = 1'b0;
        u_host.stall_percent   = HALVES_STALL;
        halves_burst("under random stalls");
      end
    end
    u_host.stall_percent = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: write_under_reads
  // ==========================================================================
  // The sustained read workload on banks 0 to 6 of every channel, at reset
  // settings, and then one write per channel to bank 7, which has no reads.
  // The die model holds every VERIFY to its bound after the PULSE. Each write
  // must complete, and its credit come back, while the reads go on. Each
  // VERIFY takes the return bus from one READ, so the reads lose at most one
  // line for each VERIFY while the writes run, and none once they are done.
  localparam int UNDER_WARMUP   = 400;
  localparam int UNDER_LINES    = 800;
  localparam int UNDER_PULSES   = 3;
  localparam int UNDER_DEADLINE = 2000;
  localparam int UNDER_TAIL     = 200;

  function automatic int unsigned total_verifies();
    int unsigned total;
    total = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      for (int b = 0; b < NUM_BANK; b++) begin
        total += die_verifies[c][b];
      end
    end
    return total;
  endfunction

  task automatic test_write_under_reads();
    logic [11:0] tags [NUM_CHAN];
    int unsigned pulses_before   [NUM_CHAN];
    int unsigned verifies_before [NUM_CHAN];
    int unsigned write_start;
    int unsigned write_end;
    int unsigned write_lines;
    int unsigned write_verifies;
    int unsigned steady_start;
    int unsigned steady_end;
    int unsigned worst_gap;
    int unsigned worst_write;
    real         steady_per_line;
    real         write_per_slot;
    int          lines_lost;
    bit          reads_held;
    watchdog_cycles = 20000;
    start_up();
    u_host.queue_limit = 8;
    die_need_mode      = NEED_FIXED;
    die_need_fixed     = UNDER_PULSES;
    die_gap_log.delete();
    die_log_gaps  = 1'b1;
    write_start   = 0;
    write_end     = 0;
    steady_start  = 0;
    steady_end    = 0;
    reads_held    = 1'b0;
    fork
      // reads of banks 0 to 6, round robin over the channels
      begin
        for (int unsigned i = 0; !traffic_stop; i++) begin
          while (reads_held) begin
            step();
          end
          read_line(random_line(i % NUM_CHAN, (i / NUM_CHAN) % (NUM_BANK - 1)));
        end
      end

      begin
        int unsigned lines_start;
        int unsigned verifies_start;
        while (u_sb.lines_done < UNDER_WARMUP) begin
          step();
        end

        // One write per channel to bank 7. The host queues are full of reads,
        // so new reads are held until each write has found room behind them.
        write_start    = cycle;
        lines_start    = u_sb.lines_done;
        verifies_start = total_verifies();
        reads_held     = 1'b1;
        for (int c = 0; c < NUM_CHAN; c++) begin
          pulses_before[c]   = die_pulses[c][NUM_BANK - 1];
          verifies_before[c] = die_verifies[c][NUM_BANK - 1];
          u_host.write(random_line(c, NUM_BANK - 1), rand_line(), tags[c]);
        end
        reads_held = 1'b0;
        for (int c = 0; c < NUM_CHAN; c++) begin
          while (!u_host.tag_done[tags[c]] && cycle < write_start + UNDER_DEADLINE) begin
            step();
          end
        end
        wait_cycles(UNDER_TAIL);
        write_end      = cycle;
        write_lines    = u_sb.lines_done - lines_start;
        write_verifies = total_verifies() - verifies_start;

        // the reads alone again
        steady_start = cycle;
        lines_start  = u_sb.lines_done;
        while (u_sb.lines_done < lines_start + UNDER_LINES && cycle < steady_start + 4 * UNDER_LINES) begin
          step();
        end
        steady_end   = cycle;
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    die_log_gaps = 1'b0;

    // every write done, with its credit back, while the reads ran
    worst_write = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (!u_host.tag_done[tags[c]]) begin
        tb_error($sformatf("write under reads: channel %0d write to bank 7 not complete %0d cycles after it was queued",
                           c, UNDER_DEADLINE));
      end else begin
        if (u_host.tag_status[tags[c]] != 2'd0) begin
          tb_error($sformatf("write under reads: channel %0d write completed with status %0d", c, u_host.tag_status[tags[c]]));
        end
        if (u_host.tag_done_cycle[tags[c]] - u_host.tag_accept_cycle[tags[c]] > worst_write) begin
          worst_write = u_host.tag_done_cycle[tags[c]] - u_host.tag_accept_cycle[tags[c]];
        end
        if (u_sb.wr_pulses[c] != WR_CREDITS + 1) begin
          tb_error($sformatf("write under reads: channel %0d returned %0d write credits, expected %0d",
                             c, u_sb.wr_pulses[c], WR_CREDITS + 1));
        end
      end
      if (die_pulses[c][NUM_BANK - 1] - pulses_before[c] != UNDER_PULSES
          || die_verifies[c][NUM_BANK - 1] - verifies_before[c] != UNDER_PULSES) begin
        tb_error($sformatf("write under reads: channel %0d bank 7 got %0d PULSE and %0d VERIFY commands, expected %0d each",
                           c, die_pulses[c][NUM_BANK - 1] - pulses_before[c],
                           die_verifies[c][NUM_BANK - 1] - verifies_before[c], UNDER_PULSES));
      end
    end
    worst_gap = 0;
    foreach (die_gap_log[i]) begin
      if (32'(die_gap_log[i][15:0]) > worst_gap) begin
        worst_gap = 32'(die_gap_log[i][15:0]);
      end
    end
    $display("write under reads: %0d VERIFY commands, at most %0d clk_ca cycles after their PULSE (bound %0d)",
             die_gap_log.size(), worst_gap, die_t_pulse + VERIFY_SLACK);
    $display("write under reads: writes completed at most %0d cycles after acceptance", worst_write);

    // Read rate while the writes ran, each VERIFY counted as a line, and
    // after. One line is allowed for where the window cuts the stream.
    lines_lost      = int'(write_end - write_start) / 2 - int'(write_lines);
    write_per_slot  = real'(write_end - write_start) / real'(write_lines + write_verifies);
    steady_per_line = real'(steady_end - steady_start) / real'(UNDER_LINES);
    $display("write under reads: %0d lines and %0d VERIFY commands in %0d cycles while the writes ran (%0.3f cycles each), %0.3f cycles per line after",
             write_lines, write_verifies, write_end - write_start, write_per_slot, steady_per_line);
    if (lines_lost > int'(write_verifies) + 1) begin
      tb_error($sformatf("write under reads: the reads lost %0d lines to %0d VERIFY commands while the writes ran",
                         lines_lost, write_verifies));
    end
    if (steady_per_line > 2.0) begin
      tb_error($sformatf("write under reads: %0.3f cycles per line after the writes, more than 2", steady_per_line));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // A run may chain tests with '+' (test=reset_reg+reset_pass). Each test
  // starts from its own power-on reset with the models' settings at their
  // defaults, once the test before it has ended with every request answered.
  task automatic model_defaults();
    u_host.gap_percent     = 0;
    u_host.stall_percent   = 0;
    u_host.hold_out        = 1'b0;
    u_host.ready_alternate = 1'b0;
    u_host.queue_limit     = 16;
    u_host.class_queues    = 1'b0;
    u_sb.fail_allowed      = 1'b0;
    die_t_pulse            = 8;
    die_need_mode          = NEED_PER_BIT;
    die_need_max           = 3;
    die_need_fixed         = 1;
    die_log_reads          = 1'b0;
    die_log_gaps           = 1'b0;
    traffic_stop           = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":          test_workload();
      "latency":           test_latency();
      "writes":            test_writes();
      "sameline":          test_sameline();
      "credits":           test_credits();
      "reset_core":        test_reset_core();
      "reset_reg":         test_reset_reg();
      "reset_pass":        test_reset_pass();
      "reset_all":         test_reset_all();
      "regs":              test_regs();
      "random":            test_random();
      "read_halves":       test_read_halves();
      "write_under_reads": test_write_under_reads();
      default: begin
        tb_error($sformatf("unknown test %s", name));
        report_and_finish();
      end
    endcase
  endtask

  initial begin
    string names [$];
    int    from;
    #0.2;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      more_tests   = (i < names.size() - 1);
      current_test = names[i];
      test_start   = cycle;
      model_defaults();
      run_test(names[i]);
    end
  end

endmodule
