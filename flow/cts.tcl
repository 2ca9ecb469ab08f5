# ==============================================================================
# cts.tcl
# Clock trees, macro clock taps and repair
# ==============================================================================

source flow/libs.tcl
source flow/reports.tcl

set_thread_count $::env(BACKEND_THREADS)
set design $::env(DESIGN_NAME)
set out    $::env(FLOW_BUILD)/cts
file mkdir $out

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------
read_db $::env(CTS_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

define_corners ss ff
read_flow_libraries SS $::env(BACKEND_VTS) ss
read_flow_libraries FF $::env(BACKEND_VTS) ff
read_sdc $::env(DESIGN_SDC)

source $::env(WIRE_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_dont_use $::env(BACKEND_DONT_USE)

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on the tree of the clock gates, which clocks
# them well ahead of the registers. Their clock pins leave the net here and
# are fed from the finished tree beside them.
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net_ids [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_net_ids [$net getId] 1
}

set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_net_ids [$net getId]]} {
            lappend macro_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
utl::info FLW 201 "[llength $macro_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Tree walks and edits
# ------------------------------------------------------------------------------
# Clock pins below a net through tree buffers only, so never behind a gate
proc tree_sinks {root} {
    set sinks {}
    set nets  [list $root]
    set seen  [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Every net of a clock's tree, behind its gates too
proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

# Register and macro clock pins of a net, and whether it feeds anything else
proc net_registers {net} {
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            set leaf 0
        } else {
            lappend registers $iterm
        }
    }
    return [list $registers $leaf]
}

# Groups of registers that one pin can delay, each as {pin registers}. A group
# holds the registers of one leaf net, and its pin is the input of the buffer
# or clock gate that drives that net.
proc leaf_groups {root} {
    set groups {}
    foreach net [tree_nets $root] {
        lassign [net_registers $net] registers leaf
        if {!$leaf || [llength $registers] == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                continue
            }
            set input [$driver findITerm A]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set input [$driver findITerm CLK]
            }
            if {$input ne "NULL"} {
                lappend groups [list $input $registers]
            }
        }
    }
    return $groups
}

proc arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Driver of a net, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# New buffer between a net and some of its pins
proc hang_buffer {pins net master name {type CLOCK}} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $type
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $output
    }
    return $buffer
}

# Next size of a clock driver's own kind and threshold flavour, or NULL at
# the largest. The wire repair's buffers come in both flavours.
proc next_size {master} {
    if {![regexp {^(.*)_(S?L)$} [$master getName] -> base flavour]} {
        return NULL
    }
    foreach sizes [list $::env(CTS_LEAF_GATES) $::env(CTS_SIZES)] {
        set index [lsearch -exact $sizes $base]
        if {$index >= 0 && $index + 1 < [llength $sizes]} {
            return [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_$flavour]
        }
    }
    return NULL
}

proc pin_slew {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# Every clock driver whose net is over the slew limit at SS takes the next
# size of its kind, until none is over or none can grow
proc size_drivers {} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 6} {incr pass} {
        estimate_parasitics -placement
        set resized 0
        set worst   0.0
        foreach clock [all_clocks] {
            set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
            foreach net [tree_nets $root] {
                set driver [net_driver $net]
                if {$driver eq "NULL"} {
                    continue
                }
                set slew 0.0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        set slew [expr {max($slew, [pin_slew $iterm])}]
                    }
                }
                set worst [expr {max($worst, $slew)}]
                if {$slew > $::env(CTS_MAX_SLEW) && [set larger [next_size [$driver getMaster]]] ne "NULL"} {
                    $driver swapMaster $larger
                    incr resized
                }
            }
        }
        utl::info FLW 209 [format "size pass %d: worst clock slew %.1f ps at SS, %d drivers made larger" \
            $pass $worst $resized]
        if {$resized == 0} {
            return
        }
    }
}

