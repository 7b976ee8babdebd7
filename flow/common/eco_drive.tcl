# ============================================================================
# eco_drive.tcl : faster drivers of the block inputs on the routed top
# ============================================================================
# The block's Liberty model checks each input as a scalar taken at an ideal
# input slew, so the top's timing does not see what a slow edge costs
# inside the block: the first cell behind a block input, often a hold delay
# cell, slows with the slew at its own input. eco_route.tcl buffers the
# block inputs over eco_slew_ps; below that the cost still reaches tens of
# ps (runs/flamenco_fm_eco_drive.rst).
#
# This pass swaps the driver of each block input whose slew at SS exceeds
# eco_drive_slew_ps for its twin of the next lower threshold voltage (RVT
# to LVT, LVT to SLVT). The twins share the footprint and the pins, so the
# wires stay as they are and nothing is routed. A swap stands only where
# hold at the cell's inputs, setup through its pins and the slew at its
# loads keep the margins of the repair on the routed database; hold at an
# input covers every path through the cell, the block input included.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

# Shift paths are timed too, as in the other repair stages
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
# Figures
# ----------------------------------------------------------------------------
set eco_blocks {}
foreach entry $design_blocks {
    lappend eco_blocks [file rootname [file tail [lindex $entry 0]]]
}
proc is_block {inst} {
    return [expr {[[[sta::sta_to_db_inst $inst] getMaster] getName] in $::eco_blocks}]
}
proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The next lower threshold of a master, or "" where there is none that the
# level may use.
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
            dict set figures slew,[get_full_name $load] [expr {-[worst_slew $load]}]
        }
    }
    return $figures
}
proc broken_margin {before after} {
    set margins [dict create hold $::eco_hold_margin setup $::eco_setup_margin slew [expr {-$::eco_slew_ps}]]
    dict for {key value} $after {
        if {![string is double -strict $value] || $value > 1e20} continue
        set margin [dict get $margins [lindex [split $key ,] 0]]
        if {$value >= $margin} continue
        set old [dict get $before $key]
        if {[string is double -strict $old] && $value >= $old} continue
        return "$key [format %.1f $value]"
    }
    return ""
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The block inputs over the limit, slowest first, each with its driver
set inputs {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[$pin is_top_level_port] || ![is_block [$pin instance]]} continue
    set slew [worst_slew $pin]
    if {$slew <= $eco_drive_slew_ps} continue
    lappend inputs [list [get_full_name $pin] $slew]
}
set inputs [lsort -real -decreasing -index 1 $inputs]
puts "eco: [llength $inputs] block inputs over $eco_drive_slew_ps ps"

set swapped {}
set left 0
foreach entry $inputs {
    lassign $entry name start
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set what ""
    if {[llength $driver] != 1} {
        set what "no driving cell"
    } else {
        set inst [$driver instance]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        set cell [$db_inst getName]
        if {[is_block $inst]} {
            set what "driven by a block"
        } elseif {[dict exists $swapped $cell]} {
            set what "driver $cell swapped already"
        } else {
            set twin [faster_twin $master]
            if {$twin eq ""} {
                set what "driver $cell $master has no faster twin"
            }
        }
    }
    if {$what ne ""} {
        puts "eco: $name [format %.1f $start] ps left: $what"
        incr left
        continue
    }
    set before [pin_figures $inst]
    replace_cell $cell $twin
    set broken [broken_margin $before [pin_figures $inst]]
    if {$broken ne ""} {
        replace_cell $cell $master
        puts "eco: $name [format %.1f $start] ps left: $cell to $twin breaks $broken"
        incr left
        continue
    }
    dict set swapped $cell $twin
    puts "eco: $name [format %.1f $start] ps, $cell $master to $twin,\
        [format %.1f [worst_slew $pin]] ps"
}
puts "eco: [dict size $swapped] drivers swapped to a lower threshold, $left block inputs left"

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# As in eco_swap.tcl: a database written after extract_parasitics loses
# the routed wires' patches, so the swaps are made again on a fresh copy
# of the input, which this session has not extracted.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(FLOW_INPUT)
set fresh_block [[$fresh getChip] getBlock]
set swap_file [open $::env(FLOW_REPORTS)/drive_swaps.txt w]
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
