# ============================================================================
# eco_setup.tcl : setup and slew repair by threshold swaps
# ============================================================================
# A level whose full detailed route takes hours repairs its last setup and
# data slew misses here without any routing. A cell on a path under the
# setup margin, or the driver of a net whose slew at a load exceeds
# eco_swap_slew_ps, is swapped for its twin of the next lower threshold
# voltage (RVT to LVT, LVT to SLVT). The twins share the footprint and the
# pins, so the wires stay as they are. A swap stands only where hold and
# setup at each of the cell's pins and the slew at its loads keep their
# margins, and where it gains the endpoint something.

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
proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The next lower threshold of a master, or "" where there is none that the
# level may use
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

# The margins that a swap must keep at an instance: hold and setup at each
# of its pins, the clock pin aside, and the slew at the loads of its
# outputs. Hold at an output covers the paths that start at a register.
# A figure already past its margin must not get worse.
proc pin_figures {inst} {
    set figures {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        dict set figures hold,$name [get_property $pin slack_min]
        dict set figures setup,$name [get_property $pin slack_max]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set figures slew,[get_full_name $load] [expr {-[worst_slew $load]}]
        }
    }
    return $figures
}
proc broken_margin {before after} {
    set margins [dict create hold $::eco_hold_margin setup $::eco_setup_margin slew [expr {-$::eco_swap_slew_ps}]]
    dict for {key value} $after {
        if {![string is double -strict $value] || $value > 1e20} continue
        set margin [dict get $margins [lindex [split $key ,] 0]]
        if {$value >= $margin} continue
        set old [dict get $before $key]
        if {[string is double -strict $old] && $value >= $old - 0.05} continue
        return "$key [format %.1f $value]"
    }
    return ""
}

# The cells of a setup path, launching register included, each with its
# own delay along the path, slowest first. The capturing cell and the
# macros and blocks are left out.
proc path_cells {path} {
    set cells {}
    set endpoint [[get_property $path endpoint] instance]
    set last_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$last_arrival eq "" ? 0.0 : $arrival - $last_arrival}]
        set last_arrival $arrival
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {$inst eq $endpoint} continue
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend cells [list $inst $delay]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 1 $cells] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

proc endpoint_slack {pin} {
    return [get_property $pin slack_max]
}

# One swap, kept only where the margins hold and the measure improves by
# at least eco_swap_gain_ps. Returns the new master or "".
set swapped {}
set refused {}
proc try_swap {inst measure} {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    if {[dict exists $::refused $name]} {
        return ""
    }
    set master [[$db_inst getMaster] getName]
    set twin [faster_twin $master]
    if {$twin eq ""} {
        return ""
    }
    set gain_before [eval $measure]
    set before [pin_figures $inst]
    replace_cell $name $twin
    set broken [broken_margin $before [pin_figures $inst]]
    set gain [expr {[eval $measure] - $gain_before}]
    if {$broken ne "" || $gain < $::eco_swap_gain_ps} {
        replace_cell $name $master
        dict set ::refused $name 1
        return ""
    }
    dict set ::swapped $name $twin
    return $twin
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Rounds: every endpoint under the setup margin takes swaps along its path,
# slowest cell first, until it reaches the margin or runs out of cells.
set setup_swaps 0
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_setup_swap_margin]
    # The path objects go stale at the first swap: read them all first.
    set candidates {}
    foreach path $paths {
        if {[get_property $path slack] >= $eco_setup_swap_margin} continue
        lappend candidates [list [get_property $path endpoint] [path_cells $path]]
    }
    set done 0
    foreach candidate $candidates {
        lassign $candidate endpoint cells
        foreach inst $cells {
            if {[endpoint_slack $endpoint] >= $eco_setup_swap_margin} break
            set twin [try_swap $inst [list endpoint_slack $endpoint]]
            if {$twin eq ""} continue
            puts "eco: round $round [get_full_name $inst] to $twin, [get_full_name $endpoint]\
                [format %.1f [endpoint_slack $endpoint]] ps"
            incr setup_swaps
            incr done
        }
    }
    puts "eco: round $round, [llength $candidates] endpoints under $eco_setup_swap_margin ps, $done swaps"
    if {!$done} break
}
puts "eco: $setup_swaps cells swapped for setup"

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------
# The driver of each net with a load over the slew target takes its faster
# twin, once a round, while the net's worst load improves.
proc net_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [worst_slew $load])}]
    }
    return $worst
}
proc minus_net_slew {net} {
    return [expr {-[net_slew $net]}]
}
set slew_swaps 0
set slew_left 0
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
    set nets {}
    foreach net [get_nets -hierarchical *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
        if {[net_slew $net] > $eco_swap_slew_ps} {
            lappend nets $net
        }
    }
    set done 0
    set slew_left 0
    foreach net $nets {
        set start [net_slew $net]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set twin [try_swap [$driver instance] [list minus_net_slew $net]]
        if {$twin eq ""} {
            puts "eco: [get_full_name $net] [format %.1f $start] ps left, driver\
                [get_full_name [$driver instance]]"
            incr slew_left
            continue
        }
        puts "eco: round $round [get_full_name $net] [format %.1f $start] ps,\
            [get_full_name [$driver instance]] to $twin, [format %.1f [net_slew $net]] ps"
        incr slew_swaps
        incr done
    }
    if {!$done} break
}
puts "eco: $slew_swaps drivers swapped for slew, $slew_left nets over $eco_swap_slew_ps ps left"

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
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
set swap_file [open $::env(FLOW_REPORTS)/setup_swaps.txt w]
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
