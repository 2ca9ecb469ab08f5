# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)
set source $::env(FLOW_BUILD)/place/$design.odb
set out    $::env(FLOW_BUILD)/stitch
file mkdir $out

read_db $source
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells and ports
# ------------------------------------------------------------------------------
set lockup_master [$db findMaster $::env(STITCH_LOCKUP)]
set gate_master   [$db findMaster $::env(STITCH_GATE)]
if {$lockup_master eq "NULL" || $gate_master eq "NULL"} {
    utl::error FLW 110 "lockup latch $::env(STITCH_LOCKUP) or output gate $::env(STITCH_GATE) not in the libraries"
}

set enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    utl::error FLW 111 "no net on port $::env(SCAN_ENABLE)"
}
set enable_net [$enable getNet]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains != $::env(STITCH_CHAINS) || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL" ||
    [$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
    utl::error FLW 112 "found $chains scan_in ports, expected $::env(STITCH_CHAINS) with as many scan_out ports"
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    set start [$net getId]
    if {[info exists ::root_of($start)]} {
        return $::root_of($start)
    }
    set root ""
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$root ne "" || $driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    set ::root_of($start) $root
    return $root
}

proc inst_clock {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [string match -nocase *clk $name] && [$iterm getNet] ne "NULL"} {
            return [clock_root [$iterm getNet]]
        }
    }
    return ""
}

# Sequential cells that drive a net through at most depth combinational cells
proc fanin_sequentials {net depth} {
    set found {}
    set waiting [list $net $depth]
    array set seen {}
    while {[llength $waiting] > 0} {
        set waiting [lassign $waiting net left]
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            lappend found $inst
        } elseif {$left > 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend waiting [$iterm getNet] [expr {$left - 1}]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Flops whose D pin a net reaches through at most depth combinational cells
proc fanout_flops {net depth} {
    set found {}
    set waiting [list $net $depth]
    array set seen {}
    while {[llength $waiting] > 0} {
        set waiting [lassign $waiting net left]
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            } elseif {$left > 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet] [expr {$left - 1}]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(STITCH_FLOPS) [$master getName]]} {
        continue
    }
    foreach pin {SI SE QN CLK} {
        if {[$master findMTerm $pin] eq "NULL"} {
            utl::error FLW 113 "[$master getName] has no $pin pin"
        }
    }
    set domain [inst_clock $inst]
    if {$domain eq ""} {
        utl::error FLW 114 "no clock port found behind the clock pin of [$inst getName]"
    }
    set domain_of($inst) $domain
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
    utl::error FLW 115 "$flop_count scan flops for $chains chains"
}

set domains [lsort -unique [lmap inst $flops {set domain_of($inst)}]]
set first_clock $::env(STITCH_FIRST_CLOCK)
set domains [concat [lsearch -all -inline -exact $domains $first_clock] \
                    [lsearch -all -inline -not -exact $domains $first_clock]]
foreach domain $domains {
    set count 0
    foreach inst $flops {
        if {$domain_of($inst) eq $domain} {
            incr count
        }
    }
    utl::info FLW 116 "$count scan flops on $domain"
}

# ------------------------------------------------------------------------------
# Crossing captures
# ------------------------------------------------------------------------------
# A flop whose D cone reaches a register of the other clock captures a
# crossing. Where its QN feeds exactly one flop of its own clock, it is a
# glaze_sync first stage and that flop is its second stage. The second stage
# follows it on the chain, so the first stage still feeds only the next stage
# and no chain can end on it.
set depth $::env(STITCH_CONE_DEPTH)
set captures {}
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [fanin_sequentials $net $depth] {
        set clock [inst_clock $driver]
        if {$clock ne "" && $clock ne $domain_of($inst)} {
            lappend captures $inst
            break
        }
    }
}
foreach inst $captures {
    set capture($inst) 1
}

