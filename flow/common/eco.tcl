# ============================================================================
# eco.tcl : timing repair on the routed database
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

# Same release of the scan enable as after the tree
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# Extracted parasitics reach every corner only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The router's state comes from a fresh global route, which the repair
# needs for the nets that it changes. Those are estimated from their global
# routes, and the rest keep their extracted parasitics.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
global_route -congestion_iterations 50
estimate_parasitics -global_routing
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffering and pin swaps on routed nets stopped on the router's guides
# (RSZ-0074) or crashed it, so setup repair here only sizes cells.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
detailed_placement
check_placement

# Nets on new, moved or resized cells lose their wires, so that the router
# redoes them.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched nets removed"

global_route -end_incremental
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set reports $::env(FLOW_REPORTS)
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.rpt

write_db $::env(FLOW_OUTPUT)
