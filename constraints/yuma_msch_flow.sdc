# ==============================================================================
# yuma_msch_flow.sdc : top-level constraints, test inputs free
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_period  1111.0
set media_period [expr {2.0 * $core_period}]
set ca_period    [expr {4.0 * $core_period}]
set reg_period   [expr {4.0 * $core_period}]
set pass_period  1000.0

# ------------------------------------------------------------------------------
# Source clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pass -period $pass_period [get_ports clk_pass]

# ------------------------------------------------------------------------------
# clk_reg divider
# ------------------------------------------------------------------------------

# The clock gate passes one clk_core pulse in four, high for edges 3 to 4,
# next rise at edge 11. The counter clears with the partitions' counters, so
# clk_reg pulses with clk_ca, one clk_core cycle after a clk_media pulse. The
# clock is created on the bypass mux output after the gate, where the tree
# builder takes it as the root of the clk_reg tree.
set reg_mux [get_pins -hierarchical *clk_top*u_clk_mux*u_ao/Y]

create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {3 4 11} $reg_mux

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------

# reg_clk comes from the counter's top bit, a clk_core register, through its
# own bypass mux. It rises on the same clk_core edge as clk_reg.
create_generated_clock -name clk_reg_out -source [get_ports clk_core] -edges {3 7 11} [get_ports reg_clk]

# The partitions divide clk_core inside their views, so each PHY clock is
# generated from clk_core straight onto its output port. phyN_clk_ca rises one
# clk_core cycle after phyN_clk_media, on its falling edge, with clk_reg.
for {set channel 0} {$channel < 8} {incr channel} {
  create_generated_clock -name clk_media_phy$channel -source [get_ports clk_core] -edges {1 3 5} \
    [get_ports phy${channel}_clk_media]
  create_generated_clock -name clk_ca_phy$channel -source [get_ports clk_core] -edges {3 7 11} \
    [get_ports phy${channel}_clk_ca]
}

set media_clocks [get_clocks clk_media_phy*]
set ca_clocks    [get_clocks clk_ca_phy*]
set reg_clocks   [get_clocks {clk_reg clk_reg_out}]

# ------------------------------------------------------------------------------
# Clock relations
# ------------------------------------------------------------------------------

# clk_pass comes from the neighbour bus and has no phase relation to clk_core.
# The pass-through exchanges no data with other clocks, but in the flow scan_en
# is free and reaches the clk_pass registers' scan enables on a clk_core
# budget. The sign-off modes hold scan_en constant and find no path in this
# group, so it is set in the flow alone.
if {![info exists ::top_sdc_mode]} {
  set_clock_groups -asynchronous -name pass_domain \
    -group [get_clocks clk_pass] \
    -group [get_clocks {clk_core clk_reg clk_reg_out clk_media_phy* clk_ca_phy*}]
}

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 33.3  [get_clocks clk_core]
set_clock_uncertainty -setup 66.7  $media_clocks
set_clock_uncertainty -setup 133.3 $ca_clocks
set_clock_uncertainty -setup 133.3 $reg_clocks
set_clock_uncertainty -setup 30.0  [get_clocks clk_pass]
set_clock_uncertainty -hold  8.0   [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Host link on clk_core
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set host_inputs  [get_ports {host_in_valid host_in_data* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_in_reset host_out_valid host_out_data* host_out_tag* host_out_kind* host_out_status* host_rd_credit* host_wr_credit*}]

set_input_delay  {*}$core_outside -max 450.0 $host_inputs
set_input_delay  {*}$core_outside -min 0.0   $host_inputs
set_output_delay {*}$core_outside -max 450.0 $host_outputs
set_output_delay {*}$core_outside -min 0.0   $host_outputs

# ------------------------------------------------------------------------------
# Test interface on clk_core and clk_pass
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {test_mode scan_en}]
set pass_outside [at_mean_arrival clk_pass]

set_input_delay {*}$core_outside -max 450.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0   $test_inputs

