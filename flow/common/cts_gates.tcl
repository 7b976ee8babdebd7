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
    -sink_clustering_max_diameter $cts_cluster_diameter

# Registers off the leaf level
# The builder leaves a few registers on branch nets beside buffers, and a
# few leaves of less than cts_leaf_min registers at the end of a branch.
# In release 1.1 such a register was the slice's earliest, and such leaves
# its latest but the beat gate's. These registers join the nearest leaf of
# their own group, and a buffer left without loads is removed.
proc tree_buffers_and_registers {net} {
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    return [list $buffers $registers]
}

set moved 0
set removed 0
foreach root $group_nets {
    set leaves {}
    set strays {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lassign [tree_buffers_and_registers $net] buffers registers
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
        if {[llength $buffers] || [llength $registers] < $cts_leaf_min} {
            set strays [concat $strays $registers]
        } elseif {$net ne $root} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} continue
    foreach iterm $strays {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            foreach other [$leaf getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [[$other getInst] getLocation] leaf_x leaf_y
                }
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $nearest
        incr moved
    }
}

# Buffers left without loads, from the leaves upward
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![string match clknet_* [$output getName]]} continue
        # The builder's dummy loads go with the buffer
        set loads 0
        set dummies {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$output getBTerms]]} continue
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
        break
    }
}
puts "cts: $moved registers moved to leaves, $removed buffers removed"

# Wide groups
# A gate in cts_wide_gates drives registers spread over the whole lane
# array. With the common clusters its routed tree had two branch stages of
# about 80 ps each and spread over 63 ps. The builder takes one set of
# clusters a run (a second run stops on its delay tables, CTS-0065), so
# here each leaf of such a group is split in two along its longer side,
# and every branch longer than cts_wide_buffer_um gets repeaters.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set split 0
set repeaters 0
foreach gate $gates net [lrange $group_nets 0 end-1] {
    if {[$gate getName] ni $cts_wide_gates} continue
    set branches {}
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers 0
        foreach iterm [clock_loads $current] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
                incr buffers
            }
        }
        if {$buffers} {
            lappend branches $current
        } else {
            lappend leaves $current
        }
    }

    foreach leaf $leaves {
        set loads [clock_loads $leaf]
        if {[llength $loads] <= $cts_wide_cluster_size} continue
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted {}
        foreach iterm $loads {
            lappend sorted [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
        }
        set sorted [lsort -integer -index 0 $sorted]
        set half [expr {[llength $sorted] / 2}]
        set first {}
        set second {}
        foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
            lappend first [lindex $entry 1]
        }
        foreach entry [lrange $sorted $half end] {
            lappend second [lindex $entry 1]
        }
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [[$driver findITerm A] getNet]
        $driver setLocation {*}[centroid $first]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$split]
        set output [odb::dbNet_create $block clknet_split_$split]
        $output setSigType CLOCK
        $buffer setLocation {*}[centroid $second]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $output
        }
        incr split
    }

    foreach branch $branches {
        set driver ""
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        # Every load of a branch gets as many repeaters as its farthest,
        # which keeps the builder's balance between them
        set count 0
        foreach iterm [clock_loads $branch] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            set count [expr {max($count, int(ceil($distance / $cts_wide_buffer_um)) - 1)}]
        }
        if {$count < 1} continue
        foreach iterm [clock_loads $branch] {
            lassign [[$iterm getInst] getLocation] x y
            set points ""
            foreach order {xy yx} {
                set trial [lrange [path_points $driver_x $driver_y $x $y [expr {$count + 1}] $order] 0 end-1]
                if {[points_clear [concat $trial [list {}]] $macro_boxes]} {
                    set points $trial
                    break
                }
            }
            if {$points eq ""} continue
            $iterm disconnect
            set input $branch
            foreach point $points {
                set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$split]
                set output [odb::dbNet_create $block clknet_split_$split]
                $output setSigType CLOCK
                $buffer setLocation {*}$point
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $output
                set input $output
                incr split
                incr repeaters
            }
            $iterm connect $input
        }
    }
}
puts "cts: wide groups: [expr {$split - $repeaters}] leaves split, $repeaters branch repeaters"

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
    set arrivals {}
    foreach iterm [group_sinks $net] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts "cts: group [$net getName] $sinks pins, mean [format %.1f $mean] ps,\
        [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}