# A tree net that is still over the slew limit with its driver at the
# largest size is cut in two across the longer side of its loads' box. The
# half away from the driver takes a copy of the driver on the same input net,
# so both halves keep the depth of the tree. The copy stands beside the
# driver, because placed among its loads it lengthened the input net, whose
# driver was at the largest size too (78.4 ps at SS).
proc split_slow_nets {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set split 0
    foreach clock [all_clocks] {
        set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
        foreach net [tree_nets $root] {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [next_size [$driver getMaster]] ne "NULL"} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] < 4} {
                continue
            }
            set slew 0.0
            foreach iterm $loads {
                set slew [expr {max($slew, [pin_slew $iterm])}]
            }
            if {$slew <= $::env(CTS_MAX_SLEW)} {
                continue
            }

            set xs     [lmap pin $loads {lindex [pin_center $pin] 0}]
            set ys     [lmap pin $loads {lindex [pin_center $pin] 1}]
            set axis   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lmap entry [lsort -integer -index 1 [lmap pin $loads {list $pin [lindex [pin_center $pin] $axis]}]] {lindex $entry 0}]
            set cut    [expr {[llength $sorted] / 2}]
            set lower  [lrange $sorted 0 [expr {$cut - 1}]]
            set upper  [lrange $sorted $cut end]
            set origin [lindex [center [$driver getBBox]] $axis]
            set middle [lindex [pin_center [lindex $sorted $cut]] $axis]
            set far    [expr {$origin <= $middle ? $upper : $lower}]

            incr ::split_count
            set copy [hang_buffer $far [[$driver findITerm A] getNet] [$driver getMaster] clock_split_$::split_count]
            $copy setLocation {*}[$driver getLocation]
            $copy setPlacementStatus PLACED
            utl::info FLW 210 [format "%s split at %.1f ps, %d of %d loads to %s" [$net getName] $slew \
                [llength $far] [llength $loads] [$copy getName]]
            incr split
        }
    }
    return $split
}
set split_count 0

