# ==============================================================================
# eco.tcl
# Timing and slew repair of the routed database
# ==============================================================================

source flow/libs.tcl
source flow/reports.tcl

set_thread_count $::env(BACKEND_THREADS)
set design  $::env(DESIGN_NAME)
set out     $::env(FLOW_BUILD)/eco
set started [clock seconds]
file mkdir $out

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

source flow/eco_timing.tcl

# The routed wires were extracted in a session of their own, since the router
# cannot route after an extraction in its session.
time_routed_wires routed $out/routed.spef
set before [figures]
utl::info FLW 251 [figures_line routed $before]
report_checks -path_delay min -scenes ff -group_path_count $::env(BACKEND_PATH_COUNT) -format end > $out/hold_ff_routed.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical_routed.rpt

# ------------------------------------------------------------------------------
# Netlist before the change
# ------------------------------------------------------------------------------
# A net is routed again when a pin was added to it or taken from it, or when
# a cell on it moved or took a master of another layout. A Vt swap keeps the
# layout, so this stage keeps its wires. Note that the global router drops the
# wires of every net that it saw change all the same, and those nets are
# routed again on their old guides.
proc cell_place {inst} {
    return [list [layout_of [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set original_masters [dict create]
set original_places  [dict create]
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
    dict set original_places  [$inst getName] [cell_place $inst]
}
set original_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set original_pins [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# Only the drivers of the clock nets named at the typical corner are changed.
proc larger_master {master} {
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> stem size fast suffix]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach candidate [[$master getLib] getMasters] {
        if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} [$candidate getName] -> other other_size - other_suffix]} {
            continue
        }
        if {$other ne $stem || $other_suffix ne $suffix || $other_size <= $size} {
            continue
        }
        set barred 0
        foreach pattern $::env(BACKEND_DONT_USE) {
            if {[string match $pattern [$candidate getName]]} {
                set barred 1
            }
        }
        if {$barred} {
            continue
        }
        if {$best eq "" || $other_size < $best_size} {
            set best $candidate
            set best_size $other_size
        }
    }
    return $best
}

proc net_slew_ps {net} {
    set scene [sta::find_scene $::typical]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [pin_slew_ps $pin $scene])}]
    }
    return $worst
}

# Each size is tried before the global router watches the block, because a
# cell that is swapped back would still have its nets routed again. A larger
# driver is kept only where it lowers the worst slew by the gain below, since
# on a long branch the wire sets the slew.
set choices {}
set unsized {}
foreach entry [slow_clock_nets] {
    lassign $entry slew net_name driver
    set net [$block findNet $net_name]
    if {$driver eq ""} {
        utl::warn FLW 260 [format "clock net %s is driven by a port, %.1f ps" $net_name $slew]
        continue
    }
    set original_master [$driver getMaster]
    set best ""
    set best_slew $slew
    set master $original_master
    for {set step 0} {$step < $::env(ECO_CLOCK_STEPS)} {incr step} {
        set master [larger_master $master]
        if {$master eq ""} {
            break
        }
        $driver swapMaster $master
        set trial [net_slew_ps $net]
        utl::info FLW 261 [format "%s on %s as %s: %.1f ps, %.1f ps as %s" [$driver getName] $net_name \
            [$master getName] $trial $slew [$original_master getName]]
        if {$best_slew - $trial >= $::env(ECO_CLOCK_MIN_GAIN)} {
            set best $master
            set best_slew $trial
        }
        if {$trial <= $::env(CLOCKS_SLEW_LIMIT_PS)} {
            break
        }
    }
    $driver swapMaster $original_master
    if {$best eq ""} {
        utl::warn FLW 253 [format "%s keeps %s, no larger cell gains %s ps on %s (%.1f ps)" [$driver getName] \
            [$original_master getName] $::env(ECO_CLOCK_MIN_GAIN) $net_name $slew]
        lappend unsized $net_name $driver $slew
        continue
    }
    lappend choices $driver $best
}

