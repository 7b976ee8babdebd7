# ============================================================================
# global_route.tcl : global routing and repair on routed parasitics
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
set reports $::env(FLOW_REPORTS)
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Same release of the scan enable as after the tree
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimate. The resizer reroutes the nets that it
# changes in an incremental session of its own. A second session around
# the repair stopped the top with GRT-0228 (an edge's usage below zero),
# so only the legalization runs in one, as in the stock flow.
# The test mode holds the clock gates' test enables, which case analysis
# hides from repair_design, so it is released for the electrical repair
# and held again for timing repair.
foreach port $place_case_ports {
    if {$port eq $scan_enable_port} continue
    set held($port) [sta::pin_case_logic_value [sta::find_pin $port]]
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $route_slew_margin
foreach {port value} [array get held] {
    set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect
check_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(FLOW_OUTPUT)
