# ============================================================================
# check_timing.tcl : time a level from its hand-off files alone
# ============================================================================

# A fresh session reads the abstracts, the netlist, the parasitics and one
# hand-off SDC, with the platform's cells and SRAMs at SS and FF. Blocks
# (the slices at the top) are timed by their Liberty models, the late model
# of each corner for max paths and its early twin for min paths. Every
# problem is printed as a FAIL line and the session exits with 1 at the end.

set level     $::env(HANDOFF_LEVEL)
set netlist   $::env(HANDOFF_NETLIST)
set spef      $::env(HANDOFF_SPEF)
set sdc       $::env(HANDOFF_SDC)
set result    $::env(HANDOFF_RESULT)
set mode      $::env(HANDOFF_MODE)

# The level's library lists at each corner, with the slice's hand-off views
# (SLICE_VIEWS) at the top
source flow/$level/settings.tcl
set top $design_top
foreach flow_corner {SS FF} {
    source flow/common/libs.tcl
    set libs($flow_corner) $lib_files
}
set lefs [concat [list $tech_lef] $lef_files]
source flow/handoff/block_models.tcl
set early_models {}
foreach corner {SS FF} {
    foreach pair [block_models $corner] {
        lappend early_models [lindex $pair 1]
    }
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc finish {} {
    if {$::failures} {
        puts "CHECK FAIL ($::failures)"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

foreach file [concat $lefs $libs(SS) $libs(FF) $early_models [list $netlist $spef $sdc]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# The SDC stands alone
# ----------------------------------------------------------------------------
# Plain SDC commands only, and no variable, expression, file or helper
set allowed {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_transition set_clock_groups
    set_input_delay set_output_delay set_driving_cell set_input_transition set_load
    set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_units group_path set_clock_sense set_sense
}
set selectors {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list}
set channel [open $sdc r]
set text [read $channel]
close $channel
set commands 0
set number 0
set delayed {max {} min {}}
set statement ""
foreach line [split $text "\n"] {
    incr number
    if {$statement eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} continue
    append statement " " $line
    if {[string index $line end] eq "\\"} {
        set statement [string range $statement 0 end-1]
        continue
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    if {$word ni $allowed} {
        fail "$sdc line $number: $word is not a plain SDC command"
    }
    if {[regexp {\$|;} $statement]} {
        fail "$sdc line $number: a variable or a second command"
    }
    foreach {match before selector} [regexp -all -inline {(^|\s)\[(\S+)} $statement] {
        if {$selector ni $selectors} {
            fail "$sdc line $number: \[$selector is not an object query"
        }
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $statement]} {
        set sides {max min}
        if {[regexp {\s-max\s} $statement]} {
            set sides max
        } elseif {[regexp {\s-min\s} $statement]} {
            set sides min
        }
        foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $statement] {
            foreach name $names {
                foreach side $sides {
                    dict set delayed $side $name 1
                }
            }
        }
    }
    incr commands
    set statement ""
}
puts "handoff: [file tail $sdc] holds $commands commands"
if {$failures} finish

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $lefs {
    read_lef $lef
}
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach lib $libs($corner) {
        read_liberty -corner [string tolower $corner] $lib
    }
    read_block_early_models $corner
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
puts "handoff: $top linked"

# Every cell with signal pins needs a timing view. Taps, fillers and decaps
# have none and need none.
set untimed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[llength [get_lib_cells -quiet */$name]]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {$signal && [llength [get_cells -quiet -filter "ref_name == $name" *]]} {
            lappend untimed $name
        }
    }
}
if {[llength $untimed]} {
    fail "cells without a timing view are used: [lrange $untimed 0 4]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read for each corner, as in the repair stages and sign-off; read once,
# hold at FF came out 3.7 ps worse
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without parasitics counts where it drives a load
proc has_load {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        return 1
    }
    set pin [sta::get_port_pin_error driver $object]
    set iterator [$pin connected_pin_iterator]
    set loaded 0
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
set counts [regexp -all -inline -line {^Found (\d+) } $annotation]
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver] && [has_load $driver]} {
        lappend unannotated $driver
    }
}
if {[llength $counts] != 4} {
    fail "report_parasitic_annotation gave no counts"
} elseif {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers without parasitics, the first [lrange $unannotated 0 4]"
} else {
    puts "handoff: every loaded driver annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timer only warns about a name that matches nothing, which is raised
# as an error here.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id "SDC: $message"
}
set failed [catch {read_sdc $sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$failed} {
    fail "$sdc: $message"
    finish
}
suppress_msg 1010

# OpenSTA passes no rising clock edge through a clock gate whose test
# enable is held at 1, so the case analysis on the gates' test enable is
# released, as in the flow's reports and flat timing.
foreach port $flow_gate_test_ports {
    if {[get_ports -quiet $port] eq ""} {
        fail "clock gate test enable $port is not a port"
    } elseif {[sta::pin_case_logic_value [sta::find_pin $port]] eq "1"} {
        unset_case_analysis [get_ports $port]
        puts "handoff: case analysis on $port released"
    }
}

# The constraint checks are recorded for comparison with the session that
# wrote the SDC, so a clean check is not required here.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set checks [lsort [regexp -all -inline -line {^Warning: .*$} $setup_report]]
if {![llength $checks]} {
    set checks clean
}
puts "handoff: check_setup [join $checks { / }]"

# Every port but a clock source has a latest and an earliest delay
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set bare {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources || [get_property $port direction] ni {input output}} continue
    foreach side {max min} {
        if {![dict exists $delayed $side $name]} {
            lappend bare "$name ($side)"
        }
    }
}
if {[llength $bare]} {
    fail "[llength $bare] port delays missing in [file tail $sdc], the first [lrange $bare 0 4]"
} else {
    puts "handoff: every port but the clocks has a latest and an earliest delay"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Each endpoint's worst path is classed as flat timing classes it. At the
# top, a path that ends at a slice pin or starts at a slice's clock pin
# crosses a slice boundary through the model, and any other stays at the
# top. In the slice, a path from an input or to an output port is timed
# against a port budget, and any other stays inside. Latch checks (the
# scan lockup latches) are left out of the classes, because flat timing's
# worst path of an endpoint gives them no slack against the opening edge;
# the level's worst slack still holds them.
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
            foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
                lappend blocks [get_full_name $cell]
            }
        }
    }
}
if {[llength $blocks]} {
    set boundary_class crossing
    set other_class top
    set finals {}
    set starts {}
    set launches {}
    foreach instance $blocks {
        foreach pin [get_pins $instance/*] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend launches $pin
            } elseif {$direction ne "input"} {
                continue
            } elseif {[get_property $pin lib_pin_name] eq "clk"} {
                lappend starts $pin
            } else {
                lappend finals $pin
            }
        }
    }
} else {
    set boundary_class port
    set other_class inside
    set finals [all_outputs]
    set starts [all_inputs -no_clocks]
    set launches {}
}
set final_names {}
foreach object $finals {
    dict set final_names [get_full_name $object] 1
}
# A path launched in a block names the block's output pin as its
# startpoint, not the clock pin, so both count as a start.
set start_names {}
foreach object [concat $starts $launches] {
    dict set start_names [get_full_name $object] 1
}

proc worst_of {ends} {
    set worst ""
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slack of the boundary class: every path into a final pin, and the
# endpoints whose own worst path starts at a start pin. A query frees the
# path objects of the one before, so each result is read at once.
proc boundary_worst {corner side} {
    set worst [worst_of [find_timing_paths -to $::finals -scenes $corner -path_delay $side -group_path_count 1]]
    set count 100
    while 1 {
        set ends [find_timing_paths -from $::starts -scenes $corner -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        set listed [lmap end $ends {list [$end pin] [sta::time_sta_ui [$end slack]] [$end is_latch_check]}]
        foreach item $listed {
            lassign $item pin slack latch
            if {$worst ne "" && $slack >= $worst} {
                return $worst
            }
            if {$latch || [dict exists $::final_names [get_full_name $pin]]} continue
            set own [worst_of [find_timing_paths -to $pin -scenes $corner -path_delay $side -group_path_count 1]]
            if {$slack <= $own + 0.01} {
                return $slack
            }
        }
        if {[llength $listed] < $count} {
            return $worst
        }
        set count [expr {$count * 10}]
    }
}

# Worst slack of the endpoints whose own worst path neither starts at a
# start pin nor ends at a final pin
proc other_worst {corner side} {
    set count 100
    set seen {}
    while 1 {
        set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        set listed [lmap end $ends {list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
            [sta::time_sta_ui [$end slack]] [$end is_latch_check]}]
        foreach item $listed {
            lassign $item name start slack latch
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {$latch || [dict exists $::final_names $name] || [dict exists $::start_names $start]} continue
            return $slack
        }
        if {[llength $listed] < $count} {
            return ""
        }
        set count [expr {$count * 10}]
    }
}

set out [open $result w]
puts $out "# Generated by flow/handoff/check_timing.tcl: $top $mode from [file tail $sdc]"
puts $out "checks $mode [join $checks { / }]"
foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack -$side -scene $corner]
        set total [sta::total_negative_slack -$side -scene $corner]
        set failing [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max -0.001]]
        if {$worst > 1e20} {
            fail "no timed endpoint in $mode at $corner for $check"
            continue
        }
        set line [format "timing %s %s %s wns %.1f tns %.1f failing %d" $mode $corner $check $worst $total $failing]
        puts $out $line
        puts "handoff: $line"
        set start [clock seconds]
        foreach class [list $boundary_class $other_class] slack [list [boundary_worst $corner $side] [other_worst $corner $side]] {
            set line [format "class %s %s %s %s %s" $mode $corner $check $class \
                [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
            puts $out $line
            puts "handoff: $line"
        }
        puts "handoff: classes of $corner $check in [expr {[clock seconds] - $start}] s"
        flush stdout
    }
}
close $out
finish
