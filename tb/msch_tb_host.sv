// ============================================================================
// msch_tb_host.sv : host link model keeping the credit rule
// ============================================================================

module msch_tb_host
  import msch_tb_pkg::*;
(
  input  logic         clk_core,
  input  int unsigned  cycle,

  output logic         host_in_valid,
  input  logic         host_in_ready,
  output logic [255:0] host_in_data,
  input  logic         host_out_valid,
  output logic         host_out_ready,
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

  // ==========================================================================
  // State
  // ==========================================================================

  // settings from the test
  int unsigned gap_percent;
  int unsigned stall_percent;
  bit          hold_out;
  bit          ready_alternate;
  bit          ready_parity;
  int unsigned queue_limit;
  bit          class_queues;

  // credits held
  int          rd_credit [NUM_CHAN];
  int          wr_credit [NUM_CHAN];

  // requests waiting for a credit
  host_request_t pending     [NUM_CHAN][$];
  host_request_t raw_pending [$];

  // tags
  logic [11:0] free_tags [$];
  bit          tag_sent         [NUM_TAGS];
  bit          tag_done         [NUM_TAGS];
  bit          tag_dropped      [NUM_TAGS];
  logic [1:0]  tag_status       [NUM_TAGS];
  int unsigned tag_accept_cycle [NUM_TAGS];
  int unsigned tag_done_cycle   [NUM_TAGS];
  int unsigned sent_count;

  // request on the link
  host_request_t current;
  bit            current_busy;
  int            current_flit;
  int            round_robin;

  // counts for the tests
  int unsigned reads_sent  [NUM_CHAN];
  int unsigned writes_sent [NUM_CHAN];

  initial begin
    gap_percent     = 0;
    stall_percent   = 0;
    hold_out        = 1'b0;
    ready_alternate = 1'b0;
    ready_parity    = 1'b0;
    queue_limit     = 16;
    class_queues    = 1'b0;
    current         = '0;
    current_busy    = 1'b0;
    current_flit    = 0;
    round_robin     = 0;
    sent_count      = 0;
    host_in_valid   = 1'b0;
    host_in_data    = '0;
    host_out_ready  = 1'b1;
    for (int c = 0; c < NUM_CHAN; c++) begin
      rd_credit[c]   = 0;
      wr_credit[c]   = 0;
      reads_sent[c]  = 0;
      writes_sent[c] = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      free_tags.push_back(12'(t));
      tag_sent[t]         = 1'b0;
      tag_done[t]         = 1'b0;
      tag_dropped[t]      = 1'b0;
      tag_status[t]       = 2'd0;
      tag_accept_cycle[t] = 0;
      tag_done_cycle[t]   = 0;
    end
  end

  // ==========================================================================
  // Requests from the test
  // ==========================================================================

  task automatic take_tag(output logic [11:0] tag);
    while (free_tags.size() == 0) begin
      @(posedge clk_core);
    end
    tag              = free_tags.pop_front();
    tag_done[tag]    = 1'b0;
    tag_dropped[tag] = 1'b0;
  endtask

  task automatic read(input logic [23:0] line, output logic [11:0] tag);
    host_request_t request;
    logic [2:0]    chan;
    chan = chan_of(line);
    while (pending[chan].size() >= queue_limit) begin
      @(posedge clk_core);
    end
    take_tag(tag);
    request        = '0;
    request.opcode = OP_READ;
    request.line   = line;
    request.tag    = tag;
    pending[chan].push_back(request);
  endtask

  task automatic write(input logic [23:0] line, input logic [511:0] data, output logic [11:0] tag);
    host_request_t request;
    logic [2:0]    chan;
    chan = chan_of(line);
    while (pending[chan].size() >= queue_limit) begin
      @(posedge clk_core);
    end
    take_tag(tag);
    request        = '0;
    request.opcode = OP_WRITE;
    request.line   = line;
    request.tag    = tag;
    request.data   = data;
    pending[chan].push_back(request);
  endtask

  // Sent at once and without a credit. The test makes sure that none is held.
  task automatic send_raw(input logic [1:0] opcode, input logic [23:0] line, input logic [511:0] data);
    host_request_t request;
    logic [11:0]   tag;
    take_tag(tag);
    request        = '0;
    request.opcode = opcode;
    request.line   = line;
    request.tag    = tag;
    request.data   = data;
    request.raw    = 1'b1;
    raw_pending.push_back(request);
    while (raw_pending.size() != 0 || (current_busy && current.raw)) begin
      @(posedge clk_core);
    end
  endtask

  function automatic bit idle();
    bit result;
    result = !current_busy && sent_count == 0 && raw_pending.size() == 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (pending[c].size() != 0) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic int unsigned queued(int chan);
    return pending[chan].size();
  endfunction

  function automatic int unsigned queued_total();
    int unsigned count;
    count = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      count += pending[c].size();
    end
    return count;
  endfunction

  function automatic int unsigned queued_class(int chan, logic [1:0] opcode);
    int unsigned count;
    count = 0;
    foreach (pending[chan][j]) begin
      if (pending[chan][j].opcode == opcode) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(input int unsigned limit, input string where);
    int unsigned waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        tb_error($sformatf("%s: host still has %0d requests outstanding after %0d cycles", where, sent_count, limit));
        return;
      end
    end
  endtask

  task automatic wait_tag(input logic [11:0] tag, input int unsigned limit, input string where);
    int unsigned waited;
    waited = 0;
    while (!tag_done[tag] && !tag_dropped[tag]) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        tb_error($sformatf("%s: tag %0d not answered after %0d cycles", where, tag, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  function automatic bit has_credit(host_request_t request);
    logic [2:0] chan;
    chan = chan_of(request.line);
    if (request.opcode == OP_READ) begin
      return rd_credit[chan] > 0;
    end
    return wr_credit[chan] > 0;
  endfunction

  function automatic void spend_credit(host_request_t request);
    logic [2:0] chan;
    chan = chan_of(request.line);
    if (request.opcode == OP_READ) begin
      rd_credit[chan]--;
      reads_sent[chan]++;
    end else begin
      wr_credit[chan]--;
      writes_sent[chan]++;
    end
  endfunction

  function automatic bit pick_request();
    if (raw_pending.size() != 0) begin
      current = raw_pending.pop_front();
      return 1'b1;
    end
    for (int i = 0; i < NUM_CHAN; i++) begin
      int chan;
      chan = (round_robin + i) % NUM_CHAN;
      if (pending[chan].size() != 0 && has_credit(pending[chan][0])) begin
        current = pending[chan].pop_front();
        spend_credit(current);
        round_robin = (chan + 1) % NUM_CHAN;
        return 1'b1;
      end

      // with a queue per class, a request may pass an older one of the other class
      if (class_queues) begin
        foreach (pending[chan][j]) begin
          if (has_credit(pending[chan][j])) begin
            current = pending[chan][j];
            pending[chan].delete(j);
            spend_credit(current);
            round_robin = (chan + 1) % NUM_CHAN;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] flit_of(host_request_t request, int index);
    if (index == 0) begin
      return make_header(request.opcode, request.tag, request.line);
    end
    if (index == 1) begin
      return request.data[255:0];
    end
    return request.data[511:256];
  endfunction

  function automatic int flits_of(host_request_t request);
    return (request.opcode == OP_WRITE) ? 3 : 1;
  endfunction

  always @(posedge clk_core) begin
    logic offer;
    logic taken;

    // core reset seen by the host
    if (host_in_reset) begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        rd_credit[c] = 0;
        wr_credit[c] = 0;
      end

      // a header not yet taken goes back to its queue
      if (current_busy && current_flit == 0 && !current.raw) begin
        pending[chan_of(current.line)].push_front(current);
      end
      current_busy = 1'b0;
      current_flit = 0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (tag_sent[t]) begin
          tag_sent[t]    = 1'b0;
          tag_dropped[t] = 1'b1;
          free_tags.push_back(12'(t));
        end
      end
      sent_count    = 0;
      host_in_valid <= 1'b0;
    end else begin

      // credit pulses
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (host_rd_credit[c]) begin
          rd_credit[c]++;
        end
        if (host_wr_credit[c]) begin
          wr_credit[c]++;
        end
      end

      // responses
      if (host_out_valid && host_out_ready) begin
        if (tag_sent[host_out_tag] && host_out_kind != KIND_RD_LO) begin
          tag_sent[host_out_tag]       = 1'b0;
          tag_done[host_out_tag]       = 1'b1;
          tag_status[host_out_tag]     = host_out_status;
          tag_done_cycle[host_out_tag] = cycle;
          free_tags.push_back(host_out_tag);
          sent_count--;
        end
      end

      // flit taken
      taken = host_in_valid && host_in_ready && current_busy;
      if (taken) begin
        if (current_flit == 0) begin
          tag_accept_cycle[current.tag] = cycle;
          if (current.raw) begin
            free_tags.push_back(current.tag);
          end else begin
            tag_sent[current.tag] = 1'b1;
            sent_count++;
          end
        end
        current_flit++;
        if (current_flit == flits_of(current)) begin
          current_busy = 1'b0;
          current_flit = 0;
        end
      end

      // next flit, an offered one held until taken
      offer = 1'b0;
      if (current_busy && host_in_valid && !taken) begin
        offer = 1'b1;
      end else if (!chance(gap_percent)) begin
        if (!current_busy) begin
          current_busy = pick_request();
          current_flit = 0;
        end
        offer = current_busy;
      end
      host_in_valid <= offer;
      if (offer) begin
        host_in_data <= flit_of(current, current_flit);
      end
    end

    // with ready_alternate, taken only in cycles of one parity
    host_out_ready <= !hold_out && !chance(stall_percent) && !(ready_alternate && cycle[0] != ready_parity);
  end

endmodule
