# ==============================================================================
# msch_chan_flow.sdc : channel partition constraints, test inputs free
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_period  1111.0
set media_period [expr {2.0 * $core_period}]
set ca_period    [expr {4.0 * $core_period}]

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# ------------------------------------------------------------------------------
# Divided clocks
# ------------------------------------------------------------------------------

# Each divided clock is a clk_core pulse from a clock gate at the clock pin,
# one pulse in two or four cycles and high for half a clk_core period. It is
# created on the bypass mux output, where the tree below it starts. The gate
# has arcs from its clock pin only, so the latency runs through the gate and
# the mux, not through the counter that drives its enable.
set media_mux [get_pins -hierarchical u_clkdiv*u_mux_media*u_ao/Y]
set ca_mux    [get_pins -hierarchical u_clkdiv*u_mux_ca*u_ao/Y]

# The counter passes clk_media as it leaves 0 and 2 and clk_ca as it leaves 1,
# so every clk_ca pulse comes one clk_core cycle after a clk_media pulse. A
# clk_media path into clk_ca therefore gets one clk_core period, not two.
create_generated_clock -name clk_media -source [get_ports clk_core] -edges {1 2 5}  $media_mux
create_generated_clock -name clk_ca    -source [get_ports clk_core] -edges {3 4 11} $ca_mux

# ------------------------------------------------------------------------------
# Forwarded PHY clocks
# ------------------------------------------------------------------------------

# The forwarded clocks are 50% toggle flops on the clk_core tree, through
# their own bypass muxes, so each is divided from clk_core at its port. Each
# rises with its internal clock, so phy_clk_ca rises on a falling edge of
# phy_clk_media.
create_generated_clock -name clk_media_phy -source [get_ports clk_core] -edges {1 3 5}  [get_ports phy_clk_media]
create_generated_clock -name clk_ca_phy    -source [get_ports clk_core] -edges {3 7 11} [get_ports phy_clk_ca]

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------

# Three percent of each period, rounded up to 0.1 ps.
proc setup_margin {period} {
  return [expr {ceil(0.03 * $period * 10.0) / 10.0}]
}

set_clock_uncertainty -setup [setup_margin $core_period]  [get_clocks clk_core]
set_clock_uncertainty -setup [setup_margin $media_period] [get_clocks {clk_media clk_media_phy}]
set_clock_uncertainty -setup [setup_margin $ca_period]    [get_clocks {clk_ca clk_ca_phy}]
set_clock_uncertainty -hold  8.0                           [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10.0 [all_outputs]

# The partition's timing views are written without the clock port's driver,
# which write_timing_model would otherwise count into every arc.
if {![info exists ::chan_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# ------------------------------------------------------------------------------
# Spine interface on clk_core
# ------------------------------------------------------------------------------

# Every spine input comes from a top register one short wire away, and every
# spine output goes to one, so each side gets 450 ps of the period.
set spine_inputs [get_ports {rst_n div_clear dn_* up_ready up_credit cfg_*}]
set spine_outputs [get_ports {up_valid up_kind* up_bank* up_tag* up_slot* up_half up_status up_data* up_rd_credit up_fetch_* sts_*}]
set core_outside [at_mean_arrival clk_core]

# A spine input changes no earlier than the top register's clock-to-output.
# The kit's fastest at FF is 26.0 ps (DFFHQNx1_ASAP7_75t_L, 5 ps slew,
# 0.72 fF), 24.7 ps with the early derate, and the minimum is rounded down.
set spine_hold_delay 20.0

set_input_delay  {*}$core_outside -max 450.0             $spine_inputs
set_input_delay  {*}$core_outside -min $spine_hold_delay $spine_inputs
set_output_delay {*}$core_outside -max 450.0 $spine_outputs
set_output_delay {*}$core_outside -min 0.0   $spine_outputs

# ------------------------------------------------------------------------------
# Test interface on clk_core
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 450.0 $test_inputs
set_input_delay  {*}$core_outside -min 0.0   $test_inputs
set_output_delay {*}$core_outside -max 450.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0   $test_outputs

# The forwarded clocks are timed as the generated clocks on these ports, and
# OpenSTA times no path to them. A zero delay marks them as constrained ports.
set_output_delay {*}$core_outside -max 0.0 [get_ports {phy_clk_media phy_clk_ca}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {phy_clk_media phy_clk_ca}]

# ------------------------------------------------------------------------------
# PHY interface on clk_media
# ------------------------------------------------------------------------------

set_input_delay  -clock clk_media_phy -max 1000.0 [get_ports {phy_rdata* phy_rvalid}]
set_input_delay  -clock clk_media_phy -min 0.0    [get_ports {phy_rdata* phy_rvalid}]
set_output_delay -clock clk_media_phy -max 1000.0 [get_ports {phy_wdata* phy_wvalid}]
set_output_delay -clock clk_media_phy -min 0.0    [get_ports {phy_wdata* phy_wvalid}]

# ------------------------------------------------------------------------------
# PHY command on clk_ca
# ------------------------------------------------------------------------------

set_output_delay -clock clk_ca_phy -max 2000.0 [get_ports phy_cmd*]
set_output_delay -clock clk_ca_phy -min 0.0    [get_ports phy_cmd*]
