# ============================================================================
# eco_route.tcl : repairs at the block boundaries on the routed top
# ============================================================================
# Two kinds of miss at the top are hidden from the top's own timing by the
# block's Liberty model, which write_timing_model builds with one value per
# arc: checks at the inputs are scalars taken at an ideal input slew, and a
# clocked output carries the latest arrival of its register only.
#
#  - Slew at a block input. The model's input pins carry no slew limit, so
#    no repair bounded the slew of a top net into a block. A block input
#    whose slew exceeds eco_slew_ps gets a buffer halfway along its net.
#  - Hold at a register that a block output feeds. The model's
#    clock-to-output is the latest arrival, which makes such a hold check
#    optimistic by the spread between the block's earliest and latest
#    arrival at the pin. Each such endpoint under eco_crossing_hold_margin
#    gets a delay cell ahead of its data pin, the smallest that lifts it
#    over the margin while setup keeps eco_setup_margin.
#
# Only the new cells are placed; every other cell keeps its place. The
# nets that a new cell splits lose their wires and are routed again, with
# the rest of the routing kept.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Shift paths are timed too, as in the other repair stages
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# The extraction of the routed database, one read for each corner. Nets
# that change are estimated from their placement until they are routed.
estimate_parasitics -placement
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The hardened blocks of the level, by master name (the SRAMs have views
# of their own and are not counted)
set eco_blocks {}
foreach entry $design_blocks {
    lappend eco_blocks [file rootname [file tail [lindex $entry 0]]]
}
proc is_block_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $::eco_blocks}]
}
proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$db_inst findITerm [get_name [$pin port]]]
    if {[[$db_inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$db_inst getLocation]
}
proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

global_route -start_incremental
set split_nets {}

# ----------------------------------------------------------------------------
# Slew at block inputs
# ----------------------------------------------------------------------------
set slew_fixes 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {![is_block_pin $pin]} continue
    set start [worst_slew $pin]
    if {$start <= $eco_slew_ps} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} {
        puts "eco: [get_full_name $pin] [format %.1f $start] ps, net without one driver, left"
        continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    lassign [pin_xy $pin] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    dict set split_nets [get_full_name $net] [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $eco_block_slew_buffer -load_pins [list $pin] \
        -location [list $x $y] -buffer_name eco_slewbuf_$slew_fixes -net_name eco_slewnet_$slew_fixes
    set new_net [get_nets -of_objects $pin]
    set buffer [get_full_name [[get_pins -of_objects $new_net -filter "direction == output"] instance]]
    if {![string match eco_slewbuf_* $buffer]} {
        error "eco: no buffer was put ahead of [get_full_name $pin]"
    }
    dict set split_nets [get_full_name $new_net] [sta::sta_to_db_net $new_net]
    puts "eco: [get_full_name $pin] [format %.1f $start] ps gets $buffer at\
        ([format %.1f $x], [format %.1f $y]) um, estimated [format %.1f [worst_slew $pin]] ps"
    incr slew_fixes
}
puts "eco: $slew_fixes block inputs over $eco_slew_ps ps buffered"

# ----------------------------------------------------------------------------
# Hold at registers fed by block outputs
# ----------------------------------------------------------------------------
set hold_fixes 0
set hold_left 0
set crossing_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $eco_crossing_hold_margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![is_block_pin $start] || [is_block_pin $end] || [$end is_top_level_port]} continue
    lappend crossing_ends [get_full_name $end]
}
foreach name [lsort -unique $crossing_ends] {
    set end [get_pins $name]
    set hold_before [get_property $end slack_min]
    set setup_before [get_property $end slack_max]
    set net [get_nets -of_objects $end]
    lassign [[sta::sta_to_db_inst [$end instance]] getLocation] x y
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [list $end] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_holdbuf_$hold_fixes -net_name eco_holdnet_$hold_fixes
    # The buffer's name may take a suffix: it is the new driver of the pin
    set new_net [get_nets -of_objects $end]
    set buffer [get_full_name [[get_pins -of_objects $new_net -filter "direction == output"] instance]]
    if {![string match eco_holdbuf_* $buffer]} {
        error "eco: no delay cell was put ahead of $name"
    }
    dict set split_nets [get_full_name $net] [sta::sta_to_db_net $net]
    dict set split_nets [get_full_name $new_net] [sta::sta_to_db_net $new_net]
    # The smallest delay cell that lifts hold over the margin; a larger one
    # only while setup keeps its margin
    set kept [lindex $hold_delay_cells 0]
    foreach cell [lrange $hold_delay_cells 1 end] {
        if {[get_property $end slack_min] >= $eco_crossing_hold_margin} break
        replace_cell $buffer $cell
        if {[get_property $end slack_max] < $eco_setup_margin} {
            replace_cell $buffer $kept
            break
        }
        set kept $cell
    }
    set hold_after [get_property $end slack_min]
    set setup_after [get_property $end slack_max]
    puts "eco: $name hold [format %.1f $hold_before] to [format %.1f $hold_after] ps,\
        setup [format %.1f $setup_before] to [format %.1f $setup_after] ps, $kept"
    if {$setup_after < $eco_setup_margin && $setup_after < $setup_before} {
        puts "eco: $name setup under its margin with the delay cell"
    }
    if {$hold_after < $eco_crossing_hold_margin} {
        incr hold_left
    }
    incr hold_fixes
}
puts "eco: $hold_fixes crossing endpoints under $eco_crossing_hold_margin ps took a delay cell,\
    $hold_left still under it"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A new cell keeps one site clear on each side. Abutted to an existing
