# ============================================================================
# cts.tcl : clock tree with the memories on the register tree
# ============================================================================

source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc

set_dont_use $place_dont_use
set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
set_wire_rc -clock -layer $cts_wire_layer

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins come off the clock net here and
# join the register tree's leaves afterwards.
# A hardened block's clock pin is led by the block's own mean latency, so
# that its registers are clocked with the level's own.
set leads {}
foreach master $design_macros {
    dict set leads $master $cts_macro_lead
}
if {[info exists cts_block_latency]} {
    foreach {master file} $cts_block_latency {
        set handle [open $file r]
        dict set leads $master [expr {[string trim [read $handle]] + $cts_block_lead}]
        close $handle
    }
}

set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $leads $master]} continue
    set iterm [$inst findITerm $cts_macro_clock_pin]
    lappend macro_clocks $iterm [$iterm getNet] [dict get $leads $master]
    $iterm disconnect
}

# Macro and block outlines, which a branch's repeaters must stay out of
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Points i/n along the L-shaped path from (x0, y0) to (x1, y1), i = 1..n,
# horizontal leg first for order "xy", vertical first for "yx"
proc path_points {x0 y0 x1 y1 n order} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set points {}
    for {set i 1} {$i <= $n} {incr i} {
        set run [expr {$length * double($i) / $n}]
        if {$order eq "xy"} {
            set first [expr {min($run, abs($dx))}]
            set x [expr {$x0 + ($dx < 0 ? -$first : $first)}]
            set second [expr {$run - $first}]
            set y [expr {$y0 + ($dy < 0 ? -$second : $second)}]
        } else {
            set first [expr {min($run, abs($dy))}]
            set y [expr {$y0 + ($dy < 0 ? -$first : $first)}]
            set second [expr {$run - $first}]
            set x [expr {$x0 + ($dx < 0 ? -$second : $second)}]
        }
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
    return $points
}

# The repeaters before the last, which sits at the pin, clear every macro
proc points_clear {points boxes} {
    foreach point [lrange $points 0 end-1] {
        lassign $point x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                return 0
            }
        }
    }
    return 1
}

# No dummy loads: a cell whose output drives nothing serves no function
# (flow/checks/dead_cells.py counts such cells in the routed netlist).
if {[info exists cts_gate_port]} {
    source flow/common/cts_gates.tcl
} else {
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
        -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load
}

# A clock port on the die's edge is far from the tree's root buffers, which
# the tree builder places amid their sinks and feeds by one long wire. The
# port's trunk is a chain of repeaters, one every cts_repeater_um, from the
# port to the root buffers' centre, which then hang from the trunk's end.
# Branches to memories and blocks may start from the trunk.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
set trunk_ends {}
foreach port $cts_trunks {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "trunk port $port not found"
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks [$net getITerms]
    if {![llength $sinks]} {
        error "trunk port $port drives nothing"
    }
    set end_x 0
    set end_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set end_x [expr {$end_x + $x}]
        set end_y [expr {$end_y + $y}]
    }
    set end_x [expr {round($end_x / double([llength $sinks]))}]
    set end_y [expr {round($end_y / double([llength $sinks]))}]
    set distance [expr {(abs($end_x - $port_x) + abs($end_y - $port_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $cts_repeater_um)))}]
    set points ""
    foreach order {yx xy} {
        set trial [path_points $port_x $port_y $end_x $end_y $count $order]
        if {[points_clear [concat $trial [list {}]] $macro_boxes]} {
            set points $trial
            break
        }
    }
    if {$points eq ""} {
        error "no trunk path from $port clear of the macros"
    }
    # Delay stages at the trunk's end make the registers later, for block
    # clock pins whose branches from the trunk cannot come early enough
    for {set i 0} {$i < $cts_root_delay_stages} {incr i} {
        lappend points [list $end_x $end_y]
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    set input $net
    set stage 0
    foreach point $points {
        set buffer [odb::dbInst_create $block $buffer_master clktrunk_${port}_$stage]
        set output [odb::dbNet_create $block clknet_trunk_${port}_$stage]
        $output setSigType CLOCK
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr stage
    }
    foreach iterm $sinks {
        $iterm connect $input
    }
    dict set trunk_ends $port [$input getName]
    puts "cts: trunk of $port by $stage buffers over [format %.1f $distance] um to [llength $sinks] root buffers"
}

