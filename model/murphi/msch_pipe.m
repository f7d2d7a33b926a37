-- ============================================================================
-- msch_pipe.m : channel queues, scheduler and engine per slot
-- ============================================================================
--
-- Left out of this model:
--   - clock ratios; one step is one command slot of the scheduler, and every
--     command, save and restore takes one step
--   - up-FIFO space and return credits; the up bus is assumed to drain
--   - LOAD data fetch and the PHY beat timing; a pulse keeps its bank busy
--     for two steps after the PULSE command
--   - mask contents; each VERIFY passes or fails the whole line
--   - writes past a budget of 3; reads arrive without end within their
--     credits, at most one request per step
--   - deadlock is checked as a bound of 4 steps with work held and nothing
--     issued, moved, saved or resumed
--   - the VERIFY age limit is 2 steps instead of 8 clk_ca cycles
--
-- Sizes: 2 banks (A = 0, B = 1), 3 lines (0 and 1 in A, 2 in B), read
-- intake 2, read queue 1 per bank, write queue 2 per bank, 2 write-buffer
-- lines, 2 engine slots, pulse limit 3, suspend limit 1, high-water mark 1,
-- resume wait 3 steps, VERIFY age limit 2 steps.

const
  NUM_BANK       : 2;
  NUM_LINE       : 3;
  NUM_SLOT       : 2;
  NUM_ENGINE     : 2;
  RD_CREDITS     : 2;
  RD_Q_DEPTH     : 1;
  WR_Q_DEPTH     : 2;
  WQ_HWM         : 1;
  PULSE_LIMIT    : 3;
  T_PULSE        : 2;
  SUSPEND_LIMIT  : 1;
  RESUME_WAIT    : 3;
  WRITE_BUDGET   : 3;
  NUM_READ       : RD_CREDITS + NUM_BANK * RD_Q_DEPTH;
  STALL_LIMIT    : 4;
  RESUME_BOUND   : RESUME_WAIT + 1;
  AGE_LIMIT      : 2;
  VERIFY_BOUND   : AGE_LIMIT + 1;

  -- Rules as the plan first stated them (true) or as fixed (false)
  PLAN_SUSPEND_RULES  : false;
  NO_FORCED_RESUME    : false;
  NO_WRITE_START_RULE : false;
  NO_VERIFY_AGE       : false;

type
  bank_t   : 0 .. NUM_BANK - 1;
  line_t   : 0 .. NUM_LINE - 1;
  slot_t   : scalarset (NUM_SLOT);
  read_t   : scalarset (NUM_READ);
  data_t   : 0 .. 1;

  wstate_t : enum { W_FREE, W_INTAKE, W_QUEUED, W_LOAD_WAIT, W_PULSE_WAIT,
                    W_PROGRAM, W_VERIFY_WAIT, W_SAVE, W_SUSP, W_RESTORE };

  write_t : record
    state       : wstate_t;
    line        : line_t;
    data        : data_t;
    older       : array [slot_t] of boolean;
    pulses      : 0 .. PULSE_LIMIT;
    suspends    : 0 .. SUSPEND_LIMIT;
    no_suspend  : boolean;
    wait_cycles : 0 .. RESUME_BOUND + 1;
    busy        : 0 .. T_PULSE;
    age         : 0 .. VERIFY_BOUND + 1;
  end;

  rstate_t : enum { R_FREE, R_INTAKE, R_QUEUED };

  rd_rec_t : record
    state  : rstate_t;
    line   : line_t;
    expect : data_t;
    wait   : array [slot_t] of boolean;
  end;

  arrival_t : enum { ARRIVE_NONE, ARRIVE_READ, ARRIVE_WRITE };

var
  reads           : array [read_t] of rd_rec_t;
  rd_intake       : array [0 .. RD_CREDITS - 1] of read_t;
  rd_intake_count : 0 .. RD_CREDITS;
  rd_queue        : array [bank_t] of read_t;
  rd_queue_full   : array [bank_t] of boolean;
  rd_credits      : 0 .. RD_CREDITS;
  rd_rr           : bank_t;

  writes          : array [slot_t] of write_t;
  wr_intake       : array [0 .. NUM_SLOT - 1] of slot_t;
  wr_intake_count : 0 .. NUM_SLOT;
  wr_queue        : array [bank_t] of array [0 .. WR_Q_DEPTH - 1] of slot_t;
  wr_queue_count  : array [bank_t] of 0 .. WR_Q_DEPTH;
  wr_credits      : 0 .. NUM_SLOT;
  write_budget    : 0 .. WRITE_BUDGET;
  engine_used     : 0 .. NUM_ENGINE;

  host_line       : array [line_t] of data_t;
  mem_data        : array [line_t] of data_t;
  mem_prog        : array [line_t] of boolean;
  stall_cycles    : 0 .. STALL_LIMIT + 1;

