# ============================================================================
# report.tcl : timing, area and Vt report of one stage in one mode
# ============================================================================

# A routed stage is timed on its extracted parasitics and built tree.
if {[info exists ::env(FLOW_SPEF)]} {
    set ::clock_tree_built 1
}
source flow/common/open.tcl

set mode   $::env(FLOW_MODE)
set report $::env(FLOW_REPORT)
read_sdc_strict flow/$level/$mode.sdc

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which leaves every gated register untimed in shift mode. The flow
# releases that case analysis so that those registers are timed. Sign-off
# reads the SDC as written.
foreach port $flow_gate_test_ports {
    if {[sta::pin_case_logic_value [sta::find_pin $port]] eq "1"} {
        unset_case_analysis [get_ports $port]
    }
}

# The extraction is read for each corner. Read once, it annotated the
# corners together and gave hold at FF 3.7 ps worse than the repair stages
# and sign-off, which read it for each corner (runs/handoff.rst).
if {[info exists ::env(FLOW_SPEF)]} {
    set_propagated_clock [all_clocks]
    if {[info exists flow_corners]} {
        foreach corner [string tolower $flow_corners] {
            read_spef -corner $corner $::env(FLOW_SPEF)
        }
    } else {
        read_spef $::env(FLOW_SPEF)
    }
} else {
    set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
    estimate_parasitics -placement
}

set out [open $report w]

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register, a port without delay
# or a combinational loop stops the flow.
set clean [check_setup -verbose]
puts $out "Constraint checks ($mode): [expr {$clean ? {clean} : {FAILED, see the log}}]"

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

puts $out ""
puts $out [format "%-12s %10s %12s" "Check" "WNS (ps)" "TNS (ps)"]
puts $out [format "%-12s %10.1f %12.1f" setup [expr {min(0, $setup_wns)}] $setup_tns]
puts $out [format "%-12s %10.1f %12.1f" hold [expr {min(0, $hold_wns)}] $hold_tns]
puts $out [format "%-12s %10.1f" "worst setup" $setup_wns]
puts $out [format "%-12s %10.1f" "worst hold" $hold_wns]

# ----------------------------------------------------------------------------
# Failing setup endpoints by unit
# ----------------------------------------------------------------------------
# The unit is the endpoint's instance path with generate indices removed,
# so the sixteen lanes count as one unit.
array set unit_count {}
array set unit_worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path pin]]
    set unit [file dirname [file dirname [string map {. /} $pin]]]
    set unit [string map {/ .} [regsub -all {\[[0-9]+\]} $unit {[*]}]]
    if {$unit eq "."} {
        set unit "(top)"
    }
    set slack [sta::time_sta_ui [$path slack]]
    incr unit_count($unit)
    if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
        set unit_worst($unit) $slack
    }
}
puts $out ""
puts $out [format "%-48s %10s %10s" "Unit of failing endpoints" "Endpoints" "Worst (ps)"]
foreach unit [lsort [array names unit_count]] {
    puts $out [format "%-48s %10d %10.1f" $unit $unit_count($unit) $unit_worst($unit)]
}

# ----------------------------------------------------------------------------
# Area, cells and Vt
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        incr vt_count($tag)
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Free area: the core less macros with their halos, overlaps counted once
set halo [expr {round($fp_macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap rect $taken {list [lindex $rect 0] [lindex $rect 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap rect $taken {list [lindex $rect 1] [lindex $rect 3]}]]]
set taken_area 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        foreach rect $taken {
            lassign $rect left bottom right top
            if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
                set taken_area [expr {$taken_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
                break
            }
        }
    }
}
set free_area [expr {$core_area - $taken_area}]

puts $out ""
puts $out [format "%-28s %12.1f" "Core area (um2)" $core_area]
puts $out [format "%-28s %12.1f" "Macro area (um2)" $macro_area]
puts $out [format "%-28s %12.1f" "Free area (um2)" $free_area]
puts $out [format "%-28s %12.1f" "Standard-cell area (um2)" $cell_area]
puts $out [format "%-28s %12.1f%%" "Utilization of free area" [expr {100.0 * $cell_area / $free_area}]]
puts $out [format "%-28s %12d" "Standard cells" $cells]
foreach tag {L R SL} name {LVT RVT SLVT} {
    puts $out [format "%-28s %12d %6.1f%%" "$name cells" $vt_count($tag) [expr {100.0 * $vt_count($tag) / max(1, $cells)}]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

puts [exec cat $report | head -40]
if {!$clean} {
    error "constraint checks failed in $mode mode"
}
