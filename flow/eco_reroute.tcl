# ==============================================================================
# eco_reroute.tcl
# New wires for the nets at the ECO route's violations
# ==============================================================================

set_thread_count $::env(BACKEND_THREADS)
set design  $::env(DESIGN_NAME)
set out     $::env(FLOW_BUILD)/reroute
set started [clock seconds]
file mkdir $out

read_db $::env(REROUTE_INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets at the violations
# ------------------------------------------------------------------------------
# The ECO stage's router keeps every wire that it reads, so a violation
# between a new wire and a kept one stays through all of its iterations
# (77 of them in run eco_9). Every signal net named at a violation loses its
# wires here and is routed again on its guides, in a session without
# extraction.
if {![file exists $::env(REROUTE_DRC)]} {
    utl::error FLW 290 "no violation report $::env(REROUTE_DRC)"
}
set channel [open $::env(REROUTE_DRC) r]
set report  [read $channel]
close $channel

set names {}
set markers 0
foreach line [split $report \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr markers
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend names $name
        }
    } elseif {[regexp {^\s*srcs} $line]} {
        utl::error FLW 291 "unread line of the violation report: $line"
    }
}

set freed 0
set held  0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 292 "net $name of the violation report is not in the block"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        incr held
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 293 "$name has no global route to follow"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
utl::info FLW 294 "$markers violations of the ECO route, wires of $freed nets destroyed, $held supply nets kept"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop on a pin that its new wires have left without an access
# point (DRT-1231). That pin's net loses its wires too, and the route is run
# again, as in the ECO stage.
set violations 0
if {$freed > 0} {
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

        set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
        if {[llength $pins] == 0 || $attempt > $::env(ECO_ACCESS_RETRIES)} {
            utl::error FLW 287 "detailed route stopped on attempt $attempt: $message"
        }
        set freed_before $freed
        foreach pin [lsort -unique $pins] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 288 "pin $pin of the router's message is not in the block"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                utl::warn FLW 289 "[$net getName] loses its wires, its pin $pin has no access point"
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        if {$freed == $freed_before} {
            utl::error FLW 297 "detailed route stopped on attempt $attempt at pins whose nets have no wires left"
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

set report [open $out/reroute.rpt w]
puts $report [format "%-34s %10d" "violations of the ECO route" $markers]
puts $report [format "%-34s %10d" "nets routed again" $freed]
puts $report [format "%-34s %10d" "router violations" $violations]
puts $report [format "%-34s %10d s" "run time" [expr {[clock seconds] - $started}]]
close $report

if {$violations > 0} {
    utl::warn FLW 295 "$violations routing violations left after $::env(ECO_END_ITERATION) iterations, see $out/drc.rpt"
}
utl::info FLW 296 "$freed nets routed again, $violations router violations left"