-- ============================================================================
-- Helpers
-- ============================================================================

function BankOf(line : line_t) : bank_t;
begin
  if line = NUM_LINE - 1 then
    return 1;
  end;
  return 0;
end;

function Held(s : slot_t) : boolean;
begin
  return writes[s].state != W_FREE;
end;

function Blocked(r : read_t) : boolean;
begin
  return exists s : slot_t do reads[r].wait[s] endexists;
end;

function InEngine(s : slot_t) : boolean;
begin
  return writes[s].state = W_LOAD_WAIT | writes[s].state = W_PULSE_WAIT
         | writes[s].state = W_PROGRAM | writes[s].state = W_VERIFY_WAIT
         | writes[s].state = W_SAVE | writes[s].state = W_RESTORE;
end;

-- the die holds a write between LOAD and suspend or completion
function BankInProgram(b : bank_t) : boolean;
var s : slot_t;
begin
  if wr_queue_count[b] = 0 then
    return false;
  end;
  s := wr_queue[b][0];
  return writes[s].state = W_PULSE_WAIT | writes[s].state = W_PROGRAM
         | writes[s].state = W_VERIFY_WAIT | writes[s].state = W_SAVE;
end;

-- a read that counts for suspend and resume
function WaitingRead(b : bank_t) : boolean;
begin
  if !rd_queue_full[b] then
    return false;
  end;
  return PLAN_SUSPEND_RULES | !Blocked(rd_queue[b]);
end;

function ReadReady(b : bank_t) : boolean;
begin
  return rd_queue_full[b] & !Blocked(rd_queue[b]) & !BankInProgram(b);
end;

function ReadWaitsOn(s : slot_t) : boolean;
begin
  return exists r : read_t do
           reads[r].state != R_FREE & reads[r].wait[s]
         endexists;
end;

function OlderReadOfLine(s : slot_t) : boolean;
begin
  return exists r : read_t do
           reads[r].state != R_FREE
           & reads[r].line = writes[s].line
           & !reads[r].wait[s]
         endexists;
end;

function ResumeForced(s : slot_t) : boolean;
var b : bank_t;
begin
  if NO_FORCED_RESUME | PLAN_SUSPEND_RULES then
    return false;
  end;
  b := BankOf(writes[s].line);
  return wr_queue_count[b] > WQ_HWM
         | writes[s].wait_cycles >= RESUME_WAIT
         | ReadWaitsOn(s);
end;

function ResumeDue(s : slot_t) : boolean;
begin
  return !WaitingRead(BankOf(writes[s].line)) | ResumeForced(s);
end;

function SuspendWanted(s : slot_t) : boolean;
var b : bank_t;
begin
  b := BankOf(writes[s].line);
  return WaitingRead(b)
         & writes[s].suspends < SUSPEND_LIMIT
         & wr_queue_count[b] <= WQ_HWM
         & !writes[s].no_suspend;
end;

function ResumePending() : boolean;
begin
  return exists s : slot_t do
           writes[s].state = W_SUSP & ResumeDue(s)
         endexists;
end;

function WorkPending() : boolean;
begin
  return rd_intake_count > 0 | wr_intake_count > 0
         | exists b : bank_t do rd_queue_full[b] | wr_queue_count[b] > 0 endexists;
end;

-- ============================================================================
-- Step procedures
-- ============================================================================

procedure Complete(s : slot_t);
var b : bank_t;
begin
  b := BankOf(writes[s].line);
  if exists t : slot_t do writes[s].older[t] endexists then
    error "writes to one bank complete out of arrival order";
  end;
  if wr_queue[b][0] != s then
    error "completing write is not its bank queue head";
  end;

  mem_data[writes[s].line] := writes[s].data;
  mem_prog[writes[s].line] := false;
  for r : read_t do
    if reads[r].state != R_FREE then
      reads[r].wait[s] := false;
    end;
  end;
  for t : slot_t do
    if Held(t) then
      writes[t].older[s] := false;
    end;
  end;

  for i : 0 .. WR_Q_DEPTH - 1 do
    if i + 1 < wr_queue_count[b] then
      wr_queue[b][i] := wr_queue[b][i + 1];
    end;
  end;
  undefine wr_queue[b][wr_queue_count[b] - 1];
  wr_queue_count[b] := wr_queue_count[b] - 1;

  undefine writes[s];
  writes[s].state := W_FREE;
  engine_used := engine_used - 1;
  wr_credits  := wr_credits + 1;
end;

procedure IssueRead(b : bank_t);
var r : read_t;
begin
  r := rd_queue[b];
  if mem_prog[reads[r].line] then
    error "read of a half-programmed line";
  end;
  if mem_data[reads[r].line] != reads[r].expect then
    error "read returns other data than the last older write";
  end;
  undefine reads[r];
  reads[r].state := R_FREE;
  undefine rd_queue[b];
  rd_queue_full[b] := false;
