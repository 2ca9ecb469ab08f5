# ==============================================================================
# scan_reorder.tcl
# Scan chains re-ordered along the clock leaves
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells and ports
# ------------------------------------------------------------------------------
set lockup_master [$db findMaster $::env(STITCH_LOCKUP)]
set gate_master   [$db findMaster $::env(STITCH_GATE)]
if {$lockup_master eq "NULL" || $gate_master eq "NULL"} {
    utl::error FLW 150 "lockup latch $::env(STITCH_LOCKUP) or output gate $::env(STITCH_GATE) not in the libraries"
}

set chains $::env(STITCH_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
            utl::error FLW 151 "no net on port $port"
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Clock port behind a net, through the tree's buffers and clock gates
proc clock_port {net} {
    set start [$net getId]
    if {[info exists ::clock_port_of($start)]} {
        return $::clock_port_of($start)
    }
    set root ""
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        set driver [driver_pin $net]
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
    set ::clock_port_of($start) $root
    return $root
}

proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match -nocase *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            return [clock_port [$iterm getNet]]
        }
    }
    return ""
}

proc fanin_registers {net depth} {
    set found {}
    set waiting [list $net $depth]
    array set seen {}
    while {[llength $waiting] > 0} {
        set waiting [lassign $waiting net left]
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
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
            if {[is_register $inst]} {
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

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of a chain from its scan_in buffer to its output gate, traced back
# from the scan_out port through SI pins and latch D pins
proc trace_chain {chain limit} {
    set block [ord::get_db_block]
    set driver [driver_pin [[$block findBTerm "scan_out\[$chain\]"] getNet]]

    # The stitch puts a buffer between the output gate and its port.
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(STITCH_PORT_BUFFER)} {
        set driver [driver_pin [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $::gate_master} {
        utl::error FLW 152 "scan_out\[$chain\] is not driven by a $::env(STITCH_GATE) output gate"
    }
    set gate [$driver getInst]
    set net  [[$gate findITerm A] getNet]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    while {1} {
        if {$net eq "NULL"} {
            utl::error FLW 153 "chain $chain breaks at an open pin [llength $cells] cells before its end"
        }
        set driver [driver_pin $net]
        if {$driver eq "NULL" || [llength $cells] > $limit} {
            utl::error FLW 153 "chain $chain breaks at net [$net getName] [llength $cells] cells before its end"
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] eq $in_net} {
            return [list $inst $cells $gate]
        }
        if {[$inst getMaster] eq $::lockup_master} {
            set net [[$inst findITerm D] getNet]
        } elseif {[string match $::env(STITCH_FLOPS) [[$inst getMaster] getName]]} {
            set net [[$inst findITerm SI] getNet]
        } else {
            utl::error FLW 154 "chain $chain passes through [$inst getName], neither a scan flop nor a lockup latch"
        }
        set cells [linsert $cells 0 $inst]
    }
}

# Manhattan length from the scan_in pin through every cell to the gate
proc path_length {chain cells} {
    set block [ord::get_db_block]
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wire 0
    foreach inst $cells {
        lassign [cell_center $inst] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    return [expr {$wire / double([$block getDbUnitsPerMicron])}]
}

proc leaf_hops {cells} {
    set same 0
    foreach inst $cells next [lrange $cells 1 end] {
        if {$next ne "" && [[$inst findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
            incr same
        }
    }
    return $same
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(STITCH_FLOPS) [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]

set old_wire 0.0
set old_same 0
set old_hops 0
set old_latches {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain [expr {$flop_count + $chains}]] in_buffer($chain) cells gate
    set in_net($chain) [[$in_buffer($chain) findITerm Y] getNet]
    set old_wire [expr {$old_wire + [path_length $chain [concat [list $in_buffer($chain)] $cells [list $gate]]]}]
    incr old_same [leaf_hops $cells]
    incr old_hops [expr {[llength $cells] - 1}]
    foreach inst $cells {
        if {[$inst getMaster] eq $lockup_master} {
            lappend old_latches $inst
        } else {
            set on_old_chain($inst) $chain
        }
    }
}
if {[array size on_old_chain] != $flop_count} {
    utl::error FLW 155 "[array size on_old_chain] of $flop_count scan flops on the stitched chains"
}
utl::info FLW 156 [format "stitched chains: %d of %d hops on one clock leaf, %d lockup latches, %.0f um" \
    $old_same $old_hops [llength $old_latches] $old_wire]

# ------------------------------------------------------------------------------
# Crossing captures
# ------------------------------------------------------------------------------
# The stitch's own rule. A flop whose D cone reaches a register of the other
# clock captures a crossing, and where its QN feeds exactly one flop of its
# own clock, that flop is its second stage and follows it on the chain.
foreach inst $flops {
    set domain_of($inst) [register_clock $inst]
    if {$domain_of($inst) eq ""} {
        utl::error FLW 157 "no clock port found behind the clock pin of [$inst getName]"
    }
}

set depth $::env(STITCH_CONE_DEPTH)
set captures {}
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [fanin_registers $net $depth] {
        set clock [register_clock $driver]
        if {$clock ne "" && $clock ne $domain_of($inst)} {
            lappend captures $inst
            set capture($inst) 1
            break
        }
    }
}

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
}
utl::info FLW 172 "[llength $captures] crossing captures, [array size second_of] followed by their second stage"

# ------------------------------------------------------------------------------
# Units and leaves
# ------------------------------------------------------------------------------
# A unit is one flop, or a first stage with its second stage, and its leaf is
# the clock net of its first flop.
set units {}
foreach inst $flops {
    if {[info exists first_of($inst)]} {
        continue
    }
    set unit [llength $units]
    lassign [cell_center $inst] unit_x($unit) unit_y($unit)
    set unit_domain($unit) $domain_of($inst)
    set unit_leaf($unit)   [[[$inst findITerm CLK] getNet] getId]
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
    lappend leaf_units($unit_leaf($unit)) $unit
}

foreach leaf [array names leaf_units] {
    set sum_x 0
    foreach unit $leaf_units($leaf) {
        incr sum_x $unit_x($unit)
    }
    set leaf_x($leaf) [expr {$sum_x / [llength $leaf_units($leaf)]}]
}

# Clock gate above each leaf, if any
foreach leaf [array names leaf_units] {
    set inst [lindex $unit_members([lindex $leaf_units($leaf) 0]) 0]
    set net [[$inst findITerm CLK] getNet]
    set leaf_gate($leaf) ""
    while {[set driver [driver_pin $net]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set leaf_gate($leaf) [[$driver getInst] getName]
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc unit_size {unit} {
    return [llength $::unit_members($unit)]
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------
# Whole leaves are dealt to the chains from the west, as the stitch dealt its
# slabs, so a leaf is split only where one chain ends. The flops of the first
# clock all go to the chain whose slab holds most of them, and that chain alone
# needs a lockup latch.
set first_clock $::env(STITCH_FIRST_CLOCK)
set keyed [lmap unit $units {list $unit $leaf_x($unit_leaf($unit)) $unit_leaf($unit) $unit_x($unit)}]
set keyed [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]
set by_leaf [lmap entry $keyed {lindex $entry 0}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set bound($chain) [expr {round(($chain + 1) * $flop_count / double($chains))}]
    set first_in_slab($chain) 0
}

set chain 0
set taken 0
foreach unit $by_leaf {
    if {$unit_domain($unit) eq $first_clock} {
        incr first_in_slab($chain) [unit_size $unit]
    }
    incr taken [unit_size $unit]
    if {$chain < $chains - 1 && $taken >= $bound($chain)} {
        incr chain
    }
}
set first_chain 0
set first_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$first_in_slab($chain) > $first_in_slab($first_chain)} {
        set first_chain $chain
    }
    incr first_count $first_in_slab($chain)
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_units($chain) {}
}
foreach unit $by_leaf {
    if {$unit_domain($unit) eq $first_clock} {
        lappend chain_units($first_chain) $unit
    }
}

set chain 0
set taken [expr {$first_chain == 0 ? $first_count : 0}]
foreach unit $by_leaf {
    if {$unit_domain($unit) eq $first_clock} {
        continue
    }
    lappend chain_units($chain) $unit
    incr taken [unit_size $unit]
    if {$chain < $chains - 1 && $taken >= $bound($chain)} {
        incr chain
        if {$chain == $first_chain} {
            incr taken $first_count
        }
    }
}
if {$chain != $chains - 1} {
    utl::error FLW 158 "flops filled [expr {$chain + 1}] of $chains chains"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Within a chain the flops of each clock stay together, those of the first
# clock first. Every clock's leaves run north on the west half of the chain's
# slab and back south on the east half, and the units of one leaf follow each
# other, nearest first. A leaf under the same clock gate as the last one is
# taken ahead of its turn if it is among the next REORDER_WINDOW leaves,
# because two leaves of one gate share more of the tree and differ less in
# arrival.
proc leaf_path {units x y} {
    set path {}
    while {[llength $units] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            set distance [expr {abs($::unit_x($unit) - $x) + abs($::unit_y($unit) - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend path $unit
        set x $::unit_x($unit)
        set y $::unit_y($unit)
    }
    return $path
}

proc unit_distance {from to} {
    return [expr {abs($::unit_x($from) - $::unit_x($to)) + abs($::unit_y($from) - $::unit_y($to))}]
}

# Crossed hops of a leaf's path undone, the entry fixed and the exit free
proc untangle {path x y} {
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            if {$i == 0} {
                set before [expr {abs($::unit_x($a) - $x) + abs($::unit_y($a) - $y)}]
            } else {
                set before [unit_distance [lindex $path [expr {$i - 1}]] $a]
            }
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set b [lindex $path $j]
                if {$i == 0} {
                    set after [expr {abs($::unit_x($b) - $x) + abs($::unit_y($b) - $y)}]
                } else {
                    set after [unit_distance [lindex $path [expr {$i - 1}]] $b]
                }
                set old $before
                set new $after
                if {$j < $count - 1} {
                    set next [lindex $path [expr {$j + 1}]]
                    set old [expr {$old + [unit_distance $b $next]}]
                    set new [expr {$new + [unit_distance $a $next]}]
                }
                if {$new < $old} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                                     [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                    break
                }
            }
            if {$improved} {
                break
            }
        }
    }
    return $path
}

proc order_leaves {entries} {
    set order {}
    set current ""
    while {[llength $entries] > 0} {
        set window [lrange $entries 0 [expr {$::env(REORDER_WINDOW) - 1}]]
        set pick [lsearch -exact -index 4 $window $current]
        if {$current eq "" || $pick < 0} {
            set pick 0
        }
        set entry [lindex $entries $pick]
        set entries [lreplace $entries $pick $pick]
        lappend order $entry
        set current [lindex $entry 4]
    }
    return $order
}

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

set domains [lsort -unique [lmap unit $units {set unit_domain($unit)}]]
set domains [concat [lsearch -all -inline -exact $domains $first_clock] \
                    [lsearch -all -inline -not -exact $domains $first_clock]]

for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [cell_center $in_buffer($chain)] x y
    set groups {}
    foreach domain $domains {
        array unset group_leaf
        foreach unit $chain_units($chain) {
            if {$unit_domain($unit) eq $domain} {
                lappend group_leaf($unit_leaf($unit)) $unit
            }
        }
        if {[array size group_leaf] == 0} {
            continue
        }

        # Leaf places from the units on this chain, halves by flop count
        set keyed {}
        set size 0
        foreach leaf [array names group_leaf] {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach unit $group_leaf($leaf) {
                incr sum_x $unit_x($unit)
                incr sum_y $unit_y($unit)
                incr count [unit_size $unit]
            }
            set members [llength $group_leaf($leaf)]
            lappend keyed [list $leaf [expr {$sum_x / $members}] [expr {$sum_y / $members}] $count $leaf_gate($leaf)]
            incr size $count
        }
        set west {}
        set east {}
        set taken 0
        foreach entry [lsort -integer -index 1 $keyed] {
            if {$taken < $size / 2} {
                lappend west $entry
            } else {
                lappend east $entry
            }
            incr taken [lindex $entry 3]
        }
        set leaves [order_leaves [concat [lsort -integer -index 2 -increasing $west] \
                                         [lsort -integer -index 2 -decreasing $east]]]

        set group {}
        foreach entry $leaves {
            set path [untangle [leaf_path $group_leaf([lindex $entry 0]) $x $y] $x $y]
            lappend group {*}$path
            set x $unit_x([lindex $path end])
            set y $unit_y([lindex $path end])
        }

        # A first stage takes SI from a flop of its own clock where it can.
        if {$unit_no_start([lindex $group 0]) && ![trade_place group 0 1]} {
            utl::warn FLW 159 "first stage [[lindex $unit_members([lindex $group 0]) 0] getName] takes SI from outside its clock on chain $chain"
        }
        lappend groups $group
    }

    set group [lindex $groups end]
    if {$unit_no_end([lindex $group end])} {
        if {![trade_place group [expr {[llength $group] - 1}] -1]} {
            utl::error FLW 160 "chain $chain can only end on crossing capture [[lindex $unit_members([lindex $group end]) 0] getName]"
        }
        lset groups end $group
    }
    set chain_groups($chain) $groups
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# The old latches go first, so that their names are free again. Every chain is
# then joined from its scan_in buffer to its output gate. A lockup latch takes
# the clock net of the flop before it and is placed on that flop, to be
# legalized below.
foreach latch $old_latches {
    set net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}

set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net   $in_net($chain)
    set last  ""
    set order {}
    foreach group $chain_groups($chain) {
        if {$last ne ""} {
            set name  "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            if {$latch eq "NULL"} {
                utl::error FLW 161 "cannot create $name"
            }
            [$latch findITerm D]   connect $net
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            lappend order $latch
            incr latches
        }

        foreach unit $group {
            foreach inst $unit_members($unit) {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [[$inst findITerm QN] getNet]
                set last $inst
                lappend order $inst
            }
        }
    }

    set gate [[driver_pin [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    if {[[$gate getMaster] getName] eq $::env(STITCH_PORT_BUFFER)} {
        set gate [[driver_pin [[$gate findITerm A] getNet]] getInst]
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    set chain_order($chain) $order
}

global_connect
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/cts/check_placement_reorder.rpt

# ------------------------------------------------------------------------------
# Chain check
# ------------------------------------------------------------------------------
# Each chain is traced again through the database and must give the planned
# order, with a latch on the earlier clock wherever the clock changes.
set new_wire 0.0
set new_same 0
array set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain [expr {$flop_count + $chains}]] buffer traced gate
    if {$buffer ne $in_buffer($chain) || $traced ne $chain_order($chain)} {
        utl::error FLW 162 "chain $chain in the database differs from its planned order"
    }
    set wire_of($chain) [path_length $chain [concat [list $buffer] $traced [list $gate]]]
    set new_wire [expr {$new_wire + $wire_of($chain)}]
    incr new_same [leaf_hops $traced]

    set clock    ""
    set previous ""
    set chain_flops($chain)   0
    set chain_latches($chain) 0
    set chain_clocks($chain)  {}
    foreach inst $traced {
        if {[$inst getMaster] eq $lockup_master} {
            if {$previous eq "" || [$previous getMaster] eq $lockup_master ||
                [clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
                utl::error FLW 163 "[$inst getName] does not follow a flop of its own clock"
            }
            incr chain_latches($chain)
        } else {
            if {[info exists on_chain($inst)]} {
                utl::error FLW 164 "[$inst getName] sits on two chains"
            }
            set on_chain($inst) $chain
            set latched [expr {$previous ne "" && [$previous getMaster] eq $lockup_master}]
            if {$clock ne "" && ($domain_of($inst) ne $clock) != $latched} {
                utl::error FLW 165 "chain $chain meets [$inst getName] with the clock change and lockup latch out of step"
            }
            if {$domain_of($inst) ne $clock} {
                lappend chain_clocks($chain) $domain_of($inst)
            }
            set clock $domain_of($inst)
            incr chain_flops($chain)
        }
        set previous $inst
    }

    set last [lindex $traced end]
    if {[info exists capture($last)]} {
        utl::error FLW 166 "chain $chain ends on crossing capture [$last getName]"
    }
    foreach inst $traced next [lrange $traced 1 end] {
        if {[info exists second_of($inst)] && $next ne $second_of($inst)} {
            utl::error FLW 167 "first stage [$inst getName] is not followed by its second stage"
        }
    }
}
if {[array size on_chain] != $flop_count} {
    utl::error FLW 168 "[array size on_chain] of $flop_count scan flops on the chains"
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

set report [open $::env(FLOW_BUILD)/cts/chains.txt w]
puts $report "# chains.txt, generated by flow/scan_reorder.tcl from $::env(CTS_INPUT)"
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
        $polarity [join $chain_clocks($chain) >] $wire_of($chain) \
        [[lindex $chain_order($chain) 0] getName] [[lindex $chain_order($chain) end] getName]]
}
close $report

if {$spread > $::env(STITCH_BALANCE_PCT)} {
    utl::error FLW 169 [format "chain lengths spread %.2f %% about their mean, over %s %%" $spread $::env(STITCH_BALANCE_PCT)]
}
utl::info FLW 170 [format "re-ordered chains: %d of %d hops on one clock leaf, %d lockup latches, %.0f um" \
    $new_same [expr {$flop_count + $latches - $chains}] $latches $new_wire]
utl::info FLW 171 [format "%d chains of %d to %d flops (%.2f %% about the mean)" $chains $shortest $longest $spread]
