// ============================================================================
// msch_chan_out.sv : up FIFO, return credits and push arbitration
// ============================================================================

module msch_chan_out
  import msch_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,

  // read data, space reserved at issue
  input  logic                read_push,
  input  logic [TAG_W-1:0]    read_tag,
  input  logic                read_half,
  input  logic [FLIT_W-1:0]   read_data,
  input  logic                read_reserve,

  // engine messages
  input  logic                other_req,
  input  logic                other_allowed,
  input  logic [1:0]          other_kind,
  input  logic [BANK_W-1:0]   other_bank,
  input  logic [TAG_W-1:0]    other_tag,
  input  logic [SLOT_W-1:0]   other_slot,
  input  logic                other_half,
  input  logic                other_status,
  input  logic [FLIT_W-1:0]   other_data,
  input  logic [1:0]          other_need,
  input  logic                other_reserve,
  input  logic                other_release,
  output logic                other_grant,

  // two free entries after reservations, registered
  output logic                line_space,

  // up bus
  output logic                up_valid,
  input  logic                up_ready,
  output logic [1:0]          up_kind,
  output logic [BANK_W-1:0]   up_bank,
  output logic [TAG_W-1:0]    up_tag,
  output logic [SLOT_W-1:0]   up_slot,
  output logic                up_half,
  output logic                up_status,
  output logic [FLIT_W-1:0]   up_data,
  input  logic                up_credit
);

  localparam int DEPTH   = UP_FIFO_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CRED_W  = $clog2(RET_CREDITS + 1);
  localparam int HEAD_W  = 2 + BANK_W + TAG_W + SLOT_W + 2;

  // ==========================================================================
  // Push arbitration
  // ==========================================================================

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] reserved;
  logic [COUNT_W-1:0] free_now;
  logic               push;
  logic               pop;
  logic [HEAD_W-1:0]  push_head;
  logic [FLIT_W-1:0]  push_data;
  logic               read_open;

  // An engine message waits from a read's half 0 until its half 1, so that
  // no other flit of the channel comes between the two halves upstream.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_open <= 1'b0;
    end else if (read_push) begin
      read_open <= ~read_half;
    end
  end

  assign free_now    = COUNT_W'(DEPTH) - count - reserved;
  assign other_grant = other_req & other_allowed & ~read_push & ~read_open & (free_now >= COUNT_W'(other_need));
  assign push        = read_push | other_grant;
  assign pop         = up_valid & up_ready;

  always_comb begin
    if (read_push) begin
      push_head = {UP_RD_DATA, BANK_W'(0), read_tag, SLOT_W'(0), read_half, 1'b0};
      push_data = read_data;
    end else begin
      push_head = {other_kind, other_bank, other_tag, other_slot, other_half, other_status};
      push_data = other_data;
    end
  end

  // ==========================================================================
  // Entries, head at index 0
  // ==========================================================================

  logic [HEAD_W-1:0]  entry_head [DEPTH];
  logic [COUNT_W-1:0] write_index;

  assign write_index = count - COUNT_W'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic              load_new;
    logic              enable;
    logic              entry_clk;
    logic [FLIT_W-1:0] data;

    assign load_new = push & (write_index == COUNT_W'(k));
    assign enable   = load_new | pop;

    msch_clk_gate u_gate (
      .clk       (clk_core),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        data <= load_new ? push_data : g_entry[k + 1].data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        data <= push_data;
      end
    end
  end

  // header fields are reset so that the up port is never unknown
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!rst_n) begin
        entry_head[k] <= '0;
      end else if (push && write_index == COUNT_W'(k)) begin
        entry_head[k] <= push_head;
      end else if (pop && k < DEPTH - 1) begin
        entry_head[k] <= entry_head[(k + 1) % DEPTH];
      end
    end
  end

  assign {up_kind, up_bank, up_tag, up_slot, up_half, up_status} = entry_head[0];
  assign up_data = g_entry[0].data;

  // ==========================================================================
  // Occupancy, reservations and return credits
  // ==========================================================================

  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] reserved_next;
  logic [CRED_W-1:0]  credit;
  logic [CRED_W-1:0]  credit_next;

  always_comb begin
    count_next    = count + COUNT_W'(push) - COUNT_W'(pop);
    reserved_next = reserved + (read_reserve ? COUNT_W'(2) : '0) + COUNT_W'(other_grant & other_reserve)
                  - COUNT_W'(read_push) - COUNT_W'(other_grant & other_release);
    credit_next   = credit + CRED_W'(up_credit) - CRED_W'(pop);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count      <= '0;
      reserved   <= '0;
      credit     <= CRED_W'(RET_CREDITS);
      up_valid   <= 1'b0;
      line_space <= 1'b0;
    end else begin
      count      <= count_next;
      reserved   <= reserved_next;
      credit     <= credit_next;
      up_valid   <= (count_next != '0) & (credit_next != '0);
      line_space <= (COUNT_W'(DEPTH) - count_next - reserved_next) >= COUNT_W'(2);
    end
  end

endmodule
