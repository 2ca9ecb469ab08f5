# ==============================================================================
# cell_makeup.tcl
# Standard cells of a database by origin
# ==============================================================================

# Cells are told apart by master and by the instance names that each tool
# gives the cells that it adds.
read_db $::env(MAKEUP_ODB)
set block [ord::get_db_block]

set classes {
    taps           {master TAPCELL*}
    fill           {master {DECAP* FILLER*}}
    flops          {master {SDF* DFF*}}
    lockups        {master DLL*}
    clock_gates    {master ICG*}
    clock_tree     {clock {BUF* INV* CKINV* HB*}}
    hold           {name {hold* delay*}}
    port_buffers   {name {input* output* scan_in_buffer* scan_out_buffer* scan_out_enable_buffer*}}
    repair         {name {rebuffer* split* wire* max_cap* max_length* gain* clone* load_slew* place* *_split*}}
}

# Buffers and inverters of the clock trees drive a clock net.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name   [$inst getName]
    set mname  [$master getName]
    set found  logic
    foreach {class rule} $classes {
        lassign $rule kind patterns
        set subject [expr {$kind eq "name" ? $name : $mname}]
        if {$kind eq "clock" && ![drives_clock $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $subject]} {
                set found $class
                break
            }
        }
        if {$found ne "logic"} {
            break
        }
    }
    dict incr counts $found
    incr total
}

foreach class [concat [dict keys $classes] logic] {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-14s %7d" $class $count]
}
puts [format "%-14s %7d" total $total]
