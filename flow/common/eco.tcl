# ============================================================================
# eco.tcl : last repairs on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Same release of the test inputs as after the tree
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]
foreach port $place_case_ports {
    if {$port eq $scan_enable_port} continue
    set held($port) [sta::pin_case_logic_value [sta::find_pin $port]]
}
proc release_test_mode {} {
    foreach port [array names ::held] {
        unset_case_analysis [get_ports $port]
    }
}
proc hold_test_mode {} {
    foreach {port value} [array get ::held] {
        set_case_analysis $value [get_ports $port]
    }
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner reads the extraction by itself. Nets that the repair changes
# are estimated from their global routes until they are routed again.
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

# A level whose full detailed route takes hours only reports here, and
# its database is passed on as it came.
if {!$eco_repair} {
    puts "eco: report only"
    file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
    exit
}

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Registers on a clock net whose clock slew exceeds the limit get a buffer
# of their own, placed at their centre.
set clock_fixes 0
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict lappend register_clocks [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $register_clocks {
    set slow {}
    foreach pin $pins {
        if {[get_property $pin slew_max_rise] > $eco_clock_slew_ps} {
            lappend slow $pin
        }
    }
    if {![llength $slow]} continue
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins $slow -location [centre $slow] \
        -buffer_name eco_clkbuf_$clock_fixes -net_name eco_clknet_$clock_fixes
    puts "eco: [llength $slow] registers on $net over $eco_clock_slew_ps ps get a buffer"
    incr clock_fixes
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# A register that misses setup is clocked later by delay buffers ahead of
# its clock pin, as far as its own paths out have the slack for it and
# its clock stays within eco_skew_spread_ps of the earliest register's, or
# no later than the latest register, where the tree spreads wider. Sizing
# below shares out what is left between both sides, and hold repair takes
# up what its inputs lose. Registers on one clock net that need the same
# delay share the buffers.
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks $cts_macro_clock]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set latest_allowed [expr {max([tcl::mathfunc::min {*}$arrivals] + $eco_skew_spread_ps, [tcl::mathfunc::max {*}$arrivals])}]
set late {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [[get_property $path endpoint] instance]
    if {$endpoint ne "NULL"} {
        lappend failing [list [get_full_name $endpoint] [get_property $path slack]]
    }
}
foreach entry $failing {
    lassign $entry name slack
    set inst [get_cells $name]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} continue
    set out 1e6
    foreach from [find_timing_paths -from $inst -path_delay max] {
        set out [get_property $from slack]
    }
    set need [expr {-$slack}]
    set room [expr {min($out, $latest_allowed - [get_property $clock_pin arrival_max_rise])}]
    set stages [expr {min(int(ceil($need / $eco_skew_delay_ps)), int(floor($room / $eco_skew_delay_ps)))}]
    if {$stages < 1} {
        puts "eco: [get_full_name $inst] misses by [format %.1f $need] ps, no room for skew (out [format %.1f $out])"
        continue
    }
    dict lappend late [list [get_full_name [get_nets -of_objects $clock_pin]] $stages] $clock_pin
}
dict for {key pins} $late {
    lassign $key net stages
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $eco_skew_buffer -load_pins [get_pins $pins] -location [centre $pins] \
            -buffer_name eco_skewbuf_$clock_fixes -net_name eco_skewnet_$clock_fixes
        incr clock_fixes
    }
    puts "eco: [llength $pins] registers on $net clocked later by $stages $eco_skew_buffer"
}

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------
# The extracted slews exceed what repair_design sees on its own estimates,
# so the driver of each net with a slow load is sized up within its family
# until the load's slew is under the target.
proc load_slew {net} {
    set worst 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
proc family {master} {
    regexp {^(.*x)[0-9p]+(f?)_ASAP7_75t_[A-Z]+$} $master -> stem suffix
    set found {}
    foreach cell [get_lib_cells */${stem}*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp {^(.*x)[0-9p]+(f?)_ASAP7_75t_[A-Z]+$} $name -> other other_suffix]} continue
        if {$other ne $stem || $other_suffix ne $suffix || [dict exists $found $name]} continue
        set barred 0
        foreach pattern $::place_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict set found $name [get_property $cell area]
        }
    }
    return [lsort -real -stride 2 -index 1 $found]
}
release_test_mode
set resized 0
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $eco_slew_ps} {
        set net [get_nets -of_objects $pin]
        if {[llength $net]} {
            dict set slow_nets [get_full_name $net] 1
        }
    }
}
foreach name [dict keys $slow_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set start [load_slew $net]
    foreach {candidate candidate_area} [family $master] {
        if {$candidate_area <= $area} continue
        replace_cell [$inst getName] $candidate
        if {[load_slew $net] <= $eco_slew_ps} break
    }
    puts "eco: $name [format %.1f $start] ps, driver $master to [[$inst getMaster] getName], [format %.1f [load_slew $net]] ps"
    incr resized
}
puts "eco: $resized drivers of slow nets sized"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Buffering and pin swaps on routed nets stopped on the router's guides
# (RSZ-0074) or crashed it, so setup repair here only sizes cells.
estimate_parasitics -placement
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $spef
}
repair_design -slew_margin $route_slew_margin
hold_test_mode
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# Only new and resized cells move
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement

# Partly routed nets broke the detailed router's connectivity check (over
# a million violations after its first pass on the slice), so once anything
# has changed every signal net is routed again on its guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
# Clock nets that the balance stage changed come with global routes only
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
    incr unrouted
}
puts "eco: $clock_fixes clock buffers, $changed cells new, moved or resized, $unrouted nets without wires"
if {$changed || $unrouted} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

global_route -end_incremental
global_connect
check_supplies

estimate_parasitics -placement
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $spef
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set reports $::env(FLOW_REPORTS)
if {$changed || $unrouted} {
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

write_db $::env(FLOW_OUTPUT)
