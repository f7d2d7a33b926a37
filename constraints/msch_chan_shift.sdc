# ==============================================================================
# msch_chan_shift.sdc : channel partition constraints, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000.0
set port_budget  4000.0

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift bypasses the dividers, so every register runs on clk_core, and the
# scan muxes select the chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]

# ------------------------------------------------------------------------------
# Forwarded PHY clocks
# ------------------------------------------------------------------------------

# With the dividers bypassed the mux outputs carry clk_core itself. A forwarded
# clock sourced at the mux pin kept OpenSTA's timing update from ending, so the port clocks
# take the clk_core port as their source, through the mux.
create_generated_clock -name clk_media_phy -source [get_ports clk_core] -divide_by 1 [get_ports phy_clk_media]
create_generated_clock -name clk_ca_phy    -source [get_ports clk_core] -divide_by 1 [get_ports phy_clk_ca]

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold  8.0                           [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan and spine ports on clk_core
# ------------------------------------------------------------------------------

set spine_inputs [get_ports {rst_n div_clear dn_* up_ready up_credit cfg_*}]
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set core_outputs [get_ports {scan_out* up_valid up_kind* up_bank* up_tag* up_slot* up_half up_status up_data* up_rd_credit up_fetch_* sts_*}]
set core_outside [at_mean_arrival clk_core]

# A spine input changes no earlier than the top register's clock-to-output.
# The kit's fastest at FF is 26.0 ps (DFFHQNx1_ASAP7_75t_L, 5 ps slew,
# 0.72 fF), 24.7 ps with the early derate, and the minimum is rounded down.
set spine_hold_delay 20.0

set_input_delay  {*}$core_outside -max $port_budget      $spine_inputs
set_input_delay  {*}$core_outside -min $spine_hold_delay $spine_inputs
set_input_delay  {*}$core_outside -max $port_budget      $test_inputs
set_input_delay  {*}$core_outside -min 0.0               $test_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# The forwarded clocks are timed as the generated clocks on these ports, and
# OpenSTA times no path to them. A zero delay marks them as constrained ports.
set_output_delay {*}$core_outside -max 0.0 [get_ports {phy_clk_media phy_clk_ca}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {phy_clk_media phy_clk_ca}]

# ------------------------------------------------------------------------------
# PHY ports on the forwarded clocks
# ------------------------------------------------------------------------------

set_input_delay  -clock clk_media_phy -max $port_budget [get_ports {phy_rdata* phy_rvalid}]
set_input_delay  -clock clk_media_phy -min 0.0          [get_ports {phy_rdata* phy_rvalid}]
set_output_delay -clock clk_media_phy -max $port_budget [get_ports {phy_wdata* phy_wvalid}]
set_output_delay -clock clk_media_phy -min 0.0          [get_ports {phy_wdata* phy_wvalid}]
set_output_delay -clock clk_ca_phy    -max $port_budget [get_ports phy_cmd*]
set_output_delay -clock clk_ca_phy    -min 0.0          [get_ports phy_cmd*]