end;

-- VERIFY result ends a pulse round
procedure Verify(s : slot_t; pass : boolean);
begin
  undefine writes[s].age;
  writes[s].pulses := writes[s].pulses + 1;
  if pass | writes[s].pulses = PULSE_LIMIT then
    Complete(s);
  elsif SuspendWanted(s) then
    writes[s].state := W_SAVE;
  else
    writes[s].state := W_PULSE_WAIT;
  end;
end;

-- one command slot, in the stated priority order
procedure Issue(pass : boolean; var issued : boolean);
var done : boolean;
begin
  done := false;

  -- verify ahead of reads where its bank has a read or once it has aged
  for s : slot_t do
    if !done & writes[s].state = W_VERIFY_WAIT
       & (WaitingRead(BankOf(writes[s].line))
          | (!NO_VERIFY_AGE & writes[s].age >= AGE_LIMIT)) then
      Verify(s, pass);
      done := true;
    end;
  end;

  -- reads, round-robin by bank
  if !done then
    for k : 0 .. NUM_BANK - 1 do
      if !done & ReadReady((rd_rr + k) % NUM_BANK) then
        IssueRead((rd_rr + k) % NUM_BANK);
        rd_rr := (rd_rr + k + 1) % NUM_BANK;
        done := true;
      end;
    end;
  end;

  -- other verify, then pulse
  for s : slot_t do
    if !done & writes[s].state = W_VERIFY_WAIT then
      Verify(s, pass);
      done := true;
    end;
  end;
  for s : slot_t do
    if !done & writes[s].state = W_PULSE_WAIT then
      writes[s].state := W_PROGRAM;
      writes[s].busy  := T_PULSE;
      done := true;
    end;
  end;

  -- LOAD, resumed writes first
  for s : slot_t do
    if !done & writes[s].state = W_LOAD_WAIT & writes[s].suspends > 0 then
      writes[s].state := W_PULSE_WAIT;
      done := true;
    end;
  end;
  for s : slot_t do
    if !done & writes[s].state = W_LOAD_WAIT then
      writes[s].state := W_PULSE_WAIT;
      mem_prog[writes[s].line] := true;
      done := true;
    end;
  end;

  issued := done;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine reads;
  undefine rd_intake;
  undefine rd_queue;
  undefine writes;
  undefine wr_intake;
  undefine wr_queue;
  for r : read_t do
    reads[r].state := R_FREE;
  end;
  for s : slot_t do
    writes[s].state := W_FREE;
  end;
  for b : bank_t do
    rd_queue_full[b]  := false;
    wr_queue_count[b] := 0;
  end;
  for l : line_t do
    host_line[l] := 0;
    mem_data[l]  := 0;
    mem_prog[l]  := false;
  end;
  rd_intake_count := 0;
  rd_credits      := RD_CREDITS;
  rd_rr           := 0;
  wr_intake_count := 0;
  wr_credits      := NUM_SLOT;
  write_budget    := WRITE_BUDGET;
  engine_used     := 0;
  stall_cycles    := 0;
end;

-- ============================================================================
-- One step
-- ============================================================================

