# ==============================================================================
# eco_slew.tcl
# Slew repair of the rerouted database by load splits
# ==============================================================================

source flow/libs.tcl
source flow/reports.tcl

set_thread_count $::env(BACKEND_THREADS)
set design  $::env(DESIGN_NAME)
set out     $::env(FLOW_BUILD)/slew
set started [clock seconds]
file mkdir $out

read_db $::env(SLEW_INPUT)
set block [ord::get_db_block]

source flow/eco_timing.tcl
time_routed_wires rerouted $::env(SLEW_SPEF)

# ------------------------------------------------------------------------------
# Pins over their limit
# ------------------------------------------------------------------------------
# The ECO stage times the nets of its own buffers without wires, and their
# routed wires can end over the limit. In signoff_8 a scan_en branch of 63
# clock gate test enables, behind a BUFx24 of that repair, read 139 ps on
# the placement estimate and 339 ps at FF on its routed wires (9.9 kohm over
# about 170 um). The functional SDC holds scan_en at 0, so the case is
# lifted here as in the ECO stage's repair.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_check_types -max_slew -violators > $out/slew_before.rpt

set channel [open $out/slew_before.rpt r]
set lines   [split [read $channel] \n]
close $channel

set nets [dict create]
set pins 0
foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
        utl::error FLW 300 "unread line of the slew report: $line"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    dict set nets [$net getName] $net
    incr pins
}
utl::info FLW 301 "$pins pins over their slew limit on [dict size $nets] nets"

# ------------------------------------------------------------------------------
# Load split
# ------------------------------------------------------------------------------
# On such a net the wire, not the driver, sets the slew. Its loads are cut in
# two across the longer side of their box, and the half away from the driver
# takes a new buffer at its centre, which halves the wire behind each pin.
proc load_center {iterm axis} {
    set box [[$iterm getInst] getBBox]
    return [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

remove_fillers
global_route -start_incremental -allow_congestion

set buffer [[ord::get_db] findMaster $::env(SLEW_SPLIT_BUFFER)]
if {$buffer eq "NULL"} {
    utl::error FLW 302 "no cell $::env(SLEW_SPLIT_BUFFER)"
}

set split {}
dict for {net_name net} $nets {
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1 || [llength $loads] < 2} {
        utl::error FLW 303 "$net_name cannot be split, [llength $driver] drivers and [llength $loads] loads"
    }
    set xs     [lmap iterm $loads {load_center $iterm 0}]
    set ys     [lmap iterm $loads {load_center $iterm 1}]
    set axis   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [load_center $iterm $axis]}]] {lindex $entry 0}]
    set cut    [expr {[llength $sorted] / 2}]
    set origin [load_center [lindex $driver 0] $axis]
    set middle [load_center [lindex $sorted $cut] $axis]
    set far    [expr {$origin <= $middle ? [lrange $sorted $cut end] : [lrange $sorted 0 [expr {$cut - 1}]]}]

    set name   eco_slew_split_[expr {[llength $split] + 1}]
    set copy   [odb::dbInst_create $block $buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $far {load_center $iterm 0}]]] / [llength $far])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap iterm $far {load_center $iterm 1}]]] / [llength $far])}]
    $copy setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
    $copy setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend split $name
    utl::info FLW 304 [format "%s split, %d of %d loads to %s at (%.1f, %.1f) um" $net_name [llength $far] \
        [llength $loads] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Legalization and route
# ------------------------------------------------------------------------------
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/check_placement.rpt

global_route -end_incremental -allow_congestion -verbose

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 305 "[$net getName] has no global route to follow"
    }
    lappend unrouted [$net getName]
}
utl::info FLW 306 "[llength $split] nets split, [llength $unrouted] nets to route"

# As in the ECO stage, a net whose pin the new wires leave without an access
# point (DRT-1231) loses its wires and the route is run again.
set violations 0
set freed 0
if {[llength $unrouted]} {
    set_thread_count $::env(ECO_DROUTE_THREADS)
    for {set attempt 1} {1} {incr attempt} {
        set status [catch {tee -quiet -variable route_log [list detailed_route \
            -droute_end_iter $::env(ECO_END_ITERATION) \
            -output_drc $out/drc.rpt \
            -verbose 1]} message]
        set channel [open $out/detailed_route_$attempt.rpt w]
        puts $channel $route_log
        close $channel
        if {!$status} {
            break
        }

        set access [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
        if {[llength $access] == 0 || $attempt > $::env(ECO_ACCESS_RETRIES)} {
            utl::error FLW 307 "detailed route stopped on attempt $attempt: $message"
        }
        set freed_before $freed
        foreach pin [lsort -unique $access] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 308 "pin $pin of the router's message is not in the block"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                utl::warn FLW 309 "[$net getName] loses its wires, its pin $pin has no access point"
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        if {$freed == $freed_before} {
            utl::error FLW 310 "detailed route stopped on attempt $attempt at pins whose nets have no wires left"
        }
    }
    set violations [drt::detailed_route_num_drvs]
    set_thread_count $::env(BACKEND_THREADS)
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/$design.odb

set report [open $out/slew.rpt w]
puts $report [format "%-34s %10d" "pins over their slew limit" $pins]
puts $report [format "%-34s %10d" "nets split" [llength $split]]
puts $report [format "%-34s %10d" "nets routed" [expr {[llength $unrouted] + $freed}]]
puts $report [format "%-34s %10d" "nets without pin access" $freed]
puts $report [format "%-34s %10d" "router violations" $violations]
puts $report [format "%-34s %10d s" "run time" [expr {[clock seconds] - $started}]]
close $report

if {$violations > 0} {
    utl::warn FLW 311 "$violations routing violations left after $::env(ECO_END_ITERATION) iterations, see $out/drc.rpt"
}
utl::info FLW 312 "[llength $split] nets split and [expr {[llength $unrouted] + $freed}] routed, $violations router violations left"
