// ============================================================================
// msch_phy_rd.sv : read beat capture and half-line gather
// ============================================================================

module msch_phy_rd
  import msch_pkg::*;
(
  input  logic              clk_media,
  input  logic              rst_n,
  input  logic              ready,
  input  logic [BEAT_W-1:0] phy_rdata,
  input  logic              phy_rvalid,
  output logic              half_valid,
  output logic              half_index,
  output logic [FLIT_W-1:0] half_data
);

  logic              beat_valid;
  logic [BEAT_W-1:0] beat_data;
  logic [2:0]        beat_count;
  logic [BEAT_W-1:0] gather [3];

  // Beats are ignored until sts_ready, because a READ issued
  // before a core reset can still return after rst_n is released.
  always_ff @(posedge clk_media) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= phy_rvalid & ready;
    end
  end

  always_ff @(posedge clk_media) begin
    if (phy_rvalid) begin
      beat_data <= phy_rdata;
    end
  end

  // beat position in the line
  always_ff @(posedge clk_media) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 3'd1;
    end
  end

  // first three beats of each half
  always_ff @(posedge clk_media) begin
    for (int i = 0; i < 3; i++) begin
      if (beat_valid && beat_count[1:0] == 2'(i)) begin
        gather[i] <= beat_data;
      end
    end
  end

  // The fourth beat is taken straight from the pin register, so a half is
  // complete for exactly one clk_media cycle.
  assign half_valid = beat_valid & (beat_count[1:0] == 2'd3);
  assign half_index = beat_count[2];
  assign half_data  = {beat_data, gather[2], gather[1], gather[0]};

endmodule
