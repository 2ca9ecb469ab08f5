# ==============================================================================
# floorplan.tcl
# Outline, macros, rows, taps and pins
# ==============================================================================

source flow/libs.tcl
source flow/pins.tcl
source flow/checks.tcl

set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)
set out    $::env(FLOW_BUILD)/floorplan
file mkdir $out

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_flow_lefs
read_flow_libraries SS {LVT SLVT}
read_verilog $::env(FLOW_BUILD)/synth/$design.v
link_design $design
read_sdc $::env(DESIGN_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {dbu_value} {
    return [expr {$dbu_value / double($::dbu)}]
}

proc dbu {um_value} {
    return [expr {round($um_value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set flop [$db findMaster $::env(SCAN_FLOP)]
set twin [$db findMaster $::env(SCAN_TWIN)]
set site [$flop getSite]

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {$master eq $flop} {
            incr flops
        }
    }
}

# Scan replacement widens every functional flop by a quarter after this point,
# so the starting utilization counts the twins.
set scan_area [expr {$flops * [um [expr {[$twin getWidth] - [$flop getWidth]}]] * [um [$flop getHeight]]}]

# The outline was frozen with the RTL and is no longer sized from the netlist.
lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
set margin      $::env(FLOORPLAN_CORE_MARGIN)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area   [expr {$core_width * $core_height}]
set start_util  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set core [$block getCoreArea]
utl::info FLW 40 [format "cells %.0f um2 (%.0f more as scan twins of %d flops), macros %.0f um2" \
    $cell_area $scan_area $flops $macro_area]
utl::info FLW 41 [format "core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), starting utilization %.1f%%" \
    [um [$core dx]] [um [$core dy]] $die_width $die_height [expr {$die_width / $die_height}] $start_util]

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# A macro's lower edge is set so that its first signal pin lies on a track of
# that pin's layer. The array and the tag column start on a row site.
proc macro_pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [list [$box getTechLayer] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    utl::error FLW 42 "[$master getName] has no signal pin"
}

proc snap_down_y {master y} {
    lassign [macro_pin_offset $master] layer offset
    set tracks [$::block findTrackGrid $layer]
    lassign [$tracks getGridPatternY 0] origin count step
    set line [expr {int(floor(double($y + $offset - $origin) / $step))}]
    return [expr {$origin + $line * $step - $offset}]
}

proc snap_down_x {x} {
    set step [$::site getWidth]
    set x0   [[$::block getCoreArea] xMin]
    return [expr {$x0 + int(floor(double($x - $x0) / $step)) * $step}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Orientation that turns a master's pins toward the given edge (R0 or MY only)
proc facing {master edge} {
    if {[master_pin_edge $master] eq $edge} {
        return R0
    }
    return MY
}

proc place_at {name x y orient} {
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Data array
# ------------------------------------------------------------------------------
# Two rows of four, flush with the north edge. Columns one and two stand back to
# back, and so do three and four, so that the inner columns share one channel.
set data_master [$db findMaster $::env(FLOORPLAN_DATA_MACRO)]
set data_names  [macros_of $::env(FLOORPLAN_DATA_MACRO)]
if {[llength $data_names] != 8} {
    utl::error FLW 43 "[llength $data_names] data macros, the array is laid out for 8"
}
set data_width  [$data_master getWidth]
set data_height [$data_master getHeight]
set pin_channel [dbu $::env(FLOORPLAN_PIN_CHANNEL)]
set row_channel [dbu $::env(FLOORPLAN_ROW_CHANNEL)]
set array_width [expr {4 * $data_width + $pin_channel}]

set array_x [snap_down_x [expr {([$core xMin] + [$core xMax] - $array_width) / 2}]]
set columns [list \
    $array_x                                              [facing $data_master west] \
    [expr {$array_x + $data_width}]                       [facing $data_master east] \
    [expr {$array_x + 2 * $data_width + $pin_channel}]    [facing $data_master west] \
    [expr {$array_x + 3 * $data_width + $pin_channel}]    [facing $data_master east]]
set top_y    [snap_down_y $data_master [expr {[$core yMax] - $data_height}]]
set bottom_y [snap_down_y $data_master [expr {$top_y - $row_channel - $data_height}]]

set index 0
foreach y [list $top_y $bottom_y] {
    foreach {x orient} $columns {
        place_at [lindex $data_names $index] $x $y $orient
        incr index
    }
}

# ------------------------------------------------------------------------------
# Tag and stream macros
# ------------------------------------------------------------------------------
# One column west of the array with pins facing east, tags from the north edge
# down and the stream table below them. Each macro's lowest pin lies within the
# M4 spacing of a macro that abuts it below, so the column keeps a gap.
set tag_master    [$db findMaster $::env(FLOORPLAN_TAG_MACRO)]
set stream_master [$db findMaster $::env(FLOORPLAN_STREAM_MACRO)]
set column_east   [snap_down_x [expr {$array_x - [dbu $::env(FLOORPLAN_TAG_CHANNEL)]}]]
set column_gap    [dbu $::env(FLOORPLAN_TAG_GAP)]

set y [expr {[$core yMax] + $column_gap}]
foreach name [macros_of $::env(FLOORPLAN_TAG_MACRO)] {
    set y [snap_down_y $tag_master [expr {$y - $column_gap - [$tag_master getHeight]}]]
    place_at $name [expr {$column_east - [$tag_master getWidth]}] $y [facing $tag_master east]
}
foreach name [macros_of $::env(FLOORPLAN_STREAM_MACRO)] {
    set y [snap_down_y $stream_master [expr {$y - $column_gap - [$stream_master getHeight]}]]
    place_at $name [expr {$column_east - [$stream_master getWidth]}] $y [facing $stream_master east]
}

check_macros $::env(FLOORPLAN_MIN_CHANNEL)

# ------------------------------------------------------------------------------
# Rows, taps and blockages
# ------------------------------------------------------------------------------
# Row pieces shorter than the minimum width are removed. Every piece left has a
# tap at each end, since the tap cell also serves as end cap.
lassign $::env(FLOORPLAN_MACRO_HALO) halo_x halo_y
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
    -tapcell_master $::env(FLOORPLAN_TAP_CELL) -endcap_master $::env(FLOORPLAN_TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(FLOORPLAN_ROW_MIN_WIDTH)

# The channel between the two data rows carries the line buses across the
# array, so placement may fill only part of it.
create_blockage -max_density $::env(FLOORPLAN_ROW_DENSITY) -region [list \
    [um $array_x] [um [expr {$bottom_y + $data_height}]] \
    [um [expr {$array_x + $array_width}]] [um $top_y]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
place_block_pins

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------
set report [open $out/floorplan.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.3f x %.3f um" "core" [um [$core dx]] [um [$core dy]]]
puts $report [format "%-22s %10.0f um2" "synthesized cells" $cell_area]
puts $report [format "%-22s %10.0f um2" "scan twins, added" $scan_area]
puts $report [format "%-22s %10.0f um2" "macros" $macro_area]
puts $report [format "%-22s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $report ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-40s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}
close $report

check_setup -verbose > $out/check_setup.rpt
write_db $out/$design.odb
