# ============================================================================
# cts_gates.tcl : clock gates at one branch point, balanced groups
# ============================================================================

# Sourced by cts.tcl in place of a whole-design tree. The clock port feeds a
# trunk to the branch point at the registers' centroid. Every clock gate
# and one root buffer for the free registers stand there, so each group's
# tree starts at the middle of its sinks. The groups are then balanced by
# delay buffers ahead of their roots.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
lassign $cts_gate_pins gate_input gate_output

set port_bterm [$block findBTerm $cts_gate_port]
if {$port_bterm eq "NULL"} {
    error "clock port $cts_gate_port not found"
}
set port_net [$port_bterm getNet]

# Gates and free registers
# The gate wrapper's cell is sized here, since each gate now drives its
# group's root buffer from the branch point.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set gates {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $cts_gate_master [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
if {![llength $gates] || ![llength $free_sinks]} {
    error "clock port $cts_gate_port: [llength $gates] gates and [llength $free_sinks] free sinks"
}

# Branch point
set sum_x 0
set sum_y 0
set count 0
set sink_lists [list $free_sinks]
foreach gate $gates {
    lappend sink_lists [[[$gate findITerm $gate_output] getNet] getITerms]
}
foreach sinks $sink_lists {
    foreach iterm $sinks {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set branch_x [expr {$sum_x / $count}]
set branch_y [expr {$sum_y / $count}]
puts "cts: branch point at [format %.1f [expr {$branch_x / double($dbu)}]] [format %.1f [expr {$branch_y / double($dbu)}]] um, centroid of $count clock sinks"

# Gates and the free root at the branch point
set step [expr {round(2.0 * $dbu)}]
set index 0
set group_roots {}
set group_nets {}
foreach gate $gates {
    set x [expr {$branch_x + ($index - [llength $gates] / 2) * $step}]
    $gate setLocation $x [expr {$branch_y + $step}]
    $gate setPlacementStatus PLACED
    set net [[$gate findITerm $gate_output] getNet]
    $net rename clknet_gate_$index
    lappend group_roots [$gate findITerm $gate_input]
    lappend group_nets $net
    incr index
}

set free_root [odb::dbInst_create $block $buffer_master clkroot_free]
set free_net [odb::dbNet_create $block clknet_free]
$free_net setSigType CLOCK
$free_root setLocation $branch_x [expr {$branch_y - $step}]
$free_root setPlacementStatus PLACED
foreach iterm $free_sinks {
    $iterm disconnect
    $iterm connect $free_net
}
[$free_root findITerm Y] connect $free_net
[$free_root findITerm A] connect $port_net
lappend group_roots [$free_root findITerm A]
lappend group_nets $free_net

# Trunk from the port to the branch point
set box [$port_bterm getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set distance [expr {(abs($branch_x - $port_x) + abs($branch_y - $port_y)) / double($dbu)}]
set stages [expr {max(1, int(ceil($distance / $cts_trunk_um)))}]
set points ""
foreach order {yx xy} {
    set trial [path_points $port_x $port_y $branch_x $branch_y $stages $order]
    if {[points_clear $trial $macro_boxes]} {
        set points $trial
        break
    }
}
if {$points eq ""} {
    error "no trunk path from $cts_gate_port clear of the macros"
}
foreach iterm $group_roots {
    $iterm disconnect
}
set input $port_net
set stage 0
foreach point $points {
    set buffer [odb::dbInst_create $block $buffer_master clktrunk_${cts_gate_port}_$stage]
    set output [odb::dbNet_create $block clknet_trunk_${cts_gate_port}_$stage]
    $output setSigType CLOCK
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
    incr stage
}
set trunk_end $input
foreach iterm $group_roots {
    $iterm connect $trunk_end
}
puts "cts: trunk of $cts_gate_port by $stage buffers over [format %.1f $distance] um to [llength $gates] gates and the free root"

global_connect
detailed_placement

# One tree a group
set names {}
foreach net $group_nets {
    lappend names [$net getName]
}
clock_tree_synthesis -clk_nets $names -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load

# Register clock pins below a group's root net, through its tree buffers
proc group_sinks {root} {
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc group_mean {root} {
    set total 0.0
    set count 0
    foreach iterm [group_sinks $root] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        error "group [$root getName] has no timed clock pins"
    }
    return [list [expr {$total / $count}] $count]
}

# Delay buffers ahead of the early groups
set_propagated_clock [all_clocks]
set delay_index 0
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach net $group_nets {
        lassign [group_mean $net] mean sinks
        lappend means $mean
        puts "cts: round $round group [$net getName] $sinks pins, mean [format %.1f $mean] ps"
    }
    set target [tcl::mathfunc::max {*}$means]
    set added 0
    foreach net $group_nets mean $means root $group_roots {
        set count [expr {int(floor(($target - $mean) / $cts_delay_buffer_ps + 0.5))}]
        if {$count < 1} continue
        set driver [$root getNet]
        $root disconnect
        set input $driver
        lassign [[$root getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block $buffer_master clkdelay_$delay_index]
            set output [odb::dbNet_create $block clknet_delay_$delay_index]
            $output setSigType CLOCK
            $buffer setLocation $x [expr {$y - $step}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            set input $output
            incr delay_index
        }
        $root connect $input
        incr added $count
    }
    puts "cts: round $round added $added delay buffers, target [format %.1f $target] ps"
    if {!$added} break
    global_connect
    detailed_placement
}

# Groups after balancing
estimate_parasitics -placement
foreach net $group_nets {
    lassign [group_mean $net] mean sinks
    puts "cts: group [$net getName] $sinks pins, mean [format %.1f $mean] ps"
}
