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

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# Each memory gets a buffer of its own beside its clock pin, fed from the
# register tree's net whose arrival, plus the wire and the buffer, comes
# nearest the registers' mean latency less a margin for the read path. A
# net feeds one memory at most, so no tree net takes more than one long
# branch.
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

set buffer_master [[ord::get_db] findMaster $cts_root_buffer]
set used {}
set count 0
foreach {iterm net lead} $macro_clocks {
    set target [expr {$mean - $lead}]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
        set location [[$driver getInst] getLocation]
        set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / 1000.0}]
        set pin [get_pins [get_full_name [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]]
        set arrival [expr {[get_property $pin arrival_max_rise] + $cts_macro_buffer_ps + $cts_wire_ps_per_um * $distance}]
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "no tree net for [[$iterm getInst] getName]"
    }
    lappend used [$best getName]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
    set buffer_net [odb::dbNet_create $block clknet_macro_$count]
    $buffer_net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    puts "cts: [[$iterm getInst] getName] by clkbuf_macro_$count from [$best getName], target [format %.1f $target] ps, estimate [format %.1f $best_arrival] ps"
    incr count
}
global_connect

detailed_placement
check_placement

estimate_parasitics -placement
foreach {iterm net lead} $macro_clocks {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts "cts: $name arrives at [format %.1f [get_property [sta::find_pin $name] arrival_max_rise]] ps"
}
report_clock_skew
report_clock_latency -include_internal_latency

write_db $::env(FLOW_OUTPUT)
