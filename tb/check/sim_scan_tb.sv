// ============================================================================
// sim_scan_tb.sv : scan shift of random bits through every chain
// ============================================================================

`timescale 1ns/1ps

module sim_scan_tb;

`ifdef SCAN_CHAN
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 73;
`endif

  // shift at 100 MHz
  localparam real PERIOD_NS = 10.0;

  int unsigned cycles;
  int unsigned seed;

  logic              clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Functional inputs are held low. Shift uses the scan inputs alone.
`ifdef SCAN_CHAN
  msch_chan dut (
    .clk_core          (clk),
    .rst_n             (1'b1),
    .div_clear         (1'b0),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dn_valid          (1'b0),
    .dn_kind           (2'd0),
    .dn_bank           (3'd0),
    .dn_row            (18'd0),
    .dn_tag            (12'd0),
    .dn_slot           (5'd0),
    .dn_half           (1'b0),
    .dn_data           (256'd0),
    .up_valid          (),
    .up_ready          (1'b0),
    .up_kind           (),
    .up_bank           (),
    .up_tag            (),
    .up_slot           (),
    .up_half           (),
    .up_status         (),
    .up_data           (),
    .up_credit         (1'b0),
    .up_rd_credit      (),
    .up_fetch_valid    (),
    .up_fetch_slot     (),
    .cfg_pulse_limit   (4'd0),
    .cfg_suspend_limit (3'd0),
    .cfg_wq_hwm        (3'd0),
    .cfg_t_pulse       (6'd0),
    .cfg_resume_wait   (12'd0),
    .sts_ready         (),
    .sts_suspend       (),
    .sts_resume        (),
    .sts_fail          (),
    .phy_clk_media     (),
    .phy_clk_ca        (),
    .phy_rdata         (64'd0),
    .phy_rvalid        (1'b0),
    .phy_wdata         (),
    .phy_wvalid        (),
    .phy_cmd           ()
  );
`else
  // The pass-through chain shifts on clk_pass, driven here by the same clock.
  yuma_msch dut (
    .clk_core        (clk),
    .clk_pass        (clk),
    .rst_core_n      (1'b1),
    .rst_reg_n       (1'b1),
    .rst_pass_n      (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_in_valid   (1'b0),
    .host_in_ready   (),
    .host_in_data    (256'd0),
    .host_out_valid  (),
    .host_out_ready  (1'b0),
    .host_out_data   (),
    .host_out_tag    (),
    .host_out_kind   (),
    .host_out_status (),
    .host_rd_credit  (),
    .host_wr_credit  (),
    .host_in_reset   (),
    .reg_clk         (),
    .reg_req         (1'b0),
    .reg_ack         (),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_rdata       (),
    .pass_in         (288'd0),
    .pass_out        (),
    .phy0_clk_media  (), .phy0_clk_ca (), .phy0_rdata (64'd0), .phy0_rvalid (1'b0), .phy0_wdata (), .phy0_wvalid (), .phy0_cmd (),
    .phy1_clk_media  (), .phy1_clk_ca (), .phy1_rdata (64'd0), .phy1_rvalid (1'b0), .phy1_wdata (), .phy1_wvalid (), .phy1_cmd (),
    .phy2_clk_media  (), .phy2_clk_ca (), .phy2_rdata (64'd0), .phy2_rvalid (1'b0), .phy2_wdata (), .phy2_wvalid (), .phy2_cmd (),
    .phy3_clk_media  (), .phy3_clk_ca (), .phy3_rdata (64'd0), .phy3_rvalid (1'b0), .phy3_wdata (), .phy3_wvalid (), .phy3_cmd (),
    .phy4_clk_media  (), .phy4_clk_ca (), .phy4_rdata (64'd0), .phy4_rvalid (1'b0), .phy4_wdata (), .phy4_wvalid (), .phy4_cmd (),
    .phy5_clk_media  (), .phy5_clk_ca (), .phy5_rdata (64'd0), .phy5_rvalid (1'b0), .phy5_wdata (), .phy5_wvalid (), .phy5_cmd (),
    .phy6_clk_media  (), .phy6_clk_ca (), .phy6_rdata (64'd0), .phy6_rvalid (1'b0), .phy6_wdata (), .phy6_wvalid (), .phy6_cmd (),
    .phy7_clk_media  (), .phy7_clk_ca (), .phy7_rdata (64'd0), .phy7_rvalid (1'b0), .phy7_wdata (), .phy7_wvalid (), .phy7_cmd ()
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change in the low half of the clock. Each line holds the inputs
  // shifted at the next rising edge and the outputs seen just before it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    clk       = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    for (int unsigned t = 0; t < cycles; t++) begin
      #(PERIOD_NS / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom() & 1;
      end
      #(PERIOD_NS / 4.0 - 0.1);
      $display("SCAN %0d %b %b", t, scan_in, scan_out);
      #0.1;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
