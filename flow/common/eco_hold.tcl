# ============================================================================
# eco_hold.tcl : delay cells ahead of the last hold misses on the routed database
# ============================================================================
# Endpoints still under the hold margin after the threshold swaps get a
# delay cell ahead of the endpoint pin: the first of eco_hold_cells that
# lifts hold at the pin to the margin while setup there keeps its margin.
# Such a miss is left where no cell on its path can take a slower twin, as
# on a register's output wired straight into a scan input. Only the new
# cells are placed, every other cell keeps its place, and only the nets
# that a delay cell splits lose their wires and are routed again.

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Shift paths are timed too: the scan enable is released, as in the other
# repair stages, and held test inputs stay held.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction of the input, one read for each corner. The split nets are
# estimated from their placement until they are routed. The session does
# not extract: a database written after extract_parasitics loses the
# routed wires' patches (eco_swap.tcl).
estimate_parasitics -placement
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
set endpoints {}
foreach path $paths {
    if {[get_property $path slack] >= $eco_hold_margin} continue
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
        puts "eco: [get_full_name $pin] is a port, left as it is"
        continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        puts "eco: [get_full_name $pin] is a macro pin, left as it is"
        continue
    }
    lappend endpoints [get_full_name $pin]
}

set split_nets {}
set fixes 0
foreach name $endpoints {
    set pin [get_pins $name]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set old_net [get_nets -of_objects $pin]
    set old_name [get_full_name $old_net]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_holdbuf_$fixes -net_name eco_holdnet_$fixes
    set new_net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $new_net -filter "direction == output"]
    set cell [get_full_name [$driver instance]]
    if {![string match eco_holdbuf_* $cell]} {
        error "eco: no delay cell was put ahead of $name"
    }
    # The first kind that meets both margins, else the one that does best
    # for hold while setup keeps its margin
    set chosen ""
    set best ""
    foreach kind $eco_hold_cells {
        replace_cell $cell $kind
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$setup < $eco_setup_margin} break
        if {$best eq "" || $hold > [lindex $best 1]} {
            set best [list $kind $hold $setup]
        }
        if {$hold >= $eco_hold_margin} {
            set chosen $kind
            break
        }
    }
    if {$chosen eq ""} {
        if {$best eq ""} {
            error "eco: no delay cell ahead of $name keeps setup at $eco_setup_margin ps"
        }
        set chosen [lindex $best 0]
        replace_cell $cell $chosen
    }
    dict set split_nets $old_name [sta::sta_to_db_net [get_nets $old_name]]
    dict set split_nets [get_full_name $new_net] [sta::sta_to_db_net $new_net]
    puts "eco: $name hold [format %.1f $hold_before] ps, setup [format %.1f $setup_before] ps;\
        behind $cell ($chosen) hold [format %.1f [get_property $pin slack_min]] ps,\
        setup [format %.1f [get_property $pin slack_max]] ps, estimated"
    incr fixes
}
puts "eco: $fixes delay cells"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new cell keeps one site clear on each side, so that it takes no access
# point of a neighbour's pin.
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
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts "eco: $name [[$inst getMaster] getName] at [format %.3f [expr {$x / double($dbu)}]]\
        [format %.3f [expr {$y / double($dbu)}]] um"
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

if {$fixes} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_hold_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $::env(FLOW_REPORTS)/eco_hold_antennas.rpt

write_db $::env(FLOW_OUTPUT)
