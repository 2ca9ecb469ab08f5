# ==============================================================================
# final.tcl
# Filler, supplies and the final database, DEF and netlist
# ==============================================================================

set_thread_count $::env(BACKEND_THREADS)
set design $::env(DESIGN_NAME)
set out    $::env(FLOW_BUILD)/final
file mkdir $out

read_db $::env(FINAL_INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------
# Every row is filled so that each n-well reaches a tap.
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose -report_file_name $out/check_placement.rpt

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/$net.rpt
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
write_db  $out/$design.odb
write_def $out/$design.def

# The netlist leaves out taps, decap and filler, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $::env(FINAL_PHYSICAL) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