# Unchanged cells stay where they are. Every placed cell is locked for the
# change and released after legalization, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

remove_fillers
global_route -start_incremental -allow_congestion

set resized {}
foreach {driver master} $choices {
    utl::info FLW 254 "[$driver getName]: [[$driver getMaster] getName] to [$master getName]"
    $driver swapMaster $master
    lappend resized [$driver getName]
}

# Clock net split
# A net that no larger driver brings under the limit is cut in two across the
# longer side of its loads' box, as in the clock tree stage. The far half
# takes a copy of the driver on the same input net, placed beside the driver,
# so both halves keep the depth of the tree. signoff_8's first route left
# 122 um of a 10-load net on M3 and M4 (73.9 ps at TT), where a BUFx24 gained
# only 1.5 ps.
proc load_center {iterm axis} {
    set box [[$iterm getInst] getBBox]
    return [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}

set split {}
set clock_rule [$block findNonDefaultRule clock_spacing]
foreach {net_name driver slew} $unsized {
    set net   [$block findNet $net_name]
    set input [$driver findITerm A]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$input eq "NULL" || [llength $loads] < 2} {
        utl::warn FLW 285 [format "%s cannot be split, %d loads (%.1f ps)" $net_name [llength $loads] $slew]
        continue
    }
    set xs     [lmap iterm $loads {load_center $iterm 0}]
    set ys     [lmap iterm $loads {load_center $iterm 1}]
    set axis   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [load_center $iterm $axis]}]] {lindex $entry 0}]
    set cut    [expr {[llength $sorted] / 2}]
    set origin [lindex [$driver getLocation] $axis]
    set middle [load_center [lindex $sorted $cut] $axis]
    set far    [expr {$origin <= $middle ? [lrange $sorted $cut end] : [lrange $sorted 0 [expr {$cut - 1}]]}]

    set name   eco_clock_split_[expr {[llength $split] + 1}]
    set copy   [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    if {$clock_rule ne "NULL"} {
        $output setNonDefaultRule $clock_rule
    }
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    lappend split $name
    utl::info FLW 286 [format "%s split at %.1f ps, %d of %d loads to %s" $net_name $slew \
        [llength $far] [llength $loads] $name]
}

# ------------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ------------------------------------------------------------------------------
# Sign-off holds every pin to the library's own limits. Setup repair only
# resizes cells, so that no new net crosses the routed block. The new cells
# are timed without wires (EST-0027) until they are routed.
# The functional SDC holds scan_en at 0, which hides its tree from the slew
# repair, as at the global route. signoff_3 found two of its clock gate test
# enables over the limit (320.9 ps at SS), which this stage had not seen.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(BACKEND_HOLD_BUFFER_PCT)

# ------------------------------------------------------------------------------
# Legalization and wires
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_places $name] || [lindex [dict get $original_places $name] 0] ne [layout_of [$inst getMaster]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/check_placement.rpt

set changed 0
set swapped 0
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_masters $name] && [dict get $original_masters $name] eq [[$inst getMaster] getName] &&
        [dict get $original_places $name] eq [cell_place $inst]} {
        continue
    }
    incr changed
    if {[dict exists $original_places $name] && [dict get $original_places $name] eq [cell_place $inst]} {
        incr swapped
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net])} {
        dict set reroute $name $net
    }
}
set removed 0
dict for {name master} $original_masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

set destroyed 0
dict for {name net} $reroute {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}

global_route -end_incremental -allow_congestion -verbose

# Every net without wires is one for the router, and each must have a guide.
set unrouted 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
utl::info FLW 255 "$changed cells changed ($swapped in place, [llength $resized] clock drivers, [llength $split] clock nets split, $removed removed), wires of $destroyed nets destroyed, $unrouted nets to route"
if {[llength $unguided]} {
    utl::error FLW 256 "[llength $unguided] nets without wires have no global route, [lindex $unguided 0] first"
}
if {$unrouted > $::env(ECO_MAX_REROUTED_NETS)} {
    utl::error FLW 257 "$unrouted nets to route, more than $::env(ECO_MAX_REROUTED_NETS)"
}

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
# make sets ECO_ROUTE_ALL after a failed route of the changed nets. Every
# signal wire is then destroyed and the whole block is routed on its guides,
# as in releases 1.0 to 1.2.
if {$::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
            utl::error FLW 262 "[$net getName] has no global route to follow"
        }
    }
    utl::warn FLW 269 "every signal wire destroyed, the whole block is routed on its guides"
}

