# ==============================================================================
# correlation.tcl
# Setup slack of named endpoints on one set of parasitics
# ==============================================================================

source flow/libs.tcl

set_thread_count $::env(BACKEND_THREADS)
read_db $::env(CORRELATION_ODB)
define_corners ss
read_flow_libraries SS $::env(BACKEND_VTS) ss
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(WIRE_RC_TCL)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set source $::env(CORRELATION_PARASITICS)
switch -- $source {
    grt {
        if {![grt::have_routes]} {
            utl::error FLW 280 "$::env(CORRELATION_ODB) holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    rcx {
        # The extraction reaches the timer only through a SPEF.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
        set spef [file rootname $::env(CORRELATION_OUT)].spef
        write_spef $spef
        read_spef $spef
    }
    default {
        if {![file exists $source]} {
            utl::error FLW 281 "no SPEF $source"
        }
        read_spef $source
    }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set pins {}
if {$::env(CORRELATION_ENDPOINTS) ne ""} {
    set handle [open $::env(CORRELATION_ENDPOINTS)]
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend pins [lindex [split $line "\t"] 0]
    }
    close $handle
} else {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
}
if {[llength $pins] == 0} {
    utl::error FLW 282 "no endpoints to time"
}

set handle [open $::env(CORRELATION_OUT) w]

# Slack comes in the SDC's unit, ps on this kit.
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        utl::error FLW 283 "endpoint $name not found in $::env(CORRELATION_ODB)"
    }
    puts $handle [format "%s\t%.1f" $name [get_property $pin slack_max]]
}
close $handle
utl::info FLW 284 "[llength $pins] endpoints timed on $source"
