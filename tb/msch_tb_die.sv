// ============================================================================
// msch_tb_die.sv : media dies and PHY of one channel
// ============================================================================

module msch_tb_die
  import msch_tb_pkg::*;
(
  input  logic         clk_core,
  input  int unsigned  cycle,
  input  logic [2:0]   channel,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         phy_clk_media,
  input  logic         phy_clk_ca,
  input  logic [23:0]  phy_cmd,
  input  logic [63:0]  phy_wdata,
  input  logic         phy_wvalid,
  output logic [63:0]  phy_rdata,
  output logic         phy_rvalid
);

  timeunit 1ns;
  timeprecision 1ps;

  // commands sampled in the first cycles of a core reset may still be real
  localparam int RESET_GRACE  = 16;
  localparam int ABORT_BOUND  = 200;

  // ==========================================================================
  // State
  // ==========================================================================

  // media and writes in progress, by {bank, row}
  logic [511:0]  media   [logic [20:0]];
  logic [511:0]  target  [logic [20:0]];
  logic [1023:0] need    [logic [20:0]];
  logic [1023:0] applied [logic [20:0]];
  logic [511:0]  passed  [logic [20:0]];

  // banks
  int unsigned   bank_free   [NUM_BANK];
  bit            load_valid  [NUM_BANK];
  bit            load_done   [NUM_BANK];
  logic [17:0]   load_row    [NUM_BANK];
  int unsigned   pulse_edge  [NUM_BANK];
  int unsigned   verify_edge [NUM_BANK];

  // each PULSE owes its bank a VERIFY by a clk_ca count
  bit            verify_owed [NUM_BANK];
  int unsigned   verify_due  [NUM_BANK];

  // shared buses and ABORT wait, in clk_ca edges
  int unsigned   ca_count;
  int unsigned   rbus_free;
  int unsigned   wbus_free;
  int unsigned   abort_free;

  // port samples: s_ the last clk_core cycle, p_ the one before
  logic          s_media;
  logic          p_media;
  logic          s_ca;
  logic          p_ca;
  logic [23:0]   s_cmd;
  logic [23:0]   p_cmd;
  int unsigned   s_since;
  int unsigned   p_since;
  logic [63:0]   s_wdata;
  logic [63:0]   p_wdata;
  logic          s_wvalid;
  logic          p_wvalid;
  logic [63:0]   held_wdata;

  // LOAD and PULSE bursts, the last beat of one overlapping the next command
  bit            burst_active [2];
  bit            burst_pulse  [2];
  int unsigned   burst_start  [2];
  int            burst_beat   [2];
  logic [2:0]    burst_bank   [2];
  logic [17:0]   burst_row    [2];
  logic [511:0]  burst_data   [2];
  bit            wvalid_excused;

  // read and verify beats, by the clk_core cycle that launches them
  logic [63:0]   ret_beat  [64];
  int unsigned   ret_cycle [64];
  bit            ret_has   [64];
  int unsigned   ret_hold;

  // reset window: from a core reset until the ABORT after it
  bit            armed;
  bit            reset_window;
  bit            window_power_on;
  bit            released;
  int unsigned   window_start;
  int unsigned   release_edges;
  int unsigned   release_cycle;
  bit            abort_missing_reported;

  // trace of one channel's commands and beats, +die_debug=CHANNEL
  int            debug_chan;
  bit            debug_on;

  initial begin
    debug_chan     = -1;
    void'($value$plusargs("die_debug=%d", debug_chan));
    debug_on       = (debug_chan == int'(channel));
    ca_count       = 0;
    rbus_free      = 0;
    wbus_free      = 0;
    abort_free     = 0;
    s_media        = 1'b0;
    p_media        = 1'b0;
    s_ca           = 1'b0;
    p_ca           = 1'b0;
    s_cmd          = '0;
    p_cmd          = '0;
    s_since        = 0;
    p_since        = 0;
    s_wdata        = '0;
    p_wdata        = '0;
    s_wvalid       = 1'b0;
    p_wvalid       = 1'b0;
    held_wdata     = '0;
    for (int k = 0; k < 2; k++) begin
      burst_active[k] = 1'b0;
      burst_pulse[k]  = 1'b0;
      burst_start[k]  = 0;
      burst_beat[k]   = 0;
      burst_bank[k]   = '0;
      burst_row[k]    = '0;
      burst_data[k]   = '0;
    end
    wvalid_excused = 1'b1;
    ret_hold       = 0;
    armed          = 1'b0;
    reset_window   = 1'b0;
    window_power_on = 1'b0;
    released       = 1'b0;
    window_start   = 0;
    release_edges  = 0;
    release_cycle  = 0;
    abort_missing_reported = 1'b0;
    phy_rdata      = '0;
    phy_rvalid     = 1'b0;
    for (int b = 0; b < NUM_BANK; b++) begin
      bank_free[b]   = 0;
      load_valid[b]  = 1'b0;
      load_done[b]   = 1'b0;
      load_row[b]    = '0;
      pulse_edge[b]  = 0;
      verify_edge[b] = 0;
      verify_owed[b] = 1'b0;
      verify_due[b]  = 0;
    end
    for (int i = 0; i < 64; i++) begin
      ret_beat[i]  = '0;
      ret_cycle[i] = 0;
      ret_has[i]   = 1'b0;
    end
  end

  // ==========================================================================
  // Media
  // ==========================================================================

  function automatic logic [511:0] media_line(logic [2:0] bank, logic [17:0] row);
    if (media.exists({bank, row})) begin
      return media[{bank, row}];
    end
    return initial_line(channel, bank, row);
  endfunction

  function automatic void new_write(logic [20:0] key, logic [511:0] data);
    logic [1:0] write_need;
    target[key]  = data;
    applied[key] = '0;
    passed[key]  = '0;
    write_need   = 2'(1 + rand_below(die_need_max));
    for (int i = 0; i < 512; i++) begin
      case (die_need_mode)
        NEED_PER_BIT:   need[key][2*i +: 2] = 2'(1 + rand_below(die_need_max));
        NEED_PER_WRITE: need[key][2*i +: 2] = write_need;
        default:        need[key][2*i +: 2] = 2'(die_need_fixed);
      endcase
    end
  endfunction

  function automatic void program_cells(logic [2:0] bank, logic [17:0] row, logic [511:0] program_bits);
    logic [20:0]  key;
    logic [511:0] value;
    key   = {bank, row};
    value = media_line(bank, row);
    for (int i = 0; i < 512; i++) begin
      if (program_bits[i]) begin
        if (applied[key][2*i +: 2] != 2'd3) begin
          applied[key][2*i +: 2] = applied[key][2*i +: 2] + 2'd1;
        end
        if (applied[key][2*i +: 2] >= need[key][2*i +: 2]) begin
          value[i] = target[key][i];
        end
      end
    end
    media[key] = value;
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  // The clk_ca edge E falls on a clk_media falling edge, so the die launches
  // beat i on the clk_media rising edge that follows E + (RL + i) media cycles.
  function automatic void schedule_return(int unsigned edge_cycle, logic [511:0] data);
    for (int i = 0; i < 8; i++) begin
      int unsigned launch;
      launch                = edge_cycle + 2 * (PHY_RL + i) + 1;
      ret_beat[launch % 64]  = data[64*i +: 64];
      ret_cycle[launch % 64] = launch;
      ret_has[launch % 64]   = 1'b1;
    end
  endfunction

  function automatic void check_bank(string name, logic [2:0] bank);
    if (ca_count < bank_free[bank]) begin
      tb_error($sformatf("channel %0d: %s to bank %0d while the bank is busy for %0d more clk_ca cycles",
                         channel, name, bank, bank_free[bank] - ca_count));
    end
  endfunction

  function automatic void check_rbus(string name);
    if (ca_count < rbus_free) begin
      tb_error($sformatf("channel %0d: %s less than 4 clk_ca cycles after the last READ or VERIFY", channel, name));
    end
  endfunction

  function automatic void check_wbus(string name);
    if (ca_count < wbus_free) begin
      tb_error($sformatf("channel %0d: %s less than 4 clk_ca cycles after the last LOAD or PULSE", channel, name));
    end
  endfunction

  function automatic void do_abort();
    for (int i = 0; i < 64; i++) begin
      ret_has[i] = 1'b0;
    end
    ret_hold        = 0;
    burst_active[0] = 1'b0;
    burst_active[1] = 1'b0;
    for (int b = 0; b < NUM_BANK; b++) begin
      load_valid[b]  = 1'b0;
      load_done[b]   = 1'b0;
      verify_owed[b] = 1'b0;
      bank_free[b]   = ca_count + ABORT_WAIT;
    end
    rbus_free      = ca_count + ABORT_WAIT;
    wbus_free      = ca_count + ABORT_WAIT;
    abort_free     = ca_count + ABORT_WAIT;
    wvalid_excused = 1'b1;
    die_aborts[channel]++;
  endfunction

  function automatic void start_burst(int unsigned edge_cycle, bit pulse, logic [2:0] bank, logic [17:0] row);
    int k;
    k = burst_active[0] ? 1 : 0;
    if (burst_active[k]) begin
      tb_error($sformatf("channel %0d: LOAD or PULSE while two bursts are in progress", channel));
    end
    burst_active[k] = 1'b1;
    burst_pulse[k]  = pulse;
    burst_start[k]  = edge_cycle;
    burst_beat[k]   = 0;
    burst_bank[k]   = bank;
    burst_row[k]    = row;
    burst_data[k]   = '0;
    wvalid_excused  = 1'b0;
  endfunction

  // a LOAD of the row is held, or still arriving
  function automatic bit row_loaded(logic [2:0] bank, logic [17:0] row);
    if (load_valid[bank] && load_row[bank] == row) begin
      return 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (burst_active[k] && !burst_pulse[k] && burst_bank[k] == bank && burst_row[k] == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void do_command(int unsigned edge_cycle, logic [23:0] command, int unsigned appear);
    logic [2:0]   opcode;
    logic [2:0]   bank;
    logic [17:0]  row;
    logic [511:0] flags;
    opcode = command[23:21];
    bank   = command[20:18];
    row    = command[17:0];

    if (opcode == CMD_NOP) begin
      return;
    end

    // reset window: only the ABORT after the release is expected. After a
    // power-on the command register is reset by the first clk_ca edges once
    // the dividers run again, so the first two show the state before reset.
    if (reset_window) begin
      if (window_power_on && (!released || release_edges <= 2)) begin
        return;
      end
      if (!released && !window_power_on && cycle - window_start <= RESET_GRACE) begin
        return;
      end
      if (opcode == CMD_ABORT && released) begin
        reset_window = 1'b0;
        do_abort();
        return;
      end
      tb_error($sformatf("channel %0d: command %0d on phy_cmd during a core reset or before its ABORT", channel, opcode));
      return;
    end

    if (ca_count < abort_free) begin
      tb_error($sformatf("channel %0d: command %0d within %0d clk_ca cycles of ABORT", channel, opcode, ABORT_WAIT));
    end

    case (opcode)
      CMD_READ: begin
        check_rbus("READ");
        check_bank("READ", bank);
        if (load_valid[bank]) begin
          if (!load_done[bank]) begin
            die_suspends[channel][bank]++;
            die_last_suspend_row[channel][bank] = load_row[bank];
            die_boundary_edge[channel][bank]    = verify_edge[bank];
          end
          load_valid[bank] = 1'b0;
        end
        schedule_return(edge_cycle, media_line(bank, row));
        rbus_free       = ca_count + 4;
        bank_free[bank] = ca_count + 4;
        die_reads[channel][bank]++;
        die_last_read_cycle[channel] = appear;
        if (die_log_reads) begin
          die_read_log.push_back({channel, bank, row, 8'd0, appear});
        end
      end

      CMD_VERIFY: begin
        check_rbus("VERIFY");
        check_bank("VERIFY", bank);
        if (!load_valid[bank] || load_row[bank] != row) begin
          tb_error($sformatf("channel %0d: VERIFY bank %0d row %05h without a LOAD of that row", channel, bank, row));
          flags = '0;
        end else begin
          flags = ~(media_line(bank, row) ^ target[{bank, row}]);
          passed[{bank, row}] = flags;
          if (&flags) begin
            load_done[bank] = 1'b1;
          end
        end
        if (die_log_gaps) begin
          die_gap_log.push_back({5'd0, channel, bank, 5'd0, 16'(ca_count - pulse_edge[bank])});
        end
        if (verify_owed[bank] && ca_count > verify_due[bank]) begin
          tb_error($sformatf("channel %0d: VERIFY bank %0d sampled %0d clk_ca cycles after its PULSE, bound %0d",
                             channel, bank, ca_count - pulse_edge[bank], verify_due[bank] - pulse_edge[bank]));
        end
        verify_owed[bank] = 1'b0;
        schedule_return(edge_cycle, flags);
        rbus_free       = ca_count + 4;
        bank_free[bank] = ca_count + 4;
        die_verifies[channel][bank]++;
        verify_edge[bank] = edge_cycle;
      end

      CMD_LOAD: begin
        check_wbus("LOAD");
        check_bank("LOAD", bank);
        load_valid[bank] = 1'b0;
        load_done[bank]  = 1'b0;
        start_burst(edge_cycle, 1'b0, bank, row);
        wbus_free       = ca_count + 4;
        bank_free[bank] = ca_count + 4;
        die_loads[channel][bank]++;
        die_load_edge[channel][bank] = edge_cycle;
      end

      CMD_PULSE: begin
        check_wbus("PULSE");
        check_bank("PULSE", bank);
        if (!row_loaded(bank, row)) begin
          tb_error($sformatf("channel %0d: PULSE bank %0d row %05h without a LOAD of that row", channel, bank, row));
        end else if (load_done[bank]) begin
          tb_error($sformatf("channel %0d: PULSE bank %0d row %05h after the write verified complete", channel, bank, row));
        end
        start_burst(edge_cycle, 1'b1, bank, row);
        pulse_edge[bank]  = ca_count;
        verify_owed[bank] = 1'b1;
        verify_due[bank]  = ca_count + die_t_pulse + VERIFY_SLACK;
        wbus_free         = ca_count + 4;
        bank_free[bank]   = ca_count + 4 + die_t_pulse;
        die_pulses[channel][bank]++;
      end

      CMD_ABORT: begin
        tb_error($sformatf("channel %0d: ABORT outside a core reset", channel));
        do_abort();
      end

      default: begin
        tb_error($sformatf("channel %0d: undefined command opcode %0d", channel, opcode));
      end
    endcase
  endfunction

  // ==========================================================================
  // LOAD and PULSE beats, sampled at clk_media rising edges
  // ==========================================================================

  function automatic void finish_burst(int k);
    logic [20:0] key;
    key             = {burst_bank[k], burst_row[k]};
    burst_active[k] = 1'b0;
    if (!burst_pulse[k]) begin
      if (!target.exists(key) || target[key] != burst_data[k] || load_done[burst_bank[k]]) begin
        new_write(key, burst_data[k]);
      end
      load_valid[burst_bank[k]] = 1'b1;
      load_done[burst_bank[k]]  = 1'b0;
      load_row[burst_bank[k]]   = burst_row[k];
    end else if (load_valid[burst_bank[k]] && load_row[burst_bank[k]] == burst_row[k]) begin
      if ((burst_data[k] & passed[key]) != '0) begin
        tb_error($sformatf("channel %0d: PULSE bank %0d row %05h programs %0d cells that the last VERIFY of this write passed (first bit %0d)",
                           channel, burst_bank[k], burst_row[k], $countones(burst_data[k] & passed[key]),
                           first_one(burst_data[k] & passed[key])));
      end
      program_cells(burst_bank[k], burst_row[k], burst_data[k]);
    end
  endfunction

  function automatic int first_one(logic [511:0] bits);
    for (int i = 0; i < 512; i++) begin
      if (bits[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Beat i is launched by the first clk_media rising edge after E plus i media
  // cycles and taken by the die one clk_media cycle later.
  function automatic void media_edge(int unsigned edge_cycle, logic [63:0] wdata, logic wvalid);
    int k;
    k = -1;

    // phy_wdata keeps its last beat while phy_wvalid is low, a core reset aside
    if (!wvalid && wdata !== held_wdata && !reset_window) begin
      tb_error($sformatf("channel %0d: phy_wdata changed from %016h to %016h with phy_wvalid low",
                         channel, held_wdata, wdata));
    end
    held_wdata = wdata;

    for (int j = 0; j < 2; j++) begin
      if (burst_active[j] && edge_cycle == burst_start[j] + 3 + 2 * burst_beat[j]) begin
        k = j;
      end
    end
    if (k >= 0) begin
      if (!wvalid) begin
        if (!reset_window) begin
          tb_error($sformatf("channel %0d: beat %0d of %s bank %0d missing on phy_wdata",
                             channel, burst_beat[k], burst_pulse[k] ? "PULSE" : "LOAD", burst_bank[k]));
        end
        burst_active[k] = 1'b0;
      end else begin
        burst_data[k][64*burst_beat[k] +: 64] = wdata;
        burst_beat[k]++;
        if (burst_beat[k] == 8) begin
          finish_burst(k);
        end
      end
    end else if (wvalid && !(wvalid_excused && ca_count < abort_free) && !reset_window) begin
      tb_error($sformatf("channel %0d: phy_wvalid high outside a LOAD or PULSE burst", channel));
      wvalid_excused = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  always @(posedge clk_core) begin
    logic ca_rise;
    logic media_rise;
    int   slot;

    // samples of the cycle that just ended
    p_media  = s_media;
    p_ca     = s_ca;
    p_cmd    = s_cmd;
    p_since  = s_since;
    p_wdata  = s_wdata;
    p_wvalid = s_wvalid;
    s_media  = phy_clk_media;
    s_ca     = phy_clk_ca;
    s_cmd    = phy_cmd;
    s_wdata  = phy_wdata;
    s_wvalid = phy_wvalid;
    if (s_cmd != p_cmd) begin
      s_since = cycle;
    end

    // nothing is judged before the first core reset
    if (!rst_core_n) begin
      armed = 1'b1;
    end

    if (armed) begin

      // reset window
      if (!rst_core_n) begin
        if (!reset_window || released) begin
          window_start    = cycle;
          window_power_on = 1'b0;
          abort_missing_reported = 1'b0;
        end
        reset_window  = 1'b1;
        released      = 1'b0;
        release_edges = 0;
        if (!rst_reg_n) begin
          window_power_on = 1'b1;
        end
      end else if (reset_window && !released) begin
        released      = 1'b1;
        release_cycle = cycle;
      end
      if (reset_window && released && cycle - release_cycle > ABORT_BOUND && !abort_missing_reported) begin
        tb_error($sformatf("channel %0d: no ABORT within %0d cycles after the core reset", channel, ABORT_BOUND));
        abort_missing_reported = 1'b1;
      end

      ca_rise    = !p_ca && s_ca;
      media_rise = !p_media && s_media;

      // phy_cmd is launched by clk_ca, also through a core reset alone,
      // in which the forwarded clocks run on
      if (s_cmd != p_cmd && !ca_rise && !(reset_window && window_power_on)) begin
        tb_error($sformatf("channel %0d: phy_cmd changed away from a clk_ca rising edge", channel));
      end

      if (media_rise) begin
        media_edge(cycle - 1, p_wdata, p_wvalid);
      end

      if (debug_on && (s_wvalid || phy_rvalid)) begin
        $display("DIE%0d %0d media=%0d wv=%0d wd=%h rv=%0d", channel, cycle, s_media, s_wvalid, s_wdata, phy_rvalid);
      end
      if (debug_on && ca_rise && p_cmd[23:21] != CMD_NOP) begin
        $display("DIE%0d %0d cmd edge=%0d op=%0d bank=%0d row=%05h", channel, cycle, cycle - 1,
                 p_cmd[23:21], p_cmd[20:18], p_cmd[17:0]);
      end

      if (ca_rise) begin
        ca_count++;
        if (reset_window && released) begin
          release_edges++;
        end
        do_command(cycle - 1, p_cmd, p_since);

        // VERIFY overdue, reported once
        for (int b = 0; b < NUM_BANK; b++) begin
          if (reset_window) begin
            verify_owed[b] = 1'b0;
          end else if (verify_owed[b] && ca_count > verify_due[b]) begin
            tb_error($sformatf("channel %0d: no VERIFY of bank %0d within %0d clk_ca cycles of its PULSE",
                               channel, b, verify_due[b] - pulse_edge[b]));
            verify_owed[b] = 1'b0;
          end
        end
      end
    end

    // read return beats
    slot = int'(cycle % 64);
    if (ret_has[slot] && ret_cycle[slot] == cycle) begin
      ret_has[slot] = 1'b0;
      phy_rdata  <= ret_beat[slot];
      phy_rvalid <= 1'b1;
      ret_hold   = cycle + 2;
    end else if (cycle >= ret_hold) begin
      phy_rdata  <= {rand32(), rand32()};
      phy_rvalid <= 1'b0;
    end
  end

endmodule
