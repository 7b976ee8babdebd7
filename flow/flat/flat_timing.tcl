# ============================================================================
# flat_timing.tcl : flat timing of flamenco_fm over its slices
# ============================================================================

# One sta session for each mode and corner. A failure is collected and the
# session goes on where it can, so that one run shows every failure, and
# exits with 1 after the report is written.

set mode            $::env(FLAT_MODE)
set corner          $::env(FLAT_CORNER)
set report_file     $::env(FLAT_REPORT)
set slices          $::env(FLAT_SLICES)
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
set keep_gate_case  $::env(FLAT_KEEP_GATE_CASE)

set failures {}
set start [clock seconds]

proc fail {message} {
    lappend ::failures $message
    puts "flat: FAIL $message"
}

proc elapsed {step} {
    puts "flat: $step at [expr {[clock seconds] - $::start}] s"
}

proc verdict {} {
    if {[llength $::failures]} {
        puts "flat: verdict $::mode $::corner FAIL"
        exit 1
    }
    puts "flat: verdict $::mode $::corner PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$corner ni {SS FF}} {
    fail "corner $corner is not SS or FF"
    verdict
}

set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
        lappend lib_files $::env(FLAT_LIB_DIR)/asap7sc7p5t_[format $group $vt $corner].lib
    }
}

# The SRAMs have one typical view, read at every corner
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    lappend lib_files $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_spefs   $::env(FLAT_SLICE_SPEFS)
set sdc_file      $::env(FLAT_SDC)