# A chain of delay buffers right before a pin, placed by its cell
proc delay_pin {pin count {type CLOCK}} {
    set place [[$pin getInst] getLocation]
    for {set k 0} {$k < $count} {incr k} {
        set buffer [hang_buffer [list $pin] [$pin getNet] $::delay_master "delay_buffer_$::delay_count" $type]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set pin [$buffer findITerm A]
        incr ::delay_count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Leaf groups
# ------------------------------------------------------------------------------
# Clock pins are cut across the longer side of their box into as many groups
# as their count needs, and a group whose box is still too wide is cut again.
# A smaller group may spread wider, up to twice the span, for the same load.
proc pin_center {pin} {
    return [center [[$pin getInst] getBBox]]
}

proc leaf_split {pins} {
    set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_center $pin] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count  [expr {([llength $pins] + $::env(CTS_LEAF_SIZE) - 1) / $::env(CTS_LEAF_SIZE)}]
    set span   [expr {min(2.0, sqrt(double($::env(CTS_LEAF_SIZE)) / [llength $pins])) * $::leaf_span}]
    if {$count == 1 && $width + $height <= $span} {
        return [list $pins]
    }
    set count  [expr {max($count, 2)}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_center $pin] $axis]}]]
    set cut    [expr {int(round([llength $sorted] * ($count / 2) / double($count)))}]
    set lower  [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
    set upper  [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
    return [concat [leaf_split $lower] [leaf_split $upper]]
}

proc place_at_center {inst pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_center $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $pins] - [$master getWidth] / 2}] \
        [expr {$y / [llength $pins] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock gates at their leaves
# ------------------------------------------------------------------------------
# Every register hangs one driver below the trunk: its own clock gate, or a
# leaf buffer when it is ungated. A gate whose registers spread wider than one
# leaf is cloned, one copy for each group, beside the group. The clones share
# the enable and test enable of the gate.
set leaf_span   [expr {$::env(CTS_LEAF_SPAN) * $dbu}]
set gate_master [$db findMaster [lindex $::env(CTS_LEAF_GATES) 0]_L]
set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set leaf_nets   {}
set clone_count 0
set leaf_count  0

foreach clock [all_clocks] {
    set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    set ungated {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend ungated $iterm
            continue
        }

        set gated_net [[$inst findITerm GCLK] getNet]
        set pins [lmap pin [$gated_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set groups [leaf_split $pins]
        $inst swapMaster $gate_master
        place_at_center $inst [lindex $groups 0]
        lappend leaf_nets $gated_net

        set index 0
        foreach group [lrange $groups 1 end] {
            set clone [odb::dbInst_create $block $gate_master "[$inst getName]_leaf_[incr index]"]
            foreach name {CLK ENA SE} {
                [$clone findITerm $name] connect [[$inst findITerm $name] getNet]
            }
            set clone_net [odb::dbNet_create $block "[$gated_net getName]_leaf_$index"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach pin $group {
                $pin disconnect
                $pin connect $clone_net
            }
            place_at_center $clone $group
            lappend leaf_nets $clone_net
            incr clone_count
        }
    }

    foreach group [expr {[llength $ungated] ? [leaf_split $ungated] : {}}] {
        set buffer [hang_buffer $group $root $leaf_master "clock_leaf_buffer_$leaf_count"]
        place_at_center $buffer $group
        lappend leaf_nets [[$buffer findITerm Y] getNet]
        incr leaf_count
    }
}
utl::info FLW 208 "$clone_count clock gate clones and $leaf_count leaf buffers, [llength $leaf_nets] leaf nets"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The builder sees only the leaf drivers, and the leaf nets are kept from it,
# since it would start each of them with a root buffer of its own. The nets
# are handed over one by one, because set_cts_config -skip_nets takes get_nets
# patterns, which miss the escaped brackets in the gates' net names. Dummy
# loads are left out because the builder finds no master for its dummy
# inverter once two corners are loaded (CTS-0118). Its own non-default rule is
# off, because routing assigns one rule to every clock net.
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
foreach net $leaf_nets {
    cts::set_skip_clock_nets $net
}
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -dont_use_dummy_load

# The builder's own wire repair allows 150 um between buffers, over which a
# branch reached 140 ps of slew at SS. Branches are cut shorter here.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)

# The SDC drives each clock port with a BUFx2, and the wire from the clk pin
# to the root buffer in the middle of the core is over 70 um long, so every
# root is fed through a buffer beside its pin.
set port_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set core        [$block getCoreArea]
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    set root [$port getNet]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [hang_buffer $loads $root $port_master "[$port getName]_port_buffer"]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------
# Each macro gets a buffer by its clock pin, fed from the branch net nearest
# to it: the input net of a register's leaf buffer, or a clock gate's own
# clock net. The branch balance below counts it like a register.
set tap_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set offset     [expr {round($::env(CTS_MACRO_OFFSET) * $dbu)}]

set index 0
foreach entry $macro_pins {
    lassign $entry pin root
    lassign [center [$pin getBBox]] pin_x pin_y

    set nearest ""
    set nearest_distance 0
    foreach sink [tree_sinks $root] {
        lassign [center [[$sink getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $sink
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 200 "no clock pin left on [$root getName] to tap for [[$pin getInst] getName]"
    }

    set tap [$nearest getNet]
    if {![string match ICG* [[[$nearest getInst] getMaster] getName]]} {
        foreach iterm [$tap getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
                set tap [[$driver findITerm A] getNet]
            }
        }
    }
    set buffer [hang_buffer [list $pin] $tap $tap_master "macro_clock_buffer_$index"]

    # Beside the macro edge that holds the pin, in its channel
    set macro_box [[$pin getInst] getBBox]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - $offset - [$tap_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    $buffer setLocation $x [expr {$pin_y - [$tap_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    utl::info FLW 202 [format "%s/%s tapped from %s, %.1f um from %s" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [$tap getName] \
        [expr {$nearest_distance / double($dbu)}] [[$nearest getInst] getName]]
    incr index
}

# ------------------------------------------------------------------------------
# Driver sizes
# ------------------------------------------------------------------------------
# The limit lies well under the specification's 60 ps at TT, since routed
# leaf nets came out up to 35 ps slower than their estimates in signoff_1.
# Gates grow only within sizes of one input load, so that the trunk that was
# built for them keeps its own slew.
set_propagated_clock [all_clocks]
size_drivers
for {set pass 1} {$pass <= 2 && [split_slow_nets] > 0} {incr pass} {
    size_drivers
}

# Clock gate clones and moved gates lengthen their enable nets
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Port registers and early branches
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival of all registers, and the
# specification holds every port register within 50 ps of it. A late leaf of
# port registers is moved up one level of the trunk. Any branch whose clock
# pins, macro taps included, all arrive early is delayed at its top, one
# BUFx2 for each step that its mean lies before the median. The trunk's long
# wire repair leaves some branches a buffer deeper than others, and one chain
# above such a branch replaces one chain for each of its leaves.
set port_registers [dict create]
foreach inst [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $inst] 1
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $inst] 1
}

proc on_port_path {registers} {
    foreach register $registers {
        if {[dict exists $::port_registers [string map {\\ {}} [[$register getInst] getName]]]} {
            return 1
        }
    }
    return 0
}

# A pin moved past the tree buffer that drives it
proc move_up {pin} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    $pin disconnect
    $pin connect [[$driver findITerm A] getNet]
    return 1
}

# Output net of a tree buffer or gate, else NULL
proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $master]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

# Arrivals of the clock pins below a net, from the pass's own table
proc arrivals_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [tree_output [$iterm getInst]]
        if {$output ne "NULL"} {
            lappend found {*}[arrivals_below $output]
        } elseif {[dict exists $::arrivals $iterm]} {
            lappend found [dict get $::arrivals $iterm]
        }
    }
    return $found
}

# Delay chains at the highest tree pins whose clock pins are all early
proc delay_early {net target} {
    set added 0
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        set output [tree_output [$iterm getInst]]
        if {$output eq "NULL"} {
            continue
        }
        set below [arrivals_below $output]
        if {[llength $below] == 0} {
            continue
        }
        set mean  [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
        set count [expr {int(($target - $mean) / $::env(CTS_BALANCE_STEP))}]
        if {$target - [tcl::mathfunc::max {*}$below] > $::env(CTS_BALANCE_TOLERANCE) && $count >= 1} {
            incr added [delay_pin $iterm $count]
        } else {
            incr added [delay_early $output $target]
        }
    }
    return $added
}

set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
set delay_count  0

for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
    estimate_parasitics -placement
    foreach clock [all_clocks] {
        set name [get_full_name [get_property $clock sources]]
        set root [[$block findBTerm $name] getNet]

        set arrivals [dict create]
        set means    {}
        foreach group [leaf_groups $root] {
            lassign $group head registers
            set times [lmap register $registers {arrival $register}]
            foreach register $registers time $times {
                dict set arrivals $register $time
            }
            lappend means [list $head [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $registers]
        }
        set all        [lsort -real [dict values $arrivals]]
        set clock_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        if {$pass == 1} {
            set target($name) [lindex $all [expr {int($::env(CTS_BALANCE_PERCENTILE) / 100.0 * ([llength $all] - 1))}]]
        }

        set advanced 0
        foreach entry $means {
            lassign $entry head mean registers
            if {$mean - $clock_mean > $::env(CTS_PORT_TOLERANCE) && [on_port_path $registers]} {
                incr advanced [move_up $head]
            }
        }
        set added [delay_early $root $target($name)]
        utl::info FLW 205 [format "balance pass %d, %s: %d leaves, mean %.1f ps, target %.1f ps, %d moved up, %d delay buffers" \
            $pass $name [llength $means] $clock_mean $target($name) $advanced $added]
    }
}

# A delay buffer drives the tree buffer or gate that it delays, and a weak one
# before a large input is over the limit again.
size_drivers
for {set pass 1} {$pass <= 2 && [split_slow_nets] > 0} {incr pass} {
    size_drivers
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
check_placement

# Scan chains along the clock leaves
source flow/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Timing with the tree
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, which exists only
# now, so the SDC is read again. The wires are estimated first, because the
# reference register is picked on them, and again after the output loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

report_cts -out_file $out/cts.rpt
report_clock_skew -scenes ss > $out/clock_tree.rpt
report_clock_latency -scenes ss >> $out/clock_tree.rpt
report_clock_skew -scenes ff >> $out/clock_tree.rpt
report_clock_latency -scenes ff >> $out/clock_tree.rpt

utl::info FLW 203 [format "before repair: setup %.1f ps (total %.0f) at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [slack_ps ss max] [tns_ps ss max] [slack_ps ss min] [slack_ps ff min]]

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Most SI hops between leaves need a hold buffer, which brings repair close
# to its default cap of 20% more instances, so the cap is raised.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(BACKEND_HOLD_BUFFER_PCT)

# ------------------------------------------------------------------------------
# Hold left after repair
# ------------------------------------------------------------------------------
# repair_timing can stop with endpoints still short (RSZ-0064), port inputs
# and SI hops between chain neighbours on different leaves. Each gets
# a chain of delay buffers right before its pin, one per step of the delay
# that it lacks at FF, where its setup slack at SS has room for the chain.
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set added 0

    # The paths go stale with any other timing query or edit, so they are
    # read out first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(CTS_HOLD_MARGIN)] {
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set short_pins {}
    foreach entry $endpoints {
        lassign $entry endpoint slack
        set pin [sta::sta_to_db_pin $endpoint]
        if {$pin ne "NULL"} {
            lappend short_pins [list $pin [expr {$::env(CTS_HOLD_MARGIN) - $slack}] [get_property $endpoint slack_max]]
        }
    }

    foreach entry $short_pins {
        lassign $entry pin short room
        set count [expr {int(ceil($short / $::env(CTS_HOLD_STEP)))}]
        if {$room < $count * $::env(CTS_BALANCE_STEP) + $::env(CTS_SETUP_MARGIN)} {
            continue
        }
        incr added [delay_pin $pin $count SIGNAL]
    }
    utl::info FLW 207 "hold pass $pass: [llength $short_pins] endpoints short, $added delay buffers"
}

detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

estimate_parasitics -placement
utl::info FLW 204 [format "after repair: setup %.1f ps (total %.0f) at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [slack_ps ss max] [tns_ps ss max] [slack_ps ss min] [slack_ps ff min]]

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------
report_flow_timing $out
report_flow_cells $out

global_connect
write_db $out/tree.odb