# cell, it took the only access point of that cell's pin, and the
# detailed router stopped with DRT-1231 on a net that was not touched.
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend new_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved cells that were there before moved or changed"
}

# ----------------------------------------------------------------------------
# Routing of the split nets
# ----------------------------------------------------------------------------
dict for {name net} $split_nets {
    if {$net eq "NULL" || $net eq ""} {
        error "eco: net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The detailed router can stop with DRT-1231 (a pin without access point)
# on a net that this stage did not touch. The pins that it named on this
# layout are listed in the level's eco_route_pins file; their nets lose
# their wires too and are routed again. A retry in the same session, after
# a stop, was tried and dropped: the router's state after the stop had no
# access points for the new cells, and its first pass counted 4,342
# violations at 30% against 355 in a fresh session.
set reroute_pins {}
if {[info exists eco_route_pins_file] && [file exists $eco_route_pins_file]} {
    set pins_file [open $eco_route_pins_file r]
    foreach line [split [read $pins_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend reroute_pins $line
    }
    close $pins_file
}
foreach name $reroute_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco: pin $name of $eco_route_pins_file is not in the design"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set split_nets [$net getName] $net
    puts "eco: $name listed without access point, net [$net getName] routed again"
}
puts "eco: [dict size $split_nets] nets to route again"
global_route -end_incremental

# With eco_route_all_nets set, every signal net loses its wires and is
# routed again from its guide; the clock nets keep theirs, so that the
# tree's latencies stay as they were. On this layout the detailed router
# did not converge around the kept wiring (1,013 violations after its
# first pass, 976 after its second) and stopped on untouched pins without
# access point (runs/flamenco_fm_eco_route.rst); from the guides alone it
# starts from the same state as the route stage.
if {[info exists eco_route_all_nets] && $eco_route_all_nets} {
    set destroyed 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL"} {
            incr kept
            continue
        }
        if {![llength [$net getGuides]]} {
            error "eco: net [$net getName] has wires but no guide"
        }
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts "eco: $destroyed signal nets routed again from their guides, $kept clock nets keep their wires"
}
global_connect
check_supplies

puts "eco: after repair, new nets estimated"
report_worst_slack -max
report_worst_slack -min
report_tns

set reports $::env(FLOW_REPORTS)
if {[info exists eco_route_threads]} {
    set_thread_count $eco_route_threads
}
if {[dict size $split_nets]} {
    detailed_route -output_drc $reports/5_4_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/5_4_eco_route_antennas.rpt

write_db $::env(FLOW_OUTPUT)
