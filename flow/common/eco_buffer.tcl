# ============================================================================
# eco_buffer.tcl : clock and slew buffers on the routed database
# ============================================================================
# Registers whose clock slew exceeds eco_clock_slew_ps at either corner get
# a buffer of their own, placed at their centre, as in eco.tcl. The loads
# of a data net whose slew exceeds eco_slew_ps share one buffer, placed at
# their centre; a long net's far end is slow however strong its driver.
# Only the new buffers are placed, every other cell keeps its place, and
# only the nets that a buffer splits lose their wires and are routed again.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction of the input, one read for each corner. The split nets
# are estimated from their placement until they are routed.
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
proc centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {$sum_x / double([llength $pins]) / $dbu}] [expr {$sum_y / double([llength $pins]) / $dbu}]]
}
proc clock_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock sink buffers
# ----------------------------------------------------------------------------
set split_nets {}
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict lappend register_clocks [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_fixes 0
dict for {name pins} $register_clocks {
    set slow {}
    foreach pin $pins {
        if {[clock_slew $pin] > $eco_clock_slew_ps} {
            puts "eco: [get_full_name $pin] [format %.1f [clock_slew $pin]] ps on $name"
            lappend slow $pin
        }
    }
    if {![llength $slow]} continue
    set net [get_nets $name]
    dict set split_nets $name [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins $slow -location [centre $slow] \
        -buffer_name eco_clkbuf_$clock_fixes -net_name eco_clknet_$clock_fixes
    set new_net [get_nets -of_objects [lindex $slow 0]]
    set buffer [get_full_name [[get_pins -of_objects $new_net -filter "direction == output"] instance]]
    if {![string match eco_clkbuf_* $buffer]} {
        error "eco: no buffer was put ahead of [get_full_name [lindex $slow 0]]"
    }
    dict set split_nets [get_full_name $new_net] [sta::sta_to_db_net $new_net]
    foreach pin $slow {
        puts "eco: [get_full_name $pin] behind $buffer, estimated [format %.1f [clock_slew $pin]] ps"
    }
    incr clock_fixes
}
puts "eco: $clock_fixes clock buffers"

# ----------------------------------------------------------------------------
# Data slew buffers
# ----------------------------------------------------------------------------
proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_nets {}
foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
    set slow {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[worst_slew $load] > $eco_slew_ps} {
            lappend slow $load
        }
    }
    if {[llength $slow]} {
        lappend slew_nets [list $net $slow]
    }
}
set slew_fixes 0
foreach entry $slew_nets {
    lassign $entry net slow
    set name [get_full_name $net]
    set start 0.0
    foreach load $slow {
        set start [expr {max($start, [worst_slew $load])}]
    }
    dict set split_nets $name [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $slow -location [centre $slow] \
        -buffer_name eco_slewbuf_$slew_fixes -net_name eco_slewnet_$slew_fixes
    set new_net [get_nets -of_objects [lindex $slow 0]]
    set buffer [get_full_name [[get_pins -of_objects $new_net -filter "direction == output"] instance]]
    if {![string match eco_slewbuf_* $buffer]} {
        error "eco: no buffer was put ahead of the slow loads of $name"
    }
    dict set split_nets [get_full_name $new_net] [sta::sta_to_db_net $new_net]
    set after 0.0
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set after [expr {max($after, [worst_slew $load])}]
    }
    foreach load $slow {
        set after [expr {max($after, [worst_slew $load])}]
    }
    puts "eco: $name [llength $slow] loads over $eco_slew_ps ps, worst [format %.1f $start] ps, behind $buffer,\
        estimated [format %.1f $after] ps"
    incr slew_fixes
}
puts "eco: $slew_fixes data nets buffered"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new cell keeps one site clear on each side, so that it takes no access
# point of a neighbour's pin (DRT-1231 on an untouched net otherwise).
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend new_cells [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
}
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
# layout are listed in the level's eco_buffer_pins_file, and their nets
# lose their wires and are routed again too.
if {[info exists eco_buffer_pins_file] && [file exists $eco_buffer_pins_file]} {
    set pins_file [open $eco_buffer_pins_file r]
    foreach line [split [read $pins_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set pin [get_pins -quiet $line]
        if {[llength $pin] != 1} {
            error "eco: pin $line of $eco_buffer_pins_file is not in the design"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set split_nets [$net getName] $net
        puts "eco: $line listed without access point, net [$net getName] routed again"
    }
    close $pins_file
}
puts "eco: [dict size $split_nets] nets to route again"
global_route -end_incremental
global_connect
check_supplies

estimate_parasitics -placement
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
puts "eco: after repair, new nets estimated"
report_worst_slack -max
report_worst_slack -min
report_tns

set reports $::env(FLOW_REPORTS)
if {$clock_fixes + $slew_fixes} {
    detailed_route -output_drc $reports/eco_buffer_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/eco_buffer_antennas.rpt

write_db $::env(FLOW_OUTPUT)
