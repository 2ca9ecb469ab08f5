# ==============================================================================
# views.tcl
# Hand-off views of one corner or one mode
# ==============================================================================

source flow/libs.tcl

set_thread_count $::env(BACKEND_THREADS)
set design  $::env(DESIGN_NAME)
set out     $::env(VIEWS_DIR)
set corners $::env(VIEWS_TIMING_CORNERS)
file mkdir $out

# A session with VIEWS_MODE writes that mode's SDC at the first corner. Any
# other session writes the SPEF and timing model of VIEWS_CORNER.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode   $::env(VIEWS_MODE)
    set corner [lindex $corners 0]
} else {
    set mode   func
    set corner $::env(VIEWS_CORNER)
}
set name ${design}_[string tolower $corner]

set sdc_files [dict create func $::env(DESIGN_SDC) shift $::env(BACKEND_SHIFT_SDC)]
if {![dict exists $sdc_files $mode]} {
    utl::error FLW 400 "no SDC for mode $mode"
}

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
read_db $::env(FLOW_BUILD)/final/$design.odb

# The kit stage holds only the corners that the flow times, so the cell views
# of the typical corner come from the platform as installed.
if {$corner in $::env(KIT_CORNERS)} {
    read_flow_libraries $corner $::env(BACKEND_VTS)
} else {
    foreach vt $::env(BACKEND_VTS) {
        foreach group $::env(KIT_CELL_GROUPS) {
            set views [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $views] != 1} {
                utl::error FLW 401 "[llength $views] platform views of $group $vt $corner"
            }
            read_liberty [lindex $views 0]
        }
    }
    foreach macro $::env(KIT_MACROS) {
        read_liberty $::env(KIT_DIR)/lib/$macro.lib
    }
}

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------------------
# The SPEF goes in ahead of the SDC, as in sign-off, so that the port budgets
# pick their reference register on the extracted wires.
if {[info exists ::env(VIEWS_MODE)]} {
    read_spef $out/$name.spef
    read_sdc [dict get $sdc_files $mode]
    write_sdc -no_timestamp $out/${design}_$mode.sdc
    utl::info FLW 402 "$mode: constraints as applied at $corner"
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The model is written without port drivers, because write_timing_model would
# count the clock port's driver into every arc.
set ::timing_view 1
read_sdc [dict get $sdc_files $mode]

# The platform has one set of extraction rules, so the SPEF of every corner
# holds the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $out/$name.spef
read_spef $out/$name.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# One corner per session, because with several loaded the fast model takes
# the slow delays.
write_timing_model -library_name $name -cell_name $design $out/$name.lib

utl::info FLW 403 [format "%s: setup %.1f ps, hold %.1f ps without port drivers" $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

if {$corner ne [lindex $corners 0]} {
    exit
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Taps, decap and filler have no function and no Liberty view.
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
write_verilog -remove_cells $physical -include_pwr_gnd $out/${design}_pg.v