set inputs [concat $lib_files [list $top_netlist $slice_netlist $top_spef $sdc_file]]
foreach {instance spef} $slice_spefs {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    verdict
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $lib_files {
    read_liberty $lib
}

read_verilog $top_netlist
read_verilog $slice_netlist
link_design flamenco_fm
elapsed linked

# Every slice copy must be linked to the slice netlist
set slice_cells [llength [get_cells -quiet [lindex $slices 0]/*]]
foreach instance $slices {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        fail "instance $instance is not in the top netlist"
    } elseif {[$cell is_leaf]} {
        fail "instance $instance is a black box, not linked to the slice netlist"
    } else {
        set cells [llength [get_cells -quiet $instance/*]]
        puts "flat: $instance holds $cells cells"
        if {$cells == 0 || $cells != $slice_cells} {
            fail "instance $instance holds $cells cells, [lindex $slices 0] holds $slice_cells"
        }
    }
}

# Tap cells have no Liberty view and become black boxes without
# connections, which is harmless. A connected black box would drop its paths
# silently, so it fails.
set leaf_count 0
set black_boxes 0
set connected_black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    incr leaf_count
    if {[$instance liberty_cell] ne "NULL"} continue
    incr black_boxes
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin net] ne "NULL"} {
            lappend connected_black_boxes [get_full_name $instance]
            break
        }
    }
}
puts "flat: $leaf_count leaf cells, $black_boxes of them without a timing view"
if {[llength $connected_black_boxes]} {
    fail "[llength $connected_black_boxes] connected cells have no timing view, the first [lrange $connected_black_boxes 0 4]"
}
if {[llength $failures]} {
    verdict
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_spef
foreach {instance spef} $slice_spefs {
    read_spef -path $instance $spef
}
elapsed "parasitics read"

# A driver without parasitics counts only where it has a load. Unused
# outputs of SRAMs and dangling buffers have no wire to extract.
proc has_load {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        puts "flat: driver $name not found, counted as loaded"
        return 1
    }
    set pin [sta::get_port_pin_error driver $object]
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set loaded 1
            break
        }
    }
    $iterator finish
    return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set counts {}
set unannotated unknown
set partial unknown
set unannotated_loaded {}
# Drivers are listed one space in, and the unannotated loads of a partly
# annotated driver two spaces in.
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
        lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && [has_load $driver]} {
        lappend unannotated_loaded $driver
    }
}
set missing_parasitics [llength $unannotated_loaded]
if {[llength $counts] != 2} {
    fail "report_parasitic_annotation gave no counts"
} else {
    lassign $counts unannotated partial
    puts "flat: $unannotated drivers unannotated and $partial partially annotated, $missing_parasitics of them with loads, at most $max_unannotated allowed"
}
if {$missing_parasitics > $max_unannotated} {
    fail "$missing_parasitics loaded drivers without full parasitics, at most $max_unannotated allowed, the first [lrange $unannotated_loaded 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints are read as written. With the tree taken as built,
# every clock is propagated through both levels.
set ::clock_tree_built 1

# The timer only warns about a name that matches nothing, so its warnings
# are raised as errors while the constraints are read.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "SDC: $message"
}
set sdc_failed [catch {read_sdc $sdc_file} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$sdc_failed} {
    fail "constraints $sdc_file: $message"
    verdict
}
elapsed "constraints read"

# OpenSTA passes no rising clock edge through a clock gate whose test
# enable is held at 1, so in shift every register behind a gate would be
# unclocked. The case analysis on the gates' test enable is released, as
# in the flow's reports.
set settings [interp create]
$settings eval [list source flow/flamenco_fm/settings.tcl]
set gate_test_ports [$settings eval {set flow_gate_test_ports}]
interp delete $settings
foreach port $gate_test_ports {
    if {[get_ports -quiet $port] eq ""} {
        fail "clock gate test enable $port is not a port"
    } elseif {[sta::pin_case_logic_value [sta::find_pin $port]] ne "1"} {
        continue
    } elseif {$keep_gate_case} {
        puts "flat: case analysis on $port kept"
    } else {
        unset_case_analysis [get_ports $port]
        puts "flat: case analysis on $port released"
    }
}

# The slice memories have a typical view only. The slice's own constraints
# derate them as below, and the top's name only the engine memories.
set slice_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay -cell_check $slice_srams

# Added uncertainty, zero except in the negative test
set setup_margin $::env(FLAT_SETUP_MARGIN)
set hold_margin  $::env(FLAT_HOLD_MARGIN)
if {$setup_margin != 0 || $hold_margin != 0} {
    puts "flat: uncertainty raised by $setup_margin ps for setup and $hold_margin ps for hold"
    set_clock_uncertainty -setup [expr {33 + $setup_margin}] [all_clocks]
    set_clock_uncertainty -hold [expr {8 + $hold_margin}] [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Registers without a clock and ports without a delay are found by the
# constraint checks. A register behind a gate that passes only the falling
# edge still counts as clocked there, so every endpoint that a signal
# reaches must also have a timed setup path.
sta::redirect_string_begin
set constraints_clean [check_setup -verbose -no_clock -unconstrained_endpoints]
set constraint_report [sta::redirect_string_end]
set constraint_warnings [regexp -all -inline -line {^Warning: .*$} $constraint_report]
if {!$constraints_clean} {
    fail "constraint checks: [join $constraint_warnings { / }]"
}

sta::worst_slack_cmd max
set endpoint_count 0
set untimed {}
foreach pin [sta::endpoints] {
    if {![$pin is_load] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    incr endpoint_count
    if {[sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max] eq "NULL"} {
        lappend untimed [get_full_name $pin]
    }
}
puts "flat: [llength $untimed] of $endpoint_count endpoints without a timed setup path"
if {[llength $untimed]} {
    fail "[llength $untimed] endpoints without a timed setup path, the first [lrange $untimed 0 4]"
}
elapsed "endpoints checked"

# Each endpoint's worst path is sorted by where it starts and ends: inside
# one slice copy, at the top alone, or across a slice boundary.
proc path_class {start end} {
    set from [lindex [split $start /] 0]
    set to [lindex [split $end /] 0]
    set from_slice [expr {$from in $::slices}]
    set to_slice [expr {$to in $::slices}]
    if {!$from_slice && !$to_slice} {
        return top
    }
    if {$from_slice && $to_slice && $from eq $to} {
        return inside
    }
    return crossing
}

# clk and ring_clk have no common period. Their crossings are bounded by
# set_max_delay, and the warning would repeat in every path report.
suppress_msg 1010

proc slack_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set results {}
foreach {check side} {setup max hold min} {
    set worst [slack_ps [sta::worst_slack_cmd $side]]
    dict set results $check wns $worst
    dict set results $check tns [slack_ps [sta::total_negative_slack_cmd $side]]
    dict set results $check violations [sta::endpoint_violation_count $side]

    set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
    sta::redirect_string_begin
    sta::report_path_ends [lrange $ends 0 2]
    dict set results $check paths [sta::redirect_string_end]

    foreach class {inside crossing top} {
        dict set results $check $class none
        dict set results $check ${class}_endpoint ""
    }
    foreach pin [sta::endpoints] {
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
        if {$path eq "NULL"} continue
        set slack [$path slack]
        set end [get_full_name $pin]
        set class [path_class [get_full_name [[$path start_path] pin]] $end]
        set worst_of_class [dict get $results $check $class]
        if {$worst_of_class eq "none" || $slack < $worst_of_class} {
            dict set results $check $class $slack
            dict set results $check ${class}_endpoint $pin
        }
    }
    foreach class {inside crossing top} {
        set endpoint [dict get $results $check ${class}_endpoint]
        if {$endpoint eq ""} continue
        dict set results $check $class [slack_ps [dict get $results $check $class]]
        sta::redirect_string_begin
        report_checks -path_delay $side -to $endpoint -format full
        dict set results $check ${class}_path [sta::redirect_string_end]
    }
    elapsed "$check done"

    if {$worst < 0} {
        fail "$check worst slack $worst ps on [dict get $results $check violations] endpoints"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set report [open $report_file w]
set title "Flat timing of flamenco_fm, mode $mode, corner $corner"
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report [format "%-20s %s" "Top netlist" $top_netlist]
puts $report [format "%-20s %s" "Slice netlist" $slice_netlist]
puts $report [format "%-20s %s" "Top parasitics" $top_spef]
foreach {instance spef} $slice_spefs {
    puts $report [format "%-20s %s" "$instance parasitics" $spef]
}
puts $report [format "%-20s %s" "Constraints" $sdc_file]
puts $report [format "%-20s %s" "Leaf cells" "$leaf_count, $black_boxes without a timing view"]
puts $report [format "%-20s %s" "Annotation" "$unannotated drivers unannotated, $partial partially annotated, $missing_parasitics of them with loads"]
puts $report [format "%-20s %s" "Constraint checks" [expr {$constraints_clean ? "clean" : [join $constraint_warnings { / }]}]]
puts $report [format "%-20s %s" "Untimed endpoints" "[llength $untimed] of $endpoint_count"]
puts $report ""

set row "%-6s %10s %12s %10s %10s %10s %10s"
puts $report [format $row check "WNS (ps)" "TNS (ps)" violations inside crossing top]
foreach check {setup hold} {
    puts $report [format $row $check {*}[lmap key {wns tns violations inside crossing top} {dict get $results $check $key}]]
}
puts $report ""
puts $report "Inside, crossing and top give the worst slack of the endpoints whose worst path"
puts $report "starts and ends in one slice copy, crosses a slice boundary, or stays at the top."

foreach check {setup hold} {
    set heading "Worst $check paths"
    puts $report "\n$heading\n[string repeat - [string length $heading]]"
    puts $report [dict get $results $check paths]
    foreach class {inside crossing top} {
        if {[dict get $results $check $class] eq "none"} continue
        set heading "Worst $check path, $class"
        puts $report "\n$heading\n[string repeat - [string length $heading]]"
        puts $report [dict get $results $check ${class}_path]
    }
}

if {[llength $untimed]} {
    puts $report "\nEndpoints without a timed setup path\n------------------------------------"
    puts $report [join $untimed "\n"]
}

if {$missing_parasitics > 0} {
    puts $report "\nLoaded drivers without parasitics\n---------------------------------"
    puts $report [join $unannotated_loaded "\n"]
}
close $report
elapsed "report written"

foreach check {setup hold} {
    puts "flat: result $mode $corner $check [join [lmap key {wns tns violations inside crossing top} {list $key [dict get $results $check $key]}]]"
}
verdict