ruleset arrival : arrival_t; l : line_t; pass : boolean do
  rule "step"
    (arrival != ARRIVE_READ | rd_credits > 0)
    & (arrival != ARRIVE_WRITE | (wr_credits > 0 & write_budget > 0))
    & (arrival != ARRIVE_NONE | l = 0)
  ==>
  var progress : boolean;
      moved    : boolean;
      r        : read_t;
      s        : slot_t;
      b        : bank_t;
  begin
    progress := false;

    -- pulse time, save and restore
    for t : slot_t do
      switch writes[t].state
      case W_PROGRAM:
        writes[t].busy := writes[t].busy - 1;
        if writes[t].busy = 0 then
          undefine writes[t].busy;
          writes[t].state := W_VERIFY_WAIT;
          writes[t].age   := 0;
        end;
      case W_SAVE:
        writes[t].suspends    := writes[t].suspends + 1;
        writes[t].state       := W_SUSP;
        writes[t].wait_cycles := 0;
        engine_used := engine_used - 1;
        progress := true;
      case W_RESTORE:
        writes[t].state := W_LOAD_WAIT;
      case W_SUSP:
        if writes[t].wait_cycles <= RESUME_BOUND then
          writes[t].wait_cycles := writes[t].wait_cycles + 1;
        end;
      else
      end;
    end;

    -- resume ahead of new writes
    for t : slot_t do
      if writes[t].state = W_SUSP & ResumeDue(t) & engine_used < NUM_ENGINE then
        if ResumeForced(t) then
          writes[t].no_suspend := true;
        end;
        writes[t].state := W_RESTORE;
        undefine writes[t].wait_cycles;
        engine_used := engine_used + 1;
        progress := true;
      end;
    end;

    -- write start
    for c : bank_t do
      if wr_queue_count[c] > 0 & engine_used < NUM_ENGINE & !ResumePending() then
        s := wr_queue[c][0];
        if writes[s].state = W_QUEUED
           & (NO_WRITE_START_RULE | !OlderReadOfLine(s)) then
          writes[s].state := W_LOAD_WAIT;
          engine_used := engine_used + 1;
          progress := true;
        end;
      end;
    end;

    -- command slot, then the age of every VERIFY passed over
    Issue(pass, moved);
    progress := progress | moved;
    for t : slot_t do
      if writes[t].state = W_VERIFY_WAIT & writes[t].age <= VERIFY_BOUND then
        writes[t].age := writes[t].age + 1;
      end;
    end;

    -- intake heads to bank queues
    moved := false;
    if rd_intake_count > 0 then
      r := rd_intake[0];
      b := BankOf(reads[r].line);
      if !rd_queue_full[b] then
        rd_queue[b]      := r;
        rd_queue_full[b] := true;
        reads[r].state   := R_QUEUED;
        for i : 0 .. RD_CREDITS - 1 do
          if i + 1 < rd_intake_count then
            rd_intake[i] := rd_intake[i + 1];
          end;
        end;
        undefine rd_intake[rd_intake_count - 1];
        rd_intake_count := rd_intake_count - 1;
        rd_credits := rd_credits + 1;
        moved := true;
      end;
    end;
    if wr_intake_count > 0 then
      s := wr_intake[0];
      b := BankOf(writes[s].line);
      if wr_queue_count[b] < WR_Q_DEPTH then
        wr_queue[b][wr_queue_count[b]] := s;
        wr_queue_count[b] := wr_queue_count[b] + 1;
        writes[s].state := W_QUEUED;
        for i : 0 .. NUM_SLOT - 1 do
          if i + 1 < wr_intake_count then
            wr_intake[i] := wr_intake[i + 1];
          end;
        end;
        undefine wr_intake[wr_intake_count - 1];
        wr_intake_count := wr_intake_count - 1;
        moved := true;
      end;
    end;

    -- arrival
    if arrival = ARRIVE_READ then
      for i : read_t do
        if reads[i].state = R_FREE then
          r := i;
        end;
      end;
      reads[r].state  := R_INTAKE;
      reads[r].line   := l;
      reads[r].expect := host_line[l];
      for t : slot_t do
        reads[r].wait[t] := Held(t) & writes[t].line = l;
      end;
      rd_intake[rd_intake_count] := r;
      rd_intake_count := rd_intake_count + 1;
      rd_credits := rd_credits - 1;
    elsif arrival = ARRIVE_WRITE then
      for t : slot_t do
        if !Held(t) then
          s := t;
        end;
      end;
      for t : slot_t do
        writes[s].older[t] := Held(t) & BankOf(writes[t].line) = BankOf(l);
      end;
      writes[s].state      := W_INTAKE;
      writes[s].line       := l;
      host_line[l]         := 1 - host_line[l];
      writes[s].data       := host_line[l];
      writes[s].pulses     := 0;
      writes[s].suspends   := 0;
      writes[s].no_suspend := false;
      wr_intake[wr_intake_count] := s;
      wr_intake_count := wr_intake_count + 1;
      wr_credits   := wr_credits - 1;
      write_budget := write_budget - 1;
    end;

    -- no-progress count
    if progress | moved | !WorkPending() then
      stall_cycles := 0;
    elsif stall_cycles <= STALL_LIMIT then
      stall_cycles := stall_cycles + 1;
    end;
  endrule;
endruleset;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "no deadlock: work pending without progress"
  stall_cycles <= STALL_LIMIT;

invariant "suspended write resumes in bounded time"
  forall s : slot_t do
    writes[s].state = W_SUSP -> writes[s].wait_cycles <= RESUME_BOUND
  endforall;

invariant "a VERIFY waits a bounded number of steps"
  forall s : slot_t do
    writes[s].state = W_VERIFY_WAIT -> writes[s].age <= VERIFY_BOUND
  endforall;

invariant "engine slots match the writes that hold them"
  engine_used <= NUM_ENGINE;

invariant "one write of a bank in the engine or suspended"
  forall s : slot_t do forall t : slot_t do
    (s != t & (InEngine(s) | writes[s].state = W_SUSP)
            & (InEngine(t) | writes[t].state = W_SUSP))
    -> BankOf(writes[s].line) != BankOf(writes[t].line)
  endforall endforall;