# Each memory and block clock pin gets a branch of its own: a chain of
# buffers, one every cts_repeater_um along an L-shaped path, the last beside
# the pin, fed from the register tree's net whose arrival, plus the chain,
# comes nearest the registers' mean latency less the pin's lead. A net
# feeds one branch at most. The estimate is then checked against the
# parasitics of the placed branch, and a branch that misses its target by
# more than cts_macro_tolerance is rebuilt with the estimate corrected by
# what it missed, for at most cts_macro_rounds rounds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock_pins -clock [get_clocks $cts_macro_clock]] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
        lappend latencies [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts "cts: register latency mean [format %.1f $mean] ps"

proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Builds the branch of one pin and returns its estimated arrival
proc build_branch {index iterm net lead correction} {
    global mean used macro_boxes buffer_master block dbu
    global cts_macro_buffer_ps cts_wire_ps_per_um cts_repeater_um cts_pin_offset_um
    set target [expr {$mean - $lead}]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The branch ends outside the macro, off the edge that holds the pin,
    # so that its path runs beside the macro and not along its edge
    set outline [[$iterm getInst] getBBox]
    set offset [expr {round($cts_pin_offset_um * $dbu)}]
    set edges [list \
        [expr {$pin_x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset}] $pin_y] \
        [expr {[$outline xMax] - $pin_x}] [list [expr {[$outline xMax] + $offset}] $pin_y] \
        [expr {$pin_y - [$outline yMin]}] [list $pin_x [expr {[$outline yMin] - $offset}]] \
        [expr {[$outline yMax] - $pin_y}] [list $pin_x [expr {[$outline yMax] + $offset}]]]
    set nearest ""
    foreach {gap point} $edges {
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            lassign $point pin_x pin_y
        }
    }
    set best ""
    foreach candidate [tree_nets $net] {
        if {[$candidate getName] in $used || [string match clknet_macro_* [$candidate getName]]} continue
        set driver ""
        foreach other [$candidate getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set count [expr {max(1, int(ceil($distance / $cts_repeater_um)))}]
        set points ""
        foreach order {yx xy} {
            set trial [path_points $driver_x $driver_y $pin_x $pin_y $count $order]
            if {[points_clear $trial $macro_boxes]} {
                set points $trial
                break
            }
        }
        if {$points eq ""} continue
        set arrival [expr {[pin_arrival $driver] + $count * $cts_macro_buffer_ps \
                               + $cts_wire_ps_per_um * $distance + $correction}]
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
            set best_arrival $arrival
            set best_points $points
        }
    }
    if {$best eq ""} {
        error "no tree net for [[$iterm getInst] getName]"
    }
    lappend used [$best getName]

    set input $best
    set stage 0
    foreach point $best_points {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_$stage]
        set output [odb::dbNet_create $block clknet_macro_${index}_$stage]
        $output setSigType CLOCK
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr stage
    }
    $iterm connect $input
    puts "cts: [[$iterm getInst] getName] by $stage buffers from [$best getName], target [format %.1f $target] ps, estimate [format %.1f $best_arrival] ps"
    return [list [$best getName] $stage $best_arrival]
}

proc remove_branch {index stages tap iterm} {
    global block used
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        odb::dbInst_destroy [$block findInst clkbuf_macro_${index}_$stage]
        odb::dbNet_destroy [$block findNet clknet_macro_${index}_$stage]
    }
    set at [lsearch -exact $used $tap]
    set used [lreplace $used $at $at]
}

set used {}
set branches {}
set index 0
foreach {iterm net lead} $macro_clocks {
    lassign [build_branch $index $iterm $net $lead 0.0] tap stages estimate
    lappend branches [list $index $iterm $net $lead $tap $stages $estimate 0.0]
    incr index
}
global_connect
detailed_placement

for {set round 1} {$round <= $cts_macro_rounds} {incr round} {
    estimate_parasitics -placement
    set rebuilt 0
    set next {}
    foreach branch $branches {
        lassign $branch index iterm net lead tap stages estimate correction
        set target [expr {$mean - $lead}]
        set arrival [pin_arrival $iterm]
        if {abs($arrival - $target) > $cts_macro_tolerance} {
            set correction [expr {$correction + $arrival - $estimate}]
            remove_branch $index $stages $tap $iterm
            lassign [build_branch $index $iterm $net $lead $correction] tap stages estimate
            incr rebuilt
        }
        lappend next [list $index $iterm $net $lead $tap $stages $estimate $correction]
    }
    set branches $next
    puts "cts: round $round rebuilt $rebuilt of [llength $branches] branches"
    if {$rebuilt == 0} break
    global_connect
    detailed_placement
}

# A branch that still arrives early gets delay buffers beside its pin, one
# for each cts_delay_buffer_ps that it is early. The rounds above cannot
# make a branch earlier than its best tap, so a late branch stays late.
estimate_parasitics -placement
set trimmed 0
foreach branch $branches {
    lassign $branch index iterm net lead
    set early [expr {$mean - $lead - [pin_arrival $iterm]}]
    set count [expr {int(floor($early / $cts_delay_buffer_ps + 0.5))}]
    if {$early <= $cts_macro_tolerance || $count < 1} continue
    set input [$iterm getNet]
    foreach other [$input getITerms] {
        if {[$other isOutputSignal]} {
            lassign [[$other getInst] getLocation] x y
        }
    }
    $iterm disconnect
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_trim_${index}_$stage]
        set output [odb::dbNet_create $block clknet_trim_${index}_$stage]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
    }
    $iterm connect $input
    incr trimmed $count
    puts "cts: [[$iterm getInst] getName] [format %.1f $early] ps early, $count delay buffers"
}
if {$trimmed} {
    global_connect
    detailed_placement
}
check_placement

estimate_parasitics -placement
foreach branch $branches {
    lassign $branch index iterm net lead
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] arrives at [format %.1f [pin_arrival $iterm]] ps, target [format %.1f [expr {$mean - $lead}]] ps"
}
report_clock_skew
report_clock_latency -include_internal_latency

write_db $::env(FLOW_OUTPUT)
