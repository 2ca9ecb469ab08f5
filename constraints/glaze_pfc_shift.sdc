# ==============================================================================
# glaze_pfc_shift.sdc
# Scan shift constraints of Glaze-PFC
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz in phase, so they are timed
# together.
create_clock -name clk  -period 10000 [get_ports clk]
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
# Shift holds scan_en and test_mode high, which selects every SI pin, opens
# the clock gates and bypasses the reset synchronizers. The tester keeps both
# resets released for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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
# Core, link and scan ports (clk)
# ------------------------------------------------------------------------------
set core_inputs  [get_ports -filter "direction == input"  {core_* link_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {core_* link_* scan_out*}]

set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ------------------------------------------------------------------------------
# APB ports (pclk)
# ------------------------------------------------------------------------------
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Functional crossings
# ------------------------------------------------------------------------------
# D pins of one clock's registers
proc data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Paths from one clock into the other's D pins are the functional crossings,
# the glaze_sync first stages and the handshake words. While scan_en is high
# their flops take SI or sit off the chains, so their hold against the other
# tree is cut. The chains' own crossings enter at SI pins and keep their hold.
set_false_path -hold -from [get_clocks pclk] -to [data_pins clk]
set_false_path -hold -from [get_clocks clk]  -to [data_pins pclk]
