# ============================================================================
# views.tcl : LEF abstract and Liberty model of a block
# ============================================================================

# One corner per session. With several corners loaded, every view would
# take the slow corner's clock-to-output.
if {[info exists ::env(FLOW_SPEF)] || [info exists ::env(FLOW_TREE)]} {
    set ::clock_tree_built 1
}
source flow/common/open.tcl

# Without input drivers, see func.sdc
set ::timing_model_view 1
read_sdc_strict flow/$level/func.sdc

if {[info exists ::env(FLOW_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
} elseif {[info exists ::env(FLOW_TREE)]} {
    # Views of the placed block with its built tree, for a top that starts
    # before the block is routed
    set_propagated_clock [all_clocks]
    set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
} else {
    set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
    estimate_parasitics -placement
}

set views $::env(FLOW_VIEWS)
file mkdir $views
set corner [string tolower $flow_corner]
# The registers' mean clock latency, which the top's tree leads the
# block's clock pin by
set latency [open $views/${design_top}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib

# The routed views give each input pin a slew limit (settings.tcl, Views).
# Bus groups and the supply pins, which the model lists as inputs, take
# none.
if {[info exists ::env(FLOW_SPEF)] && [info exists view_input_max_transition]} {
    set inputs 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    set lib_file [open $views/${design_top}_$corner.lib r]
    set lines [split [read $lib_file] \n]
    close $lib_file
    set limited 0
    set pin ""
    set out {}
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*(pin|bus)\("([^"]+)"\) \{$} $line -> kind name]} {
            set pin [expr {$kind eq "pin" ? $name : ""}]
            continue
        }
        if {$pin ne "" && [regexp {^(\s*)direction : input;$} $line -> indent]} {
            if {[llength [get_ports -quiet $pin]] && $pin ni {VDD VSS}} {
                lappend out "${indent}max_transition : $view_input_max_transition;"
                incr limited
            }
        }
        set pin ""
    }
    if {$limited != $inputs} {
        error "views: $limited input pins took a slew limit, the block has $inputs"
    }
    set lib_file [open $views/${design_top}_$corner.lib w]
    puts -nonewline $lib_file [join $out \n]
    close $lib_file
    puts "views: $limited input pins limited to $view_input_max_transition ps"
}

# The abstract is written once, from the slow session. The top places the
# block mirrored, which its LEF must allow.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    set lef_file [open $views/$design_top.lef r]
    set lef_text [read $lef_file]
    close $lef_file
    regsub {(\n  CLASS BLOCK ;)} $lef_text "\\1\n  SYMMETRY X Y ;" lef_text

    # The obstructions reach the die's north edge, so that the abstract of
    # the placed, the clock-tree and the routed block is the same, and the
    # top is built with the LEF that its sign-off compares.
    set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set obs_at [string first "\n  OBS" $lef_text]
    set head [string range $lef_text 0 $obs_at]
    set tail [string range $lef_text [expr {$obs_at + 1}] end]
    regsub -all {(RECT\s+\S+\s+\S+\s+\S+\s+)\S+( ;)} $tail "\\1[format %g $die_top]\\2" tail
    set lef_text $head$tail
    set lef_file [open $views/$design_top.lef w]
    puts -nonewline $lef_file $lef_text
    close $lef_file
}
