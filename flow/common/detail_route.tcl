# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source flow/common/open.tcl

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt

write_db $::env(FLOW_OUTPUT)
