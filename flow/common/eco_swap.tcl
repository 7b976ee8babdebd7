# ============================================================================
# eco_swap.tcl : hold repair on the routed database by threshold swaps
# ============================================================================
# A level whose full detailed route takes hours (the top) repairs its last
# hold misses here without any routing: a cell on a failing path is swapped
# for its twin of the next higher threshold voltage (SLVT to LVT, LVT to
# RVT). The twins share the footprint and the pins, so the wires stay as
# they are. A swap stands only where setup through the cell, hold at its
# own inputs and the slew at its loads keep their margins.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

# Shift paths are timed too: the scan enable is released, as in the other
# repair stages, and held test inputs stay held.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed database is extracted once; a swap changes no wire, only the
# pin capacitances, which the timer takes from the new cell.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The next higher threshold of a master, or "" where there is none that
# the level may use.
proc slower_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set next [dict get {SL L L R R {}} $vt]
    if {$next eq ""} {
        return ""
    }
    set twin $stem$next
    if {![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    foreach pattern $::place_dont_use {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    return $twin
}

# The margins that a swap must keep at an instance: hold at each input,
# setup through each pin, and the slew at the loads of its outputs. A
# figure already past its margin must not get worse.
proc pin_figures {inst} {
    set figures {}
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![get_property $pin is_clock]} {
            dict set figures hold,$name [get_property $pin slack_min]
        }
        dict set figures setup,$name [get_property $pin slack_max]
        if {$direction ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set figures slew,[get_full_name $load] \
                [expr {-max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
    }
    return $figures
}
proc keeps_margins {before after} {
    set margins [dict create hold $::eco_hold_margin setup $::eco_setup_margin slew [expr {-$::eco_slew_ps}]]
    dict for {key value} $after {
        if {![string is double -strict $value] || $value > 1e20} continue
        set margin [dict get $margins [lindex [split $key ,] 0]]
        if {$value >= $margin} continue
        set old [dict get $before $key]
        if {[string is double -strict $old] && $value >= $old} continue
        return 0
    }
    return 1
}

# The cells of a path from its launch on, the capturing cell and macros
# aside.
proc path_cells {path} {
    set cells {}
    set endpoint [[get_property $path endpoint] instance]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {$inst eq $endpoint} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# The next lower threshold of a master, or ""
proc faster_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set next [dict get {R L L SL SL {}} $vt]
    if {$next eq ""} {
        return ""
    }
    set twin $stem$next
    if {![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    foreach pattern $::place_dont_use {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    return $twin
}

# A level that sets eco_speed_rounds first mends setup the other way: every
# endpoint under zero setup slack takes one swap to a lower threshold a
# round, the first cell along its path that keeps the margins.
set swapped {}
set speed_swaps 0
set speed_rounds [expr {[info exists eco_speed_rounds] ? $eco_speed_rounds : 0}]
for {set round 1} {$round <= $speed_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set candidates {}
    foreach path $paths {
        if {[get_property $path slack] >= 0} continue
        lappend candidates [path_cells $path]
    }
    set done 0
    foreach cells $candidates {
        foreach inst $cells {
            set db_inst [sta::sta_to_db_inst $inst]
            set name [$db_inst getName]
            set master [[$db_inst getMaster] getName]
            set twin [faster_twin $master]
            if {$twin eq ""} continue
            set before [pin_figures $inst]
            replace_cell $name $twin
            if {![keeps_margins $before [pin_figures $inst]]} {
                replace_cell $name $master
                continue
            }
            dict set swapped $name $twin
            puts "eco: setup round $round [get_full_name $inst] $master to $twin"
            incr speed_swaps
            incr done
            break
        }
    }
    puts "eco: setup round $round, [llength $candidates] endpoints under 0 ps, $done swaps"
    if {!$done} break
}
# A path may still miss for a late launch clock. The buffers of the
# launching register's branch, up to its gate, then take faster twins, as
# far as the endpoint gains, the level's worst setup does not get worse
# and its worst hold stays within the margin or does not get worse.
proc launch_buffers {path} {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
        return {}
    }
    set iterm [[sta::sta_to_db_inst [$start instance]] findITerm CLK]
    if {$iterm eq "NULL"} {
        return {}
    }
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

for {set round 1} {$round <= $speed_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set candidates {}
    foreach path $paths {
        if {[get_property $path slack] >= 0} continue
        lappend candidates [list [get_full_name [get_property $path endpoint]] [launch_buffers $path]]
    }
    set done 0
    foreach candidate $candidates {
        lassign $candidate endpoint buffers
        foreach buffer $buffers {
            set name [$buffer getName]
            set master [[$buffer getMaster] getName]
            set twin [faster_twin $master]
            if {$twin eq ""} continue
            set slack [get_property [get_pins $endpoint] slack_max]
            set setup [sta::worst_slack -max]
            set hold [sta::worst_slack -min]
            replace_cell $name $twin
            if {[get_property [get_pins $endpoint] slack_max] <= $slack || [sta::worst_slack -max] < $setup
                || [sta::worst_slack -min] < min($hold, $eco_hold_margin)} {
                replace_cell $name $master
                continue
            }
            dict set swapped $name $twin
            puts "eco: clock round $round $name $master to $twin"
            incr speed_swaps
            incr done
            break
        }
    }
    puts "eco: clock round $round, [llength $candidates] endpoints under 0 ps, $done swaps"
    if {!$done} break
}

# Data loads over eco_slew_ps at either corner get their driver's faster
# twin, as far as the margins hold. On the slice a repair buffer of 78
# loads (wire15709) gave 346 ps at FF against the 320 ps limit.
proc load_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
if {$speed_rounds} {
    set slow {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $eco_slew_ps} {
            dict set slow [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    foreach name [dict keys $slow] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
        set inst [$driver instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} continue
        set cell [$db_inst getName]
        set start [load_slew $net]
        while 1 {
            set master [[$db_inst getMaster] getName]
            set twin [faster_twin $master]
            if {$twin eq "" || [load_slew $net] <= $eco_slew_ps} break
            set before [pin_figures $inst]
            replace_cell $cell $twin
            if {![keeps_margins $before [pin_figures $inst]]} {
                replace_cell $cell $master
                break
            }
            dict set swapped $cell $twin
            incr speed_swaps
        }
        puts "eco: $name [format %.1f $start] ps, driver $cell [[$db_inst getMaster] getName], [format %.1f [load_slew $net]] ps"
    }
}

if {$speed_rounds} {
    puts "eco: $speed_swaps cells swapped to a lower threshold"
    report_worst_slack -max
    report_worst_slack -min
}

# Rounds: every endpoint under the hold margin takes one swap a round, the
# first cell along its path that can take one. A swap that breaks a margin
# is undone.
set swaps 0
set refused {}
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin]
    # The path objects go stale at the first swap: read them all first.
    set candidates {}
    foreach path $paths {
        if {[get_property $path slack] >= $eco_hold_margin} continue
        lappend candidates [path_cells $path]
    }
    set done 0
    foreach cells $candidates {
        foreach inst $cells {
            set db_inst [sta::sta_to_db_inst $inst]
            set name [$db_inst getName]
            if {[dict exists $refused $name]} continue
            set master [[$db_inst getMaster] getName]
            set twin [slower_twin $master]
            if {$twin eq ""} continue
            set before [pin_figures $inst]
            replace_cell $name $twin
            if {![keeps_margins $before [pin_figures $inst]]} {
                replace_cell $name $master
                dict set refused $name 1
                continue
            }
            dict set swapped $name $twin
            puts "eco: round $round [get_full_name $inst] $master to $twin"
            incr swaps
            incr done
            break
        }
    }
    puts "eco: round $round, [llength $candidates] endpoints under $eco_hold_margin ps, $done swaps"
    if {!$done} break
}
puts "eco: $swaps cells swapped to a higher threshold"

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# extract_parasitics drops the routed wires' patches from the database, and
# a database written after it loses them (the sign-off command then finds
# wires missing from the GDS and spacing and area misses). The swaps are
# therefore made again on a fresh copy of the input, which this session
# has not extracted, and that copy is the result.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(FLOW_INPUT)
set fresh_block [[$fresh getChip] getBlock]
set swap_file [open $::env(FLOW_REPORTS)/5_3_eco_swaps.txt w]
dict for {name master} $swapped {
    set inst [$fresh_block findInst $name]
    set twin [$fresh findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        error "eco: $name or $master is not in the input database"
    }
    $inst swapMaster $twin
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name did not take $master"
    }
    puts $swap_file "$name $master"
}
close $swap_file
puts "eco: [dict size $swapped] swaps written to a fresh copy of the input"
odb::write_db $fresh $::env(FLOW_OUTPUT)
