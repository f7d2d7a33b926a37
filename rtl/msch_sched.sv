// ============================================================================
// msch_sched.sv : command issue, write start, suspend and resume
// ============================================================================

module msch_sched
  import msch_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [1:0]            ca_phase,
  input  logic [2:0]            cfg_wq_hwm,
  input  logic [5:0]            cfg_t_pulse,
  input  logic [11:0]           cfg_resume_wait,

  // status
  output logic                  ready,
  output logic                  sts_suspend,
  output logic                  sts_resume,
  output logic                  sts_fail,

  // PHY command, loaded in the cycle before each clk_ca edge
  output logic [CMD_W-1:0]      cmd_next,

  // read offer from the intake
  input  logic                  rd_offer_valid,
  input  logic                  rd_offer_direct,
  input  logic [BANK_W-1:0]     rd_offer_bank,
  input  logic [ROW_W-1:0]      rd_offer_row,
  input  logic [TAG_W-1:0]      rd_offer_tag,
  input  logic                  rd_offer_blocked,
  output logic                  rd_offer_take,

  // write offer from the intake
  input  logic                  wr_offer_valid,
  input  logic [BANK_W-1:0]     wr_offer_bank,
  output logic                  wr_offer_take,

  // held-write table
  output logic [WR_CREDITS-1:0] done_vec,
  output logic                  done_any,
  output logic [SLOT_W-1:0]     done_slot,
  input  logic [WR_CREDITS-1:0] has_reader,
  input  logic [ROW_W-1:0]      write_row [WR_CREDITS],
  input  logic [TAG_W-1:0]      write_tag [WR_CREDITS],
  output logic [BANK_W-1:0]     check_bank,
  output logic [ROW_W-1:0]      check_row,
  input  logic                  check_hit_intake,

  // bank queues
  output logic [NUM_BANK-1:0]   bq_rd_push,
  input  logic [NUM_BANK-1:0]   bq_rd_full,
  input  logic [NUM_BANK-1:0]   bq_rd_empty,
  output logic [NUM_BANK-1:0]   bq_rd_remove,
  input  logic [NUM_BANK-1:0]   bq_cand_valid,
  input  logic [ROW_W-1:0]      bq_cand_row [NUM_BANK],
  input  logic [TAG_W-1:0]      bq_cand_tag [NUM_BANK],
  input  logic [NUM_BANK-1:0]   bq_rd_waiting,
  output logic [NUM_BANK-1:0]   bq_wr_push,
  output logic [NUM_BANK-1:0]   bq_wr_pop,
  input  logic [2:0]            bq_wr_count [NUM_BANK],
  input  logic [SLOT_W-1:0]     bq_wr_head [NUM_BANK],
  input  logic [NUM_BANK-1:0]   bq_check_hit,

  // program engine
  output logic                  alloc_valid,
  output logic                  alloc_slot,
  output logic                  alloc_resume,
  output logic [BANK_W-1:0]     alloc_bank,
  output logic [SLOT_W-1:0]     alloc_wslot,
  output logic [ROW_W-1:0]      alloc_row,
  output logic [TAG_W-1:0]      alloc_tag,
  output logic                  alloc_no_suspend,
  input  logic [PROG_SLOTS-1:0] slot_free,
  input  logic                  restore_busy,
  input  logic [BANK_W-1:0]     slot_bank [PROG_SLOTS],
  input  logic [ROW_W-1:0]      slot_row [PROG_SLOTS],
  input  logic [PROG_SLOTS-1:0] load_ready,
  input  logic [PROG_SLOTS-1:0] pulse_ready,
  input  logic [PROG_SLOTS-1:0] verify_ready,
  output logic                  issue_load,
  output logic                  issue_pulse,
  output logic                  issue_verify,
  output logic                  issue_slot,
  output logic [PROG_SLOTS-1:0] bank_read_waiting,
  output logic [PROG_SLOTS-1:0] bank_queue_low,
  output logic                  verify_valid,
  output logic                  verify_slot,
  output logic                  verify_half,
  output logic                  load_burst_end,
  input  logic                  done_valid,
  input  logic                  done_fail,
  input  logic [BANK_W-1:0]     done_bank,
  input  logic [SLOT_W-1:0]     done_wslot,
  input  logic                  suspend_valid,
  input  logic [BANK_W-1:0]     suspend_bank,
  input  logic [SLOT_W-1:0]     suspend_wslot,

  // read return, sampled from clk_media registers
  input  logic                  half_valid,
  input  logic                  half_index,
  output logic                  read_push,
  output logic [TAG_W-1:0]      read_tag,
  output logic                  read_half,
  output logic                  read_reserve,
  input  logic                  line_space,
  output logic                  other_allowed,

  // write beat control for clk_media
  output logic                  beat_valid,
  output logic [2:0]            beat_index,
  output logic                  beat_load,
  output logic                  beat_slot
);

  localparam int WAIT_W  = 7;
  localparam int ABORT_W = $clog2(ABORT_WAIT);
  localparam int TRACK   = 4;
  localparam int TRK_W   = $clog2(TRACK);
  localparam int AGE_MAX = 8;
  localparam int AGE_W   = $clog2(AGE_MAX + 1);

  // ==========================================================================
  // Cycle phases of clk_ca and clk_media
  // ==========================================================================

  // Commands are picked when ca_phase is 0, so cmd_next is stable through
  // the cycle that ends on the clk_ca edge. Read beats are sampled in the
  // cycles that end on a clk_media edge, and write beat control changes in
  // the other cycles, so that no crossing register changes on the edge of
  // the register that captures it.
  logic pick_cycle;
  logic return_cycle;
  logic step_cycle;

  assign pick_cycle    = (ca_phase == 2'd0);
  assign return_cycle  = ~ca_phase[0];
  assign step_cycle    = ca_phase[0];
  assign other_allowed = ~pick_cycle;

  // ==========================================================================
  // Reset abort and PHY wait
  // ==========================================================================

  typedef enum logic [1:0] {
    INIT_ABORT,
    INIT_WAIT,
    INIT_DONE
  } init_state_t;

  init_state_t        init_state;
  logic [ABORT_W-1:0] abort_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_state  <= INIT_ABORT;
      abort_count <= '0;
      ready       <= 1'b0;
    end else if (pick_cycle) begin
      case (init_state)
        INIT_ABORT: begin
          init_state  <= INIT_WAIT;
          abort_count <= ABORT_W'(ABORT_WAIT - 1);
        end
        INIT_WAIT: begin
          abort_count <= abort_count - ABORT_W'(1);
          if (abort_count == ABORT_W'(1)) begin
            init_state <= INIT_DONE;
            ready      <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Bank and bus state
  // ==========================================================================

  typedef enum logic [1:0] {
    W_IDLE,
    W_ACTIVE,
    W_SUSPENDED
  } write_state_t;

  write_state_t        write_state  [NUM_BANK];
  logic [NUM_BANK-1:0] loaded;
  logic [WAIT_W-1:0]   bank_wait    [NUM_BANK];
  logic [NUM_BANK-1:0] bank_free;
  logic [NUM_BANK-1:0] read_free;
  logic [1:0]          read_bus_wait;
  logic [1:0]          write_bus_wait;
  logic [SLOT_W-1:0]   suspend_slot [NUM_BANK];
  logic [11:0]         resume_timer [NUM_BANK];

  logic read_bus_free;
  logic write_bus_free;
  logic read_ok;

  assign read_bus_free  = (read_bus_wait == 2'd0);
  assign write_bus_free = (write_bus_wait == 2'd0);
  assign read_ok        = read_bus_free & line_space;

  // bank_wait changes only in pick cycles, so one register stage is free
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      bank_free[b] <= (bank_wait[b] == '0);
    end
  end

  // Reads are held off a bank whose write is loaded or waits to LOAD. The
  // LOAD of a resumed write would otherwise starve under a steady stream
  // of reads to its bank.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      logic load_due;
      load_due = 1'b0;
      for (int e = 0; e < PROG_SLOTS; e++) begin
        if (load_ready[e] && slot_bank[e] == BANK_W'(b)) begin
          load_due = 1'b1;
        end
      end
      read_free[b] <= (bank_wait[b] == '0) & ~loaded[b] & ~load_due;
    end
  end

  // ==========================================================================
  // Issue pick
  // ==========================================================================

  typedef enum logic [2:0] {
    P_NONE,
    P_ABORT,
    P_READ,
    P_DIRECT,
    P_VERIFY,
    P_PULSE,
    P_LOAD
  } pick_t;

  logic [NUM_BANK-1:0]   read_eligible;
  logic [PROG_SLOTS-1:0] slot_bank_free;
  logic [PROG_SLOTS-1:0] verify_aged;
  logic [PROG_SLOTS-1:0] verify_first;
  logic [PROG_SLOTS-1:0] verify_go;
  logic [PROG_SLOTS-1:0] pulse_go;
  logic [PROG_SLOTS-1:0] load_go;
  logic                  direct_ok;
  logic                  direct_take;
  logic [NUM_BANK-1:0]   rr_above;
  logic [NUM_BANK-1:0]   rr_grant;
  logic                  rr_found;
  logic [BANK_W-1:0]     rr_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      read_eligible[b] = bq_cand_valid[b] & read_free[b];
    end
    for (int e = 0; e < PROG_SLOTS; e++) begin
      slot_bank_free[e] = bank_free[slot_bank[e]];
      verify_first[e]   = verify_ready[e] & slot_bank_free[e] & read_bus_free
                        & (bq_cand_valid[slot_bank[e]] | verify_aged[e]);
      verify_go[e]      = verify_ready[e] & slot_bank_free[e] & read_bus_free;
      pulse_go[e]       = pulse_ready[e] & slot_bank_free[e] & write_bus_free;
      load_go[e]        = load_ready[e] & slot_bank_free[e] & write_bus_free;
    end
  end

  // Reads to a bank whose write is suspended go first, so that the write
  // resumes soon. The pointer is moved to that bank instead of adding a
  // priority level to the pick.
  logic              suspended_found;
  logic [BANK_W-1:0] suspended_bank;

  always_comb begin
    suspended_found = 1'b0;
    suspended_bank  = '0;
    for (int b = NUM_BANK - 1; b >= 0; b--) begin
      if (write_state[b] == W_SUSPENDED && bq_rd_waiting[b]) begin
        suspended_found = 1'b1;
        suspended_bank  = BANK_W'(b);
      end
    end
  end

  // Round robin over banks with a ready read. The pointer is kept as a
  // mask of the banks at or after it, so that the grant is one-hot without
  // an adder in the pick path.
  logic [NUM_BANK-1:0] rr_upper;
  logic [NUM_BANK-1:0] rr_upper_first;
  logic [NUM_BANK-1:0] rr_any_first;
  logic [NUM_BANK-1:0] rr_upper_seen;
  logic [NUM_BANK-1:0] rr_any_seen;

  always_comb begin
    rr_upper = read_eligible & rr_above;
    for (int b = 0; b < NUM_BANK; b++) begin
      if (b == 0) begin
        rr_upper_seen[b] = 1'b0;
        rr_any_seen[b]   = 1'b0;
      end else begin
        rr_upper_seen[b] = rr_upper_seen[b - 1] | rr_upper[b - 1];
        rr_any_seen[b]   = rr_any_seen[b - 1] | read_eligible[b - 1];
      end
      rr_upper_first[b] = rr_upper[b] & ~rr_upper_seen[b];
      rr_any_first[b]   = read_eligible[b] & ~rr_any_seen[b];
    end
    rr_grant = (|rr_upper) ? rr_upper_first : rr_any_first;
    rr_found = |read_eligible;
    rr_bank  = '0;
    for (int b = 0; b < NUM_BANK; b++) begin
      if (rr_grant[b]) begin
        rr_bank = rr_bank | BANK_W'(b);
      end
    end
  end

  // A read at the intake head issues directly when its bank holds no write
  // and nothing else reads, which keeps the idle-bank latency.
  assign direct_ok = rd_offer_valid & rd_offer_direct & ~rd_offer_blocked
                   & bq_rd_empty[rd_offer_bank] & bank_free[rd_offer_bank];

  assign direct_take = pick_cycle & (init_state == INIT_DONE) & direct_ok & read_ok
                     & ~(|verify_first) & ~(|read_eligible);

  // candidate of the granted bank, selected by the one-hot grant
  logic [ROW_W-1:0] grant_row;
  logic [TAG_W-1:0] grant_tag;

  always_comb begin
    grant_row = '0;
    grant_tag = '0;
    for (int b = 0; b < NUM_BANK; b++) begin
      grant_row = grant_row | (bq_cand_row[b] & {ROW_W{rr_grant[b]}});
      grant_tag = grant_tag | (bq_cand_tag[b] & {TAG_W{rr_grant[b]}});
    end
  end

  pick_t             pick;
  logic              pick_slot;
  logic [BANK_W-1:0] pick_bank;
  logic [ROW_W-1:0]  pick_row;
  logic [TAG_W-1:0]  pick_tag;
  logic [2:0]        pick_op;

  always_comb begin
    pick      = P_NONE;
    pick_slot = 1'b0;
    if (pick_cycle) begin
      if (init_state == INIT_ABORT) begin
        pick = P_ABORT;
      end else if (init_state == INIT_DONE) begin
        if (|verify_first) begin
          pick      = P_VERIFY;
          pick_slot = ~verify_first[0];
        end else if (read_ok && rr_found) begin
          pick = P_READ;
        end else if (direct_take) begin
          pick = P_DIRECT;
        end else if (|verify_go) begin
          pick      = P_VERIFY;
          pick_slot = ~verify_go[0];
        end else if (|pulse_go) begin
          pick      = P_PULSE;
          pick_slot = ~pulse_go[0];
        end else if (|load_go) begin
          pick      = P_LOAD;
          pick_slot = ~load_go[0];
        end
      end
    end
  end

  always_comb begin
    case (pick)
      P_ABORT:  pick_op = PHY_ABORT;
      P_READ:   pick_op = PHY_READ;
      P_DIRECT: pick_op = PHY_READ;
      P_VERIFY: pick_op = PHY_VERIFY;
      P_PULSE:  pick_op = PHY_PULSE;
      P_LOAD:   pick_op = PHY_LOAD;
      default:  pick_op = PHY_NOP;
    endcase
    case (pick)
      P_READ: begin
        pick_bank = rr_bank;
        pick_row  = grant_row;
        pick_tag  = grant_tag;
      end
      P_DIRECT: begin
        pick_bank = rd_offer_bank;
        pick_row  = rd_offer_row;
        pick_tag  = rd_offer_tag;
      end
      P_VERIFY, P_PULSE, P_LOAD: begin
        pick_bank = slot_bank[pick_slot];
        pick_row  = slot_row[pick_slot];
        pick_tag  = '0;
      end
      default: begin
        pick_bank = '0;
        pick_row  = '0;
        pick_tag  = '0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_next <= '0;
    end else if (pick_cycle) begin
      cmd_next <= {pick_op, pick_bank, pick_row};
    end
  end

  // pick side effects
  logic pick_reads_bus;
  logic pick_writes_bus;

  assign pick_reads_bus  = (pick == P_READ) | (pick == P_DIRECT) | (pick == P_VERIFY);
  assign pick_writes_bus = (pick == P_PULSE) | (pick == P_LOAD);
  assign issue_load      = (pick == P_LOAD);
  assign issue_pulse     = (pick == P_PULSE);
  assign issue_verify    = (pick == P_VERIFY);
  assign issue_slot      = pick_slot;
  assign read_reserve    = (pick == P_READ) | (pick == P_DIRECT);

  // VERIFY age, in picks with the bank free. An aged VERIFY takes rank 1,
  // because reads of other banks can otherwise take the return bus in every
  // cycle in which it comes free. The pick of the VERIFY itself may count,
  // since the slot leaves VERIFY_READY in the next cycle and the age clears.
  logic [AGE_W-1:0] verify_age [PROG_SLOTS];

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < PROG_SLOTS; e++) begin
      if (!verify_ready[e]) begin
        verify_age[e] <= '0;
      end else if (pick_cycle && slot_bank_free[e] && !verify_aged[e]) begin
        verify_age[e] <= verify_age[e] + AGE_W'(1);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < PROG_SLOTS; e++) begin
      verify_aged[e] = (verify_age[e] == AGE_W'(AGE_MAX));
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      bq_rd_remove[b] = (pick == P_READ) & rr_grant[b];
      bq_rd_push[b]   = rd_offer_valid & (rd_offer_bank == BANK_W'(b)) & ~bq_rd_full[b] & ~direct_take;
    end
  end

  assign rd_offer_take = (|bq_rd_push) | direct_take;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANK; b++) begin
        bank_wait[b] <= '0;
      end
      read_bus_wait  <= '0;
      write_bus_wait <= '0;
      rr_above       <= '1;
    end else if (pick_cycle) begin
      for (int b = 0; b < NUM_BANK; b++) begin
        if (pick != P_NONE && pick != P_ABORT && pick_bank == BANK_W'(b)) begin
          bank_wait[b] <= (pick == P_PULSE) ? WAIT_W'(3) + WAIT_W'(cfg_t_pulse) : WAIT_W'(3);
        end else if (bank_wait[b] != '0) begin
          bank_wait[b] <= bank_wait[b] - WAIT_W'(1);
        end
      end
      if (pick_reads_bus) begin
        read_bus_wait <= 2'd3;
      end else if (read_bus_wait != 2'd0) begin
        read_bus_wait <= read_bus_wait - 2'd1;
      end
      if (pick_writes_bus) begin
        write_bus_wait <= 2'd3;
      end else if (write_bus_wait != 2'd0) begin
        write_bus_wait <= write_bus_wait - 2'd1;
      end
      for (int b = 0; b < NUM_BANK; b++) begin
        if (suspended_found) begin
          rr_above[b] <= (BANK_W'(b) >= suspended_bank);
        end else if (pick == P_READ) begin
          rr_above[b] <= (|rr_upper) ? rr_upper_seen[b] : rr_any_seen[b];
        end
      end
    end
  end

  // ==========================================================================
  // Read return tracking, in issue order
  // ==========================================================================

  logic [TRACK-1:0] track_valid;
  logic [TRACK-1:0] track_verify;
  logic [TRACK-1:0] track_slot;
  logic [TAG_W-1:0] track_tag [TRACK];
  logic [TRK_W-1:0] track_head;
  logic [TRK_W-1:0] track_tail;
  logic             half_take;

  assign half_take = return_cycle & half_valid & track_valid[track_head];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_head  <= '0;
      track_tail  <= '0;
    end else begin
      if (half_take && half_index) begin
        track_valid[track_head] <= 1'b0;
        track_head              <= track_head + TRK_W'(1);
      end
      if (pick_reads_bus) begin
        track_valid[track_tail] <= 1'b1;
        track_tail              <= track_tail + TRK_W'(1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pick_reads_bus) begin
      track_verify[track_tail] <= (pick == P_VERIFY);
      track_slot[track_tail]   <= pick_slot;
      track_tag[track_tail]    <= pick_tag;
    end
  end

  assign read_push    = half_take & ~track_verify[track_head];
  assign read_tag     = track_tag[track_head];
  assign read_half    = half_index;
  assign verify_valid = half_take & track_verify[track_head];
  assign verify_slot  = track_slot[track_head];
  assign verify_half  = half_index;

  // ==========================================================================
  // Write beat sequencer
  // ==========================================================================

  // Beat 0 leaves on the first clk_media edge after the die samples the
  // command, five core cycles after cmd_next is loaded.
  logic       pend_valid;
  logic [1:0] pend_delay;
  logic       pend_load;
  logic       pend_slot;
  logic       burst_start;

  assign burst_start    = step_cycle & pend_valid & (pend_delay == 2'd0);
  assign load_burst_end = step_cycle & beat_valid & beat_load & (beat_index == 3'd7);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_delay <= '0;
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      if (pick_writes_bus) begin
        pend_valid <= 1'b1;
        pend_delay <= 2'd2;
      end else if (step_cycle && pend_valid) begin
        if (pend_delay == 2'd0) begin
          pend_valid <= 1'b0;
        end else begin
          pend_delay <= pend_delay - 2'd1;
        end
      end
      if (burst_start) begin
        beat_valid <= 1'b1;
        beat_index <= 3'd0;
      end else if (step_cycle && beat_valid) begin
        beat_index <= beat_index + 3'd1;
        if (beat_index == 3'd7) begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pick_writes_bus) begin
      pend_load <= (pick == P_LOAD);
      pend_slot <= pick_slot;
    end
    if (burst_start) begin
      beat_load <= pend_load;
      beat_slot <= pend_slot;
    end
  end

  // ==========================================================================
  // Write intake to bank queues, completion
  // ==========================================================================

  assign wr_offer_take = wr_offer_valid & (bq_wr_count[wr_offer_bank] < 3'(WR_QUEUE_DEPTH));

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      bq_wr_push[b] = wr_offer_take & (wr_offer_bank == BANK_W'(b));
      bq_wr_pop[b]  = done_valid & (done_bank == BANK_W'(b));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_vec <= '0;
      done_any <= 1'b0;
    end else begin
      for (int s = 0; s < WR_CREDITS; s++) begin
        done_vec[s] <= done_valid & (done_wslot == SLOT_W'(s));
      end
      done_any <= done_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    done_slot <= done_wslot;
  end

  // ==========================================================================
  // Resume and start decisions
  // ==========================================================================

  logic [NUM_BANK-1:0] resume_due;
  logic [NUM_BANK-1:0] resume_mark;
  logic [NUM_BANK-1:0] due_now;
  logic [NUM_BANK-1:0] start_ok;

  // A forced resume comes from a read that waits on the suspended write.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      logic over;
      logic expired;
      logic forced;
      over           = (bq_wr_count[b] > cfg_wq_hwm);
      expired        = (resume_timer[b] == '0);
      forced         = has_reader[suspend_slot[b]];
      resume_due[b]  <= (write_state[b] == W_SUSPENDED) & (~bq_rd_waiting[b] | over | expired | forced);
      resume_mark[b] <= over | expired | forced;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      due_now[b]  = resume_due[b] & (write_state[b] == W_SUSPENDED);
      start_ok[b] = (bq_wr_count[b] != 3'd0) & (write_state[b] == W_IDLE);
    end
  end

  // suspend inputs of each engine slot
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < PROG_SLOTS; e++) begin
      bank_read_waiting[e] <= bq_rd_waiting[slot_bank[e]];
      bank_queue_low[e]    <= (bq_wr_count[slot_bank[e]] <= cfg_wq_hwm);
    end
  end

  // ==========================================================================
  // Engine slot allocation, four register stages
  // ==========================================================================

  typedef enum logic [1:0] {
    A_PICK,
    A_ROW,
    A_CHECK,
    A_GO
  } alloc_state_t;

  alloc_state_t      alloc_state;
  logic              a_resume;
  logic [BANK_W-1:0] a_bank;
  logic [SLOT_W-1:0] a_wslot;
  logic [ROW_W-1:0]  a_row;
  logic [TAG_W-1:0]  a_tag;
  logic              a_no_suspend;
  logic              a_hit;
  logic [BANK_W-1:0] start_pointer;
  logic              any_free;
  logic              resume_found;
  logic [BANK_W-1:0] resume_bank;
  logic              start_found;
  logic [BANK_W-1:0] start_bank;

  assign any_free = |slot_free;

  always_comb begin
    resume_found = 1'b0;
    resume_bank  = '0;
    for (int b = NUM_BANK - 1; b >= 0; b--) begin
      if (due_now[b]) begin
        resume_found = 1'b1;
        resume_bank  = BANK_W'(b);
      end
    end
    start_found = 1'b0;
    start_bank  = '0;
    for (int i = 0; i < NUM_BANK; i++) begin
      if (!start_found && start_ok[start_pointer + BANK_W'(i)]) begin
        start_found = 1'b1;
        start_bank  = start_pointer + BANK_W'(i);
      end
    end
  end

  assign check_bank = a_bank;
  assign check_row  = a_row;

  // table read as one AND-OR over the decoded slot
  logic [ROW_W-1:0] table_row;
  logic [TAG_W-1:0] table_tag;

  always_comb begin
    table_row = '0;
    table_tag = '0;
    for (int s = 0; s < WR_CREDITS; s++) begin
      table_row = table_row | (write_row[s] & {ROW_W{a_wslot == SLOT_W'(s)}});
      table_tag = table_tag | (write_tag[s] & {TAG_W{a_wslot == SLOT_W'(s)}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alloc_state   <= A_PICK;
      start_pointer <= '0;
    end else begin
      case (alloc_state)
        A_PICK: begin
          if (ready && any_free && ((resume_found && !restore_busy) || (!resume_found && start_found))) begin
            alloc_state <= A_ROW;
          end
        end
        A_ROW: begin
          alloc_state <= a_resume ? A_GO : A_CHECK;
        end
        A_CHECK: begin
          alloc_state <= A_GO;
        end
        default: begin
          alloc_state <= A_PICK;
          if (!a_resume) begin
            start_pointer <= a_bank + BANK_W'(1);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (alloc_state)
      A_PICK: begin
        if (resume_found) begin
          a_resume     <= 1'b1;
          a_bank       <= resume_bank;
          a_wslot      <= suspend_slot[resume_bank];
          a_no_suspend <= resume_mark[resume_bank];
        end else begin
          a_resume     <= 1'b0;
          a_bank       <= start_bank;
          a_wslot      <= bq_wr_head[start_bank];
          a_no_suspend <= 1'b0;
        end
      end
      A_ROW: begin
        a_row <= table_row;
        a_tag <= table_tag;
      end
      A_CHECK: begin
        a_hit <= check_hit_intake | bq_check_hit[a_bank];
      end
      default: begin
      end
    endcase
  end

  // the older-read check applies to new writes only
  assign alloc_valid      = (alloc_state == A_GO) & any_free & (a_resume | ~a_hit);
  assign alloc_slot       = ~slot_free[0];
  assign alloc_resume     = a_resume;
  assign alloc_bank       = a_bank;
  assign alloc_wslot      = a_wslot;
  assign alloc_row        = a_row;
  assign alloc_tag        = a_tag;
  assign alloc_no_suspend = a_no_suspend;

  // ==========================================================================
  // Per-bank write state
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANK; b++) begin
        write_state[b] <= W_IDLE;
      end
      loaded <= '0;
    end else begin
      for (int b = 0; b < NUM_BANK; b++) begin
        if (alloc_valid && a_bank == BANK_W'(b)) begin
          write_state[b] <= W_ACTIVE;
        end else if (done_valid && done_bank == BANK_W'(b)) begin
          write_state[b] <= W_IDLE;
        end else if (suspend_valid && suspend_bank == BANK_W'(b)) begin
          write_state[b] <= W_SUSPENDED;
        end
        if (issue_load && pick_bank == BANK_W'(b)) begin
          loaded[b] <= 1'b1;
        end else if ((done_valid && done_bank == BANK_W'(b)) || (suspend_valid && suspend_bank == BANK_W'(b))) begin
          loaded[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < NUM_BANK; b++) begin
      if (suspend_valid && suspend_bank == BANK_W'(b)) begin
        suspend_slot[b] <= suspend_wslot;
        resume_timer[b] <= cfg_resume_wait;
      end else if (resume_timer[b] != '0) begin
        resume_timer[b] <= resume_timer[b] - 12'd1;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sts_suspend <= 1'b0;
      sts_resume  <= 1'b0;
      sts_fail    <= 1'b0;
    end else begin
      sts_suspend <= suspend_valid;
      sts_resume  <= alloc_valid & a_resume;
      sts_fail    <= done_valid & done_fail;
    end
  end

  // ==========================================================================
  // Crossing checks
  // ==========================================================================
  // A gate-level run of the top starts this RTL from random register values,
  // so the checks begin once a reset has been seen. Only the checks read
  // this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && $past(rst_n) && reset_seen) begin

      // cmd_next is captured on clk_ca at the end of the cycle with ca_phase 1
      if ($past(ca_phase) != 2'd0) begin
        a_cmd_stable: assert (cmd_next == $past(cmd_next));
      end

      // write beat control is captured on clk_media at the end of even phases
      if ($past(ca_phase[0]) == 1'b0) begin
        a_beat_stable: assert ({beat_valid, beat_index, beat_load, beat_slot}
                               == $past({beat_valid, beat_index, beat_load, beat_slot}));
      end

      // clk_media read data is sampled only at the end of even phases
      if (read_push || verify_valid) begin
        a_return_phase: assert (ca_phase[0] == 1'b0);
      end

      // space is reserved at issue, so every gathered half has a tracked owner
      if (return_cycle && half_valid) begin
        a_return_owner: assert (track_valid[track_head]);
      end
    end
  end

endmodule
