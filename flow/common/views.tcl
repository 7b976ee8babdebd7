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

# Levels with view_check_slews get a late and an early model, with their
# input checks measured over the input slew and their clocked outputs at
# the latest and the earliest arrival (view_checks.tcl, model_tables.py).
set lib $views/${design_top}_$corner.lib
if {![info exists view_check_slews]} {
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib
} else {
    set model $views/${design_top}_$corner.model.lib
    set measured $views/${design_top}_$corner.checks.tsv
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model

    set ::env(FLOW_CHECKS) $measured
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/common/view_checks.tcl \
        >@ stdout 2>@ stderr

    set inputs 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    exec python3 flow/common/model_tables.py --model $model --measured $measured \
        --late $lib --early $views/${design_top}_${corner}_early.lib --library ${design_top}_$corner \
        --max-transition $view_input_max_transition --inputs $inputs >@ stdout 2>@ stderr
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
