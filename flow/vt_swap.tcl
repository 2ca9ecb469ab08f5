# ==============================================================================
# vt_swap.tcl
# Setup repair of the ECO stage's database by Vt swaps on its own wires
# ==============================================================================

# The ECO stage routes the whole block again after its repair, and that route
# moved the worst setup path of run signoff_5 by 11.3 ps, to -2.5 ps at SS. A
# swap to a faster Vt of the same layout needs no new wires, so this stage
# repairs setup on the extracted wires of the database that goes to the final
# stage, and its reading is the one that sign-off makes.
#
# Extraction drops the router's patch wires from the database in memory, so
# the work takes two sessions (SWAP_STEP):
#   choose  extracts the wires, runs repair_timing with Vt swaps alone and
#           writes the swaps to swaps.txt
#   apply   reads the database again, makes the listed swaps, writes the
#           database and only then extracts it to read the result

source flow/libs.tcl
source flow/reports.tcl

set_thread_count $::env(BACKEND_THREADS)
set design  $::env(DESIGN_NAME)
set out     $::env(FLOW_BUILD)/swap
set step    $::env(SWAP_STEP)
file mkdir $out

read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# Figures of one session, written by choose and compared by apply
proc write_figures {path values} {
    set file [open $path w]
    puts $file $values
    close $file
}

proc read_figures {path} {
    set file [open $path r]
    set values [string trim [read $file]]
    close $file
    return $values
}

switch -- $step {
    choose {
        source flow/eco_timing.tcl
        time_routed_wires routed
        set before [figures]
        utl::info FLW 270 [figures_line "ECO database" $before]
        write_figures $out/before.txt $before

        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }

        # The resizer's journal calls the global router, which crashes
        # (signal 11) unless it watches the block.
        global_route -start_incremental -allow_congestion
        repair_timing -setup -setup_margin $::env(SWAP_SETUP_MARGIN) -sequence vt_swap \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

        set swaps {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {![dict exists $masters $name]} {
                utl::error FLW 271 "$name was added by the Vt swaps"
            }
            set original [dict get $masters $name]
            if {$original eq [$master getName]} {
                continue
            }
            if {[layout_of $master] ne [layout_of [$db findMaster $original]]} {
                utl::error FLW 272 "$name: $original and [$master getName] differ in layout"
            }
            lappend swaps [list $name $original [$master getName]]
        }
        if {[llength [$block getInsts]] != [dict size $masters]} {
            utl::error FLW 273 "the Vt swaps changed the cell count"
        }

        set after [figures]
        utl::info FLW 274 [figures_line "after [llength $swaps] Vt swaps" $after]
        write_figures $out/after.txt $after

        # A faster cell shortens hold paths through it: no new or deeper hold
        # miss may come of a swap.
        foreach key {hold_ss hold_ff} {
            set floor [expr {min([dict get $before $key], 0.0)}]
            if {[dict get $after $key] < $floor} {
                utl::error FLW 275 [format "%s %.1f ps after the swaps, %.1f ps before" $key \
                    [dict get $after $key] [dict get $before $key]]
            }
        }

        set file [open $out/swaps.txt w]
        foreach swap $swaps {
            puts $file $swap
        }
        close $file
        report_checks -path_delay max -scenes ss -group_path_count $::env(BACKEND_PATH_COUNT) -format end > $out/setup_ss_end.rpt
        report_checks -path_delay min -scenes ff -group_path_count $::env(BACKEND_PATH_COUNT) -format end > $out/hold_ff_end.rpt
    }
    apply {
        source flow/eco_timing.tcl
        set file [open $out/swaps.txt r]
        set swaps [split [string trim [read $file]] "\n"]
        close $file
        set count 0
        foreach swap $swaps {
            if {$swap eq ""} {
                continue
            }
            if {[llength $swap] != 3} {
                utl::error FLW 276 "unread line '$swap' in $out/swaps.txt"
            }
            lassign $swap name original target
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} {
                utl::error FLW 277 "$name is not a $original in $::env(SWAP_INPUT)"
            }
            set master [$db findMaster $target]
            if {$master eq "NULL" || [layout_of $master] ne [layout_of [$inst getMaster]]} {
                utl::error FLW 278 "$target cannot replace $original at $name"
            }
            utl::info FLW 279 "$name: $original to $target"
            $inst swapMaster $master
            incr count
        }
        write_db $out/$design.odb

        # The written database is timed as it stands. Its figures must be the
        # ones that the choice read, since neither the wires nor the cells differ.
        time_routed_wires swapped
        set after [figures]
        utl::info FLW 280 [figures_line "after $count Vt swaps" $after]
        set chosen [read_figures $out/after.txt]
        foreach key {setup_ss setup_ff hold_ss hold_ff} {
            if {abs([dict get $after $key] - [dict get $chosen $key]) > 0.05} {
                utl::error FLW 281 [format "%s reads %.2f ps on the written database and %.2f ps at the choice" \
                    $key [dict get $after $key] [dict get $chosen $key]]
            }
        }
        report_flow_timing $out
        report_flow_cells $out

        set before [read_figures $out/before.txt]
        set report [open $out/swap.rpt w]
        puts_figures $report ECO $before "after swaps" $after
        puts $report [format "%-34s %10d" "cells swapped" $count]
        close $report
    }
    default {
        utl::error FLW 282 "SWAP_STEP is '$step', not choose or apply"
    }
}