set paired 0
foreach inst $captures {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set next [fanout_flops $net $depth]
    if {[llength $next] != 1} {
        continue
    }
    set second [lindex $next 0]
    if {![info exists domain_of($second)] || $domain_of($second) ne $domain_of($inst) ||
        [info exists capture($second)] || [info exists second_of($second)] || [info exists first_of($second)]} {
        continue
    }
    set second_of($inst)  $second
    set first_of($second) $inst
    incr paired
}
utl::info FLW 117 "[llength $captures] crossing captures, $paired followed by their second stage"

# ------------------------------------------------------------------------------
# Chain units
# ------------------------------------------------------------------------------
# A unit is one flop, or a first stage with its second stage, and moves as a
# whole. A first stage should not take SI from a port or a lockup latch, and a
# capture without a second stage must not end a chain.
set units {}
foreach inst $flops {
    if {[info exists first_of($inst)]} {
        continue
    }
    set unit [llength $units]
    lassign [center $inst] unit_x($unit) unit_y($unit)
    set unit_domain($unit) $domain_of($inst)
    if {[info exists second_of($inst)]} {
        set unit_members($unit) [list $inst $second_of($inst)]
        set unit_no_start($unit) 1
        set unit_no_end($unit) 0
    } else {
        set unit_members($unit) [list $inst]
        set unit_no_start($unit) 0
        set unit_no_end($unit) [info exists capture($inst)]
    }
    lappend units $unit
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The die is cut into as many vertical slabs as there are chains, each with an
# equal share of the flops, and chain i takes slab i from the west. Every chain
# runs north on the west half of its slab and back south on the east half, so
# both of its ends lie by the south edge.
set by_x [lmap entry [lsort -integer -index 0 [lmap unit $units {list $unit_x($unit) $unit}]] {lindex $entry 1}]

set chain 0
set taken 0
foreach unit $by_x {
    lappend slab_units($chain) $unit
    incr taken [llength $unit_members($unit)]
    if {$chain < $chains - 1 && $taken >= round(($chain + 1) * $flop_count / double($chains))} {
        incr chain
    }
}
if {$chain != $chains - 1} {
    utl::error FLW 118 "flops filled [expr {$chain + 1}] of $chains slabs"
}

# Units of one half in bands of rows, alternating in x
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$::env(STITCH_BAND_ROWS) * $row_height}]

proc serpentine {units band north} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list [expr {$::unit_y($unit) / $band}] $::unit_x($unit) $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $keyed]

    set order {}
    set run {}
    set reverse 0
    set current ""
    foreach entry $keyed {
        lassign $entry row x unit
        if {$row ne $current && $current ne ""} {
            lappend order {*}[expr {$reverse ? [lreverse $run] : $run}]
            set run {}
            set reverse [expr {!$reverse}]
        }
        set current $row
        lappend run $unit
    }
    lappend order {*}[expr {$reverse ? [lreverse $run] : $run}]
    return $order
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Within a chain the flops of each clock stay together, those of the first
# clock nearest scan_in, so a chain changes clock at most once.
proc unit_free {unit} {
    return [expr {!$::unit_no_start($unit) && !$::unit_no_end($unit)}]
}

