# ============================================================================
# clock_sinks.tcl : buffers for registers far from their leaf
# ============================================================================
# The tree builder can leave a register far from the leaf buffer of its
# group, such as a synchronizer beside its port at the die edge. Registers
# whose clock slew on the tree's estimate exceeds cts_sink_slew_ps get a
# buffer of their own, placed at their centre. Only the new buffers move.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

proc clock_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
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

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict lappend register_clocks [get_full_name [get_nets -of_objects $pin]] $pin
}
set buffers 0
dict for {name pins} $register_clocks {
    set slow {}
    foreach pin $pins {
        if {[clock_slew $pin] > $cts_sink_slew_ps} {
            puts "clock_sinks: [get_full_name $pin] [format %.1f [clock_slew $pin]] ps on $name"
            lappend slow $pin
        }
    }
    if {![llength $slow]} continue
    insert_buffer -buffer_cell $cts_sink_buffer -load_pins $slow -location [centre $slow] \
        -buffer_name clksink_$buffers -net_name clksinknet_$buffers
    foreach pin $slow {
        puts "clock_sinks: [get_full_name $pin] now [format %.1f [clock_slew $pin]] ps"
    }
    incr buffers
}
puts "clock_sinks: $buffers buffers"

# ----------------------------------------------------------------------------
# Placement of the new buffers
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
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
    error "clock_sinks: $moved cells that were there before moved or changed"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_OUTPUT)