# Every other net keeps its wires. The router can stop on a pin that a moved
# or new neighbour has left without an access point (DRT-1231), on a net that
# the stage did not touch. That net loses its wires too, and the route is run
# again.
set estimate [slack_ps ss max]
set kept 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr kept
    }
}
utl::info FLW 263 [format "%d nets to route, %d keep their wires, setup %.1f ps at SS before the route" \
    $unrouted $kept $estimate]

set_thread_count $::env(ECO_DROUTE_THREADS)
set route_started [clock seconds]
set freed 0
for {set attempt 1} {1} {incr attempt} {
    set status [catch {tee -quiet -variable route_log [list detailed_route \
        -droute_end_iter $::env(ECO_END_ITERATION) \
        -output_drc $out/drc.rpt \
        -verbose 1]} message]
    set channel [open $out/detailed_route_$attempt.log w]
    puts $channel $route_log
    close $channel
    if {!$status} {
        break
    }

    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
    if {[llength $pins] == 0 || $attempt > $::env(ECO_ACCESS_RETRIES)} {
        utl::error FLW 264 "detailed route stopped on attempt $attempt: $message"
    }
    set freed_before $freed
    foreach pin [lsort -unique $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 265 "pin $pin of the router's message is not in the block"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            utl::warn FLW 266 "[$net getName] loses its wires, its pin $pin has no access point"
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    if {$freed == $freed_before} {
        utl::error FLW 268 "detailed route stopped on attempt $attempt at pins whose nets have no wires left"
    }
}
set violations [drt::detailed_route_num_drvs]
set route_time [expr {[clock seconds] - $route_started}]
set_thread_count $::env(BACKEND_THREADS)
utl::info FLW 267 "detailed route of $unrouted changed nets and $freed without access in $route_time s, $kept nets kept"

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------
# Extraction drops the router's patch wires from the database, which left
# run signoff_4 with 21,221 minimum-area markers on M2, so the database is
# written first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/$design.odb

extract_wires eco
set after [figures]
report_flow_timing $out
report_flow_cells $out

set report [open $out/eco.rpt w]
puts_figures $report routed $before "after ECO" $after
puts $report [format "%-34s %10d" "cells changed" $changed]
puts $report [format "%-34s %10d" "nets routed again" [expr {$unrouted + $freed}]]
puts $report [format "%-34s %10d" "nets without pin access" $freed]
puts $report [format "%-34s %10d" "nets with their wires kept" [expr {$kept - $freed}]]
puts $report [format "%-34s %10.1f" "setup at SS before the route, ps" $estimate]
puts $report [format "%-34s %10d s" "detailed route time" $route_time]
puts $report [format "%-34s %10d" "router violations" $violations]
puts $report [format "%-34s %10d s" "run time" [expr {[clock seconds] - $started}]]
close $report

utl::info FLW 258 [format "setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, slew violations %d to %d, clock pins over %s ps %d to %d, %d router violations" \
    [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before hold_ss] [dict get $after hold_ss] \
    [dict get $before hold_ff] [dict get $after hold_ff] [dict get $before slew] [dict get $after slew] \
    $::env(CLOCKS_SLEW_LIMIT_PS) [dict get $before clock] [dict get $after clock] $violations]

# As in the route stage, violations that the router leaves go to sign-off's
# routing check rather than stopping the flow.
if {$violations > 0} {
    utl::warn FLW 259 "$violations routing violations left after $::env(ECO_END_ITERATION) iterations, see $out/drc.rpt"
}