# Guarded unit at one end of a list traded with the nearest free one
proc trade_place {list_name index step} {
    upvar $list_name list
    set unit [lindex $list $index]
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $list]} {incr other $step} {
        if {[unit_free [lindex $list $other]]} {
            lset list $index [lindex $list $other]
            lset list $other $unit
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set keyed [lsort -integer -index 0 [lmap unit $slab_units($chain) {list $unit_x($unit) $unit}]]
    set half  [expr {[llength $keyed] / 2}]
    set west  [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east  [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    set path  [concat [serpentine $west $band 1] [serpentine $east $band 0]]

    set groups {}
    foreach domain $domains {
        set group {}
        foreach unit $path {
            if {$unit_domain($unit) eq $domain} {
                lappend group $unit
            }
        }
        if {[llength $group] == 0} {
            continue
        }
        set first [lindex $group 0]
        if {$unit_no_start($first) && ![trade_place group 0 1]} {
            utl::warn FLW 119 "first stage [[lindex $unit_members($first) 0] getName] takes SI from outside its clock on chain $chain"
        }
        lappend groups $group
    }

    set group [lindex $groups end]
    set last  [lindex $group end]
    if {$unit_no_end($last)} {
        if {![trade_place group [expr {[llength $group] - 1}] -1]} {
            utl::error FLW 133 "chain $chain can only end on crossing capture [[lindex $unit_members($last) 0] getName]"
        }
        lset groups end $group
    }
    set chain_groups($chain) $groups
    set chain_first($chain) [lindex $unit_members([lindex $groups 0 0]) 0]
    set chain_last($chain)  [lindex $unit_members([lindex $groups end end]) end]
}

# ------------------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------------------
# Until now scan_in drove nothing and scan_out hung on a tie cell, so the pin
# placer could leave them anywhere on their edge. Each pin is moved to the
# free track of its layer nearest the flop that it serves, with a free track
# on either side.
set die   [$block getDieArea]
set core  [$block getCoreArea]
set probe [lindex [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBoxes] 0]
set pin_layer [[$probe getTechLayer] getName]
set pin_center [expr {([$probe yMin] + [$probe yMax]) / 2}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]

set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin] && [[$box getTechLayer] getName] eq $pin_layer} {
                lappend edge_pins [list [$box xMin] [$box xMax]]
            }
        }
    }
}

set track_index 0
foreach x $tracks {
    set track_x($track_index) $x
    set track_taken($track_index) [expr {$x < [$core xMin] || $x > [$core xMax]}]
    foreach span $edge_pins {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set track_taken($track_index) 1
        }
    }
    incr track_index
}

proc free_track {x} {
    set best ""
    for {set index 1} {$index < [array size ::track_x] - 1} {incr index} {
        if {$::track_taken([expr {$index - 1}]) || $::track_taken($index) || $::track_taken([expr {$index + 1}])} {
            continue
        }
        if {$best eq "" || abs($::track_x($index) - $x) < abs($::track_x($best) - $x)} {
            set best $index
        }
    }
    if {$best eq ""} {
        utl::error FLW 137 "no free track left for a scan pin"
    }
    set ::track_taken($best) 1
    return $::track_x($best)
}

set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {port flop} [list scan_in $chain_first($chain) scan_out $chain_last($chain)] {
        set x [free_track [lindex [center $flop] 0]]
        place_pin -pin_name "$port\[$chain\]" -layer $pin_layer -force_to_die_boundary \
            -location [list [expr {$x / double($dbu)}] [expr {$pin_center / double($dbu)}]]
        set box [[$block findBTerm "$port\[$chain\]"] getBBox]
        set pin_x($port,$chain) [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y($port,$chain) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# ------------------------------------------------------------------------------
# Old port drivers
# ------------------------------------------------------------------------------
# Synthesis holds scan_out low with tie cells and leaves scan_in open. The
# ties go, with any other cell that drove only the port.
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            utl::error FLW 120 "the scan_out\[$chain\] net also feeds [[$iterm getInst] getName]"
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    set port_net($chain) $net

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            utl::error FLW 121 "scan_in\[$chain\] drives [[$iterm getInst] getName]"
        }
    }
    set in_net($chain) $net
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# New cells start at the centre of what they join and are legalized below.
proc place_between {inst x y} {
    set master [$inst getMaster]
    set core   [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth],  $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net  $in_net($chain)
    set last ""
    set order {}
    foreach group $chain_groups($chain) {

        # Lockup latch on the clock of the flop before it
        if {$last ne ""} {
            set name  "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            if {$latch eq "NULL"} {
                utl::error FLW 122 "cannot create $name"
            }
            [$latch findITerm D]   connect $net
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net

            lassign [center $last] x1 y1
            lassign [center [lindex $unit_members([lindex $group 0]) 0]] x2 y2
            place_between $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            lappend order $latch
            incr latches
        }

        foreach unit $group {
            foreach inst $unit_members($unit) {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
                set last $inst
                lappend order $inst
            }
        }
    }

    # Output gate beside its port
    set name "scan_out_gate_$chain"
    set gate [odb::dbInst_create $block $gate_master $name]
    if {$gate eq "NULL"} {
        utl::error FLW 123 "cannot create $name"
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $port_net($chain)
    place_between $gate $pin_x(scan_out,$chain) $pin_y(scan_out,$chain)
    set chain_order($chain) $order
}

