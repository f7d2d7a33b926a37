// ============================================================================
// msch_tb_scoreboard.sv : host port checker for data, tags and credits
// ============================================================================

module msch_tb_scoreboard
  import msch_tb_pkg::*;
(
  input  logic         clk_core,
  input  int unsigned  cycle,

  input  logic         host_in_valid,
  input  logic         host_in_ready,
  input  logic [255:0] host_in_data,
  input  logic         host_out_valid,
  input  logic         host_out_ready,
  input  logic [255:0] host_out_data,
  input  logic [11:0]  host_out_tag,
  input  logic [1:0]   host_out_kind,
  input  logic [1:0]   host_out_status,
  input  logic [7:0]   host_rd_credit,
  input  logic [7:0]   host_wr_credit,
  input  logic         host_in_reset
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WRITE_PENDING = 0;
  localparam int WRITE_OK      = 1;
  localparam int WRITE_FAILED  = 2;
  localparam int WRITE_DROPPED = 3;

  // ==========================================================================
  // State
  // ==========================================================================

  // set by the test: checks on only after the first reset has acted
  bit           enabled;
  bit           fail_allowed;

  // writes by number, number 0 standing for the initial die contents
  logic [511:0] write_data  [int];
  int           write_state [int];
  int           line_write  [logic [23:0]];
  int           next_write;

  // requests outstanding by tag
  bit           out_valid [NUM_TAGS];
  bit           out_write [NUM_TAGS];
  logic [23:0]  out_line  [NUM_TAGS];
  int           out_ref   [NUM_TAGS];
  bit           out_half  [NUM_TAGS];
  logic [255:0] out_low   [NUM_TAGS];
  int unsigned  outstanding;

  // reads waiting for the completion of the write they must return
  int           deferred_ref  [$];
  logic [23:0]  deferred_line [$];
  logic [511:0] deferred_data [$];

  // credits held by the host, as seen at the port
  int           credit_rd [NUM_CHAN];
  int           credit_wr [NUM_CHAN];

  // write data flits still to come
  int           data_left;
  int           data_ref;

  // writes of a bank complete in arrival order, each after its credit came back
  logic [11:0]  bank_writes [NUM_CHAN * NUM_BANK][$];
  bit           out_shown [NUM_TAGS];
  int unsigned  wr_done_shown [NUM_CHAN];

  // read of each channel whose low half has left and whose high half has not
  bit           half_open     [NUM_CHAN];
  logic [11:0]  half_open_tag [NUM_CHAN];

  // counts for the tests
  int unsigned  lines_done;
  int unsigned  lines_done_chan [NUM_CHAN];
  int unsigned  writes_ok;
  int unsigned  writes_failed;
  int unsigned  dropped_requests;
  int unsigned  unchecked_reads;
  int unsigned  first_request;
  int unsigned  rd_pulses [NUM_CHAN];
  int unsigned  wr_pulses [NUM_CHAN];

  // trace of requests and responses, +sb_debug
  bit           debug_sb;

  initial begin
    debug_sb         = $test$plusargs("sb_debug");
    enabled          = 1'b0;
    fail_allowed     = 1'b0;
    next_write       = 1;
    outstanding      = 0;
    data_left        = 0;
    data_ref         = 0;
    lines_done       = 0;
    writes_ok        = 0;
    writes_failed    = 0;
    dropped_requests = 0;
    unchecked_reads  = 0;
    first_request    = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      credit_rd[c]       = 0;
      credit_wr[c]       = 0;
      lines_done_chan[c] = 0;
      rd_pulses[c]       = 0;
      wr_pulses[c]       = 0;
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      wr_done_shown[c] = 0;
      half_open[c]     = 1'b0;
      half_open_tag[c] = '0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      out_shown[t] = 1'b0;
      out_valid[t] = 1'b0;
      out_write[t] = 1'b0;
      out_line[t]  = '0;
      out_ref[t]   = 0;
      out_half[t]  = 1'b0;
      out_low[t]   = '0;
    end
  end

  // ==========================================================================
  // Expected data
  // ==========================================================================

  function automatic logic [511:0] expected_line(int ref_write, logic [23:0] line);
    if (ref_write == 0) begin
      return initial_line(chan_of(line), bank_of(line), row_of(line));
    end
    return write_data[ref_write];
  endfunction

  function automatic void compare_line(int ref_write, logic [23:0] line, logic [511:0] data, logic [11:0] tag);
    logic [511:0] expected;
    expected = expected_line(ref_write, line);
    if (data !== expected) begin
      tb_error($sformatf("read tag %0d line %06h (chan %0d bank %0d row %05h) returned wrong data: half0 %s half1 %s (expected %s)",
                         tag, line, chan_of(line), bank_of(line), row_of(line),
                         (data[255:0] === expected[255:0]) ? "ok" : "bad",
                         (data[511:256] === expected[511:256]) ? "ok" : "bad",
                         (ref_write == 0) ? "initial contents" : $sformatf("write %0d", ref_write)));
    end
  endfunction

  // A read is checked when the write it must return has completed well.
  function automatic void judge_read(int ref_write, logic [23:0] line, logic [511:0] data, logic [11:0] tag);
    if (ref_write == 0 || write_state[ref_write] == WRITE_OK) begin
      compare_line(ref_write, line, data, tag);
    end else if (write_state[ref_write] == WRITE_PENDING) begin
      deferred_ref.push_back(ref_write);
      deferred_line.push_back(line);
      deferred_data.push_back(data);
    end else begin
      unchecked_reads++;
    end
  endfunction

  function automatic void release_deferred(int ref_write);
    int i;
    i = 0;
    while (i < deferred_ref.size()) begin
      if (deferred_ref[i] == ref_write) begin
        if (write_state[ref_write] == WRITE_OK) begin
          compare_line(ref_write, deferred_line[i], deferred_data[i], 12'hFFF);
        end else begin
          unchecked_reads++;
        end
        deferred_ref.delete(i);
        deferred_line.delete(i);
        deferred_data.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // ==========================================================================
  // Core reset: every request in flight is dropped
  // ==========================================================================

  function automatic void drop_all();
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (out_valid[t]) begin
        if (out_write[t]) begin
          write_state[out_ref[t]] = WRITE_DROPPED;
        end
        out_valid[t] = 1'b0;
      end
    end
    if (data_left != 0 && data_ref != 0) begin
      write_state[data_ref] = WRITE_DROPPED;
    end
    for (int i = 0; i < deferred_ref.size(); i++) begin
      if (write_state[deferred_ref[i]] == WRITE_PENDING) begin
        write_state[deferred_ref[i]] = WRITE_DROPPED;
      end
    end
    deferred_ref.delete();
    deferred_line.delete();
    deferred_data.delete();
    outstanding   = 0;
    data_left     = 0;
    data_ref      = 0;
    first_request = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      credit_rd[c]     = 0;
      credit_wr[c]     = 0;
      rd_pulses[c]     = 0;
      wr_pulses[c]     = 0;
      wr_done_shown[c] = 0;
      half_open[c]     = 1'b0;
    end
    for (int q = 0; q < NUM_CHAN * NUM_BANK; q++) begin
      bank_writes[q].delete();
    end
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  always @(posedge clk_core) begin
    logic        reset_seen;
    logic [1:0]  opcode;
    logic [11:0] tag;
    logic [23:0] line;
    logic [2:0]  chan;

    reset_seen = enabled && host_in_reset;

    if (reset_seen) begin
      drop_all();
      if (host_in_ready) begin
        tb_error("host_in_ready is high while host_in_reset is high");
      end
      if (host_out_valid) begin
        tb_error("host_out_valid is high while host_in_reset is high");
      end
      if (host_rd_credit != 0 || host_wr_credit != 0) begin
        tb_error($sformatf("credit pulse while host_in_reset is high (read %02h write %02h)", host_rd_credit, host_wr_credit));
      end
    end

    if (enabled && !reset_seen) begin

      // ----------------------------------------------------------------------
      // Credits
      // ----------------------------------------------------------------------
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (host_rd_credit[c]) begin
          credit_rd[c]++;
          rd_pulses[c]++;
          if (credit_rd[c] > RD_CREDITS) begin
            tb_error($sformatf("channel %0d returned a read credit that the host did not spend (%0d held)", c, credit_rd[c]));
          end
        end
        if (host_wr_credit[c]) begin
          credit_wr[c]++;
          wr_pulses[c]++;
          if (credit_wr[c] > WR_CREDITS) begin
            tb_error($sformatf("channel %0d returned a write credit that the host did not spend (%0d held)", c, credit_wr[c]));
          end
        end
      end

      // ----------------------------------------------------------------------
      // Requests
      // ----------------------------------------------------------------------
      if (host_in_valid && host_in_ready) begin
        if (data_left != 0) begin
          if (data_ref != 0) begin
            if (data_left == 2) begin
              write_data[data_ref][255:0] = host_in_data;
            end else begin
              write_data[data_ref][511:256] = host_in_data;
            end
          end
          data_left--;
        end else begin
          opcode = host_in_data[1:0];
          tag    = host_in_data[15:4];
          line   = host_in_data[55:32];
          chan   = chan_of(line);
          if (first_request == 0) begin
            first_request = cycle;
          end
          if (debug_sb) begin
            $display("SB %0d in op %0d tag %0d line %06h chan %0d", cycle, opcode, tag, line, chan);
          end
          if (opcode == OP_READ && credit_rd[chan] > 0) begin
            credit_rd[chan]--;
            if (out_valid[tag]) begin
              tb_error($sformatf("host reused tag %0d while outstanding", tag));
            end
            out_valid[tag] = 1'b1;
            out_write[tag] = 1'b0;
            out_line[tag]  = line;
            out_ref[tag]   = line_write.exists(line) ? line_write[line] : 0;
            out_half[tag]  = 1'b0;
            outstanding++;
          end else if (opcode == OP_WRITE && credit_wr[chan] > 0) begin
            credit_wr[chan]--;
            if (out_valid[tag]) begin
              tb_error($sformatf("host reused tag %0d while outstanding", tag));
            end
            write_data[next_write]  = '0;
            write_state[next_write] = WRITE_PENDING;
            line_write[line]        = next_write;
            out_valid[tag]          = 1'b1;
            out_write[tag]          = 1'b1;
            out_line[tag]           = line;
            out_ref[tag]            = next_write;
            out_shown[tag]          = 1'b0;
            bank_writes[{chan, bank_of(line)}].push_back(tag);
            outstanding++;
            data_left  = 2;
            data_ref   = next_write;
            next_write++;
          end else begin
            // no credit or a bad opcode: dropped, with the data of a write
            dropped_requests++;
            if (opcode == OP_WRITE) begin
              data_left = 2;
              data_ref  = 0;
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Responses
      // ----------------------------------------------------------------------

      // a write's credit comes back no later than its completion is shown
      if (host_out_valid && host_out_kind == KIND_WR && out_valid[host_out_tag] && out_write[host_out_tag]
          && !out_shown[host_out_tag]) begin
        out_shown[host_out_tag] = 1'b1;
        chan = chan_of(out_line[host_out_tag]);
        wr_done_shown[chan]++;
        if (wr_pulses[chan] < WR_CREDITS + wr_done_shown[chan]) begin
          tb_error($sformatf("write tag %0d completion shown before channel %0d returned its credit", host_out_tag, chan));
        end
      end

      if (host_out_valid && host_out_ready) begin
        tag = host_out_tag;
        if (debug_sb) begin
          $display("SB %0d out tag %0d kind %0d data %h", cycle, tag, host_out_kind, host_out_data[63:0]);
        end

        // nothing of the same channel between the two halves of a read
        if (out_valid[tag]) begin
          chan = chan_of(out_line[tag]);
          if (half_open[chan] && !(tag == half_open_tag[chan] && host_out_kind == KIND_RD_HI)) begin
            tb_error($sformatf("channel %0d: %s tag %0d kind %0d left between the two halves of read tag %0d",
                               chan, out_write[tag] ? "write" : "read", tag, host_out_kind, half_open_tag[chan]));
          end
          half_open[chan]     = !out_write[tag] && host_out_kind == KIND_RD_LO;
          half_open_tag[chan] = tag;
        end

        if (!out_valid[tag]) begin
          tb_error($sformatf("response kind %0d for tag %0d, which has no request outstanding", host_out_kind, tag));
        end else if (out_write[tag]) begin
          if (host_out_kind != KIND_WR) begin
            tb_error($sformatf("tag %0d is a write but got response kind %0d", tag, host_out_kind));
          end else begin
            if (host_out_data != '0) begin
              tb_error($sformatf("write completion tag %0d carries nonzero data", tag));
            end
            chan = chan_of(out_line[tag]);
            if (bank_writes[{chan, bank_of(out_line[tag])}].size() == 0
                || bank_writes[{chan, bank_of(out_line[tag])}][0] != tag) begin
              tb_error($sformatf("write tag %0d completed ahead of an older write to channel %0d bank %0d",
                                 tag, chan, bank_of(out_line[tag])));
            end else begin
              void'(bank_writes[{chan, bank_of(out_line[tag])}].pop_front());
            end
            if (host_out_status == 2'd0) begin
              write_state[out_ref[tag]] = WRITE_OK;
              writes_ok++;
            end else if (host_out_status == 2'd1) begin
              write_state[out_ref[tag]] = WRITE_FAILED;
              writes_failed++;
              if (!fail_allowed) begin
                tb_error($sformatf("write tag %0d line %06h failed although every cell needs fewer pulses than the limit", tag, out_line[tag]));
              end
            end else begin
              tb_error($sformatf("write completion tag %0d has status %0d", tag, host_out_status));
              write_state[out_ref[tag]] = WRITE_FAILED;
            end
            out_valid[tag] = 1'b0;
            outstanding--;
            release_deferred(out_ref[tag]);
          end
        end else begin
          if (host_out_status != 2'd0) begin
            tb_error($sformatf("read data tag %0d has status %0d", tag, host_out_status));
          end
          if (host_out_kind == KIND_RD_LO) begin
            if (out_half[tag]) begin
              tb_error($sformatf("read tag %0d got a second low half", tag));
            end
            out_half[tag] = 1'b1;
            out_low[tag]  = host_out_data;
          end else if (host_out_kind == KIND_RD_HI) begin
            if (!out_half[tag]) begin
              tb_error($sformatf("read tag %0d got its high half before its low half", tag));
            end
            judge_read(out_ref[tag], out_line[tag], {host_out_data, out_low[tag]}, tag);
            out_valid[tag] = 1'b0;
            outstanding--;
            lines_done++;
            lines_done_chan[chan_of(out_line[tag])]++;
          end else begin
            tb_error($sformatf("tag %0d is a read but got response kind %0d", tag, host_out_kind));
          end
        end
      end
    end
  end

endmodule
