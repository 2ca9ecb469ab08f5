# ==============================================================================
# glaze_pfc_func.sdc
# Functional mode constraints of Glaze-PFC
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional use holds both test controls low, which closes the scan muxes,
# leaves the clock gates to their enables and selects the synchronized resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# With scan_en low the chain inputs reach only deselected SI pins, so they are
# held at 0 rather than given a budget that no functional path uses.
set_case_analysis 0 [get_ports scan_in*]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Typical-only SRAM views
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Hand-off timing models are written without drivers, because the model
# would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Core interface (clk, west edge)
# ------------------------------------------------------------------------------
set core_inputs  [get_ports -filter "direction == input"  core_*]
set core_outputs [get_ports -filter "direction == output" core_*]

set_input_delay  {*}$core_clock -max 400 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Link interface (clk, east edge)
# ------------------------------------------------------------------------------
set link_inputs  [get_ports -filter "direction == input"  link_*]
set link_outputs [get_ports -filter "direction == output" link_*]

set_input_delay  {*}$core_clock -max 650 $link_inputs
set_input_delay  {*}$core_clock -min 0   $link_inputs
set_output_delay {*}$core_clock -max 650 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

# ------------------------------------------------------------------------------
# APB interface (pclk, south edge)
# ------------------------------------------------------------------------------
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and presetn assert asynchronously and reach only the clear pins of
# their reset synchronizers. The zero delay against their own clock only keeps
# them in the timer's view. The bound replaces their recovery check, and
# removal is cut because the synchronizers release the resets.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The three ready outputs are ANDed with the synchronizer outputs. Their
# release is a clocked path held to the port budgets above. Their assertion
# passes the synchronizer's clear arc, which the timer does not time, so no
# bound from the reset pins can reach them.

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# clk and pclk are asynchronous. Every path between them ends at a glaze_sync
# first stage or at a handshake word whose capture a synchronized request
# enables, so each is bounded at one core cycle and its hold is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