# ------------------------------------------------------------------------------
# Supplies and legalization
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

# ------------------------------------------------------------------------------
# Chain check
# ------------------------------------------------------------------------------
# Each chain is traced back from its port through the database and must give
# the planned order, with a latch on the earlier clock wherever the clock
# changes.
array set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [net_driver $port_net($chain)]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $gate_master ||
        [[[$driver getInst] findITerm B] getNet] ne $enable_net} {
        utl::error FLW 124 "scan_out\[$chain\] is not gated by $::env(SCAN_ENABLE)"
    }
    set gate [$driver getInst]
    set net  [[$gate findITerm A] getNet]
    set traced {}
    while {$net ne $in_net($chain)} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength $traced] > $flop_count + $chains} {
            utl::error FLW 125 "chain $chain breaks after [llength $traced] cells"
        }
        set inst [$driver getInst]
        set traced [linsert $traced 0 $inst]
        if {[$inst getMaster] eq $lockup_master} {
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm SI] getNet]
        }
    }
    if {$traced ne $chain_order($chain)} {
        utl::error FLW 126 "chain $chain in the database differs from its planned order"
    }

    # Manhattan length from scan_in through every cell to the gate
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wire 0
    foreach inst [concat $traced [list $gate]] {
        lassign [center $inst] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    set chain_wire($chain) [expr {$wire / double([$block getDbUnitsPerMicron])}]

    set clock    ""
    set previous ""
    set chain_flops($chain)   0
    set chain_latches($chain) 0
    set chain_clocks($chain)  {}
    foreach inst $traced {
        if {[$inst getMaster] eq $lockup_master} {
            if {$previous eq "" || [$previous getMaster] eq $lockup_master ||
                [clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
                utl::error FLW 127 "[$inst getName] does not follow a flop of its own clock"
            }
            incr chain_latches($chain)
        } else {
            if {[info exists on_chain($inst)]} {
                utl::error FLW 128 "[$inst getName] sits on two chains"
            }
            set on_chain($inst) $chain
            set latched [expr {$previous ne "" && [$previous getMaster] eq $lockup_master}]
            if {$clock ne "" && ($domain_of($inst) ne $clock) != $latched} {
                utl::error FLW 129 "chain $chain meets [$inst getName] with the clock change and lockup latch out of step"
            }
            if {$domain_of($inst) ne $clock} {
                lappend chain_clocks($chain) $domain_of($inst)
            }
            set clock $domain_of($inst)
            incr chain_flops($chain)
        }
        set previous $inst
    }

    # Crossing captures inside the chain, each first stage before its second
    set last [lindex $traced end]
    if {[info exists capture($last)]} {
        utl::error FLW 135 "chain $chain ends on crossing capture [$last getName]"
    }
    foreach inst $traced next [lrange $traced 1 end] {
        if {[info exists second_of($inst)] && $next ne $second_of($inst)} {
            utl::error FLW 136 "first stage [$inst getName] is not followed by its second stage"
        }
    }
}
if {[array size on_chain] != $flop_count} {
    utl::error FLW 130 "[array size on_chain] of $flop_count scan flops on the chains"
}

# Sequential cells left off the chains
set others [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
        ![info exists on_chain($inst)] && $master ne $lockup_master} {
        dict incr others [$master getName]
    }
}
dict for {name count} $others {
    utl::info FLW 134 "$count $name left off the chains"
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths $chain_flops($chain)
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set mean     [expr {$flop_count / double($chains)}]
set spread   [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]

set report [open $out/chains.txt w]
puts $report "# chains.txt, generated by flow/scan_stitch.tcl from $source"
puts $report "#"
puts $report "# Every SDFH stage passes QN to the next SI, so a chain inverts once for each"
puts $report "# flop. Lockup latches and output gates do not invert and add no clock, so a"
puts $report "# bit leaves scan_out as many rising edges after it entered as the chain has"
puts $report "# flops, inverted where the polarity says so."
puts $report "#"
puts $report [format "# %-12s %8d" "scan flops" $flop_count]
puts $report [format "# %-12s %8d" "chains" $chains]
puts $report [format "# %-12s %8.1f" "mean length" $mean]
puts $report [format "# %-12s %7.2f%%" "spread" $spread]
puts $report [format "# %-12s %8d" "lockups" $latches]
puts $report "#"
puts $report [format "%-5s %6s %7s %-8s %-9s %8s %s" chain length latches polarity clocks wire_um "first last"]
for {set chain 0} {$chain < $chains} {incr chain} {
    set polarity [expr {$chain_flops($chain) % 2 ? "inverted" : "true"}]
    puts $report [format "%-5d %6d %7d %-8s %-9s %8.0f %s %s" $chain $chain_flops($chain) $chain_latches($chain) \
        $polarity [join $chain_clocks($chain) >] $chain_wire($chain) \
        [[lindex $chain_order($chain) 0] getName] [[lindex $chain_order($chain) end] getName]]
}
close $report

if {$spread > $::env(STITCH_BALANCE_PCT)} {
    utl::error FLW 131 [format "chain lengths spread %.2f %% about their mean, over %s %%" $spread $::env(STITCH_BALANCE_PCT)]
}
utl::info FLW 132 [format "%d chains of %d to %d flops (%.2f %% about the mean), %d lockup latches" \
    $chains $shortest $longest $spread $latches]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The chains are checked above on the bare ports, and their buffers go in
# only now. Each scan_in and scan_out gets its own buffer by its pin, and the
# 16 output gates take scan_en from one buffer amid them, behind the port's
# own buffer, instead of hanging on the port net across the south edge.
set buffer_master [$db findMaster $::env(STITCH_PORT_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net      $in_net($chain)
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_between $buffer $pin_x(scan_in,$chain) $pin_y(scan_in,$chain)
}

# The enable tree starts at the buffer that placement put on the port.
set enable_root $enable_net
foreach iterm [$enable_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set enable_root [[[$iterm getInst] findITerm Y] getNet]
    }
}

set gate_net    [odb::dbNet_create $block "scan_out_enable"]
set gate_buffer [odb::dbInst_create $block [$db findMaster $::env(STITCH_GATE_BUFFER)] "scan_out_enable_buffer"]
set sum_x 0
set sum_y 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $gate_net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
[$gate_buffer findITerm A] connect $enable_root
[$gate_buffer findITerm Y] connect $gate_net
place_between $gate_buffer [expr {$sum_x / $chains}] [expr {$sum_y / $chains}]

# Each output gate drives its port through a buffer of its own.
for {set chain 0} {$chain < $chains} {incr chain} {
    set gate  [$block findInst "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] disconnect
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net($chain)
    place_between $buffer $pin_x(scan_out,$chain) $pin_y(scan_out,$chain)
}

global_connect
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
utl::info FLW 133 "$chains scan_in and scan_out buffers, scan_out gates fed from [$enable_root getName] through scan_out_enable_buffer"

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
# Taps and other cells without signal pins stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}

write_db $out/$design.odb
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v