# In the flow scan_en is free, so that shift paths get hold repair. It
# changes only in shift mode, at 100 MHz, so its setup gets the ten clk_core
# cycles of one shift period here, with hold on the same edge. The sign-off
# modes hold it constant, so this applies in the flow alone.
if {![info exists ::top_sdc_mode]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# Chain 72 runs on clk_pass, the other 72 on clk_core.
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {[string match {*\[72\]} $name]} continue
  if {[string match scan_in* $name]} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set pass_scan_in  [get_ports {scan_in[72]}]
set pass_scan_out [get_ports {scan_out[72]}]

set_input_delay  {*}$core_outside -max 450.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0   $core_scan_in
set_output_delay {*}$core_outside -max 450.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0   $core_scan_out
set_input_delay  {*}$pass_outside -max 500.0 $pass_scan_in
set_input_delay  {*}$pass_outside -min 0.0   $pass_scan_in
set_output_delay {*}$pass_outside -max 500.0 $pass_scan_out
set_output_delay {*}$pass_outside -min 0.0   $pass_scan_out

# Scan ports move data only in shift mode, at 100 MHz, where they are timed on
# their own. At full speed the chains of the far partitions cross the die, so
# here they get the ten clk_core cycles of one shift period, with hold on the
# launch edge. The cycles are counted at the port, in clk_core periods,
# whichever clock runs the flop at the other end: in flat timing the
# partitions' chains start and end on clk_media and clk_ca flops, and a
# count in the flop's period once asked for 30 ns of hold on a clk_reg flop.
set_multicycle_path -setup -start 10 -from $core_scan_in
set_multicycle_path -hold  -start 9  -from $core_scan_in
set_multicycle_path -setup -end   10 -to   $core_scan_out
set_multicycle_path -hold  -end   9  -to   $core_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The input delay names each synchronizer's clock.
set reset_inputs [get_ports {rst_core_n rst_reg_n rst_pass_n}]

set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n rst_reg_n}]
set_input_delay 0.0 -clock clk_pass [get_ports rst_pass_n]

# The resets are asynchronous at the port and reach only the clear pins of the
# reset synchronizers, so a bound replaces the recovery check
set_max_delay -ignore_clock_latency -from $reset_inputs 1000.0
# and the release has no hold relation to any clock edge.
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Register port on the forwarded clk_reg
# ------------------------------------------------------------------------------

set reg_outside [at_mean_arrival clk_reg_out]
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_outside -max 2400.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0    $reg_inputs
set_output_delay {*}$reg_outside -max 2400.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0    $reg_outputs

# ------------------------------------------------------------------------------
# Pass-through on clk_pass
# ------------------------------------------------------------------------------

set_input_delay  {*}$pass_outside -max 500.0 [get_ports pass_in*]
set_input_delay  {*}$pass_outside -min 0.0   [get_ports pass_in*]
set_output_delay {*}$pass_outside -max 500.0 [get_ports pass_out*]
set_output_delay {*}$pass_outside -min 0.0   [get_ports pass_out*]

# ------------------------------------------------------------------------------
# PHY ports on the forwarded clocks
# ------------------------------------------------------------------------------

for {set channel 0} {$channel < 8} {incr channel} {
  set media_outside [at_mean_arrival clk_media_phy$channel]
  set ca_outside    [at_mean_arrival clk_ca_phy$channel]
  set phy_inputs    [get_ports "phy${channel}_rdata* phy${channel}_rvalid"]
  set phy_outputs   [get_ports "phy${channel}_wdata* phy${channel}_wvalid"]
  set phy_command   [get_ports phy${channel}_cmd*]

  set_input_delay  {*}$media_outside -max 1000.0 $phy_inputs
  set_input_delay  {*}$media_outside -min 0.0    $phy_inputs
  set_output_delay {*}$media_outside -max 1000.0 $phy_outputs
  set_output_delay {*}$media_outside -min 0.0    $phy_outputs
  set_output_delay {*}$ca_outside    -max 2000.0 $phy_command
  set_output_delay {*}$ca_outside    -min 0.0    $phy_command
}

# ------------------------------------------------------------------------------
# PHY paths through the partition views
# ------------------------------------------------------------------------------

# The partition views refer their PHY pins to the clk_core pin, while inside
# the partition those registers run on clk_media and clk_ca. Every divider
# leaves reset and scan shift in the same phase, as the divider-phase simulation
# shows, so a PHY output launched at a clk_core edge was really launched at the
# clk_media or clk_ca edge one or three clk_core cycles earlier. Move the launch
# back by that much and keep hold on the same edge.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to $media_clocks
set_multicycle_path -hold  1 -start -from [get_clocks clk_core] -to $media_clocks
set_multicycle_path -setup 4 -start -from [get_clocks clk_core] -to $ca_clocks
set_multicycle_path -hold  3 -start -from [get_clocks clk_core] -to $ca_clocks

# A PHY input captured at a clk_core edge of the view is really captured at the
# next clk_media edge, one clk_core cycle later, for the same reason.
set_multicycle_path -setup 2 -end -from $media_clocks -to [get_clocks clk_core]
set_multicycle_path -hold  1 -end -from $media_clocks -to [get_clocks clk_core]
