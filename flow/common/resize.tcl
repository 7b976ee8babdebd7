# ============================================================================
# resize.tcl : port buffers, electrical and setup repair before the tree
# ============================================================================

source flow/common/open.tcl
read_sdc_strict flow/$level/func.sdc

set_dont_use $place_dont_use
set_routing_layers -signal [join $place_signal_layers -] -clock [join $place_clock_layers -]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports passes over inputs under case analysis (the scan controls in
# this mode), so those get their buffer one by one.
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
foreach port $place_case_ports {
    set net [get_nets $port]
    insert_buffer -net $net -buffer_cell $place_port_buffer -buffer_name ${port}_buffer
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Case analysis holds the scan controls in every mode, which hides the
# scan enable's fanout to every flop from repair_design. They are released
# for the electrical repair, so that the enable gets its buffer tree, and
# held again for timing repair.
foreach port $place_case_ports {
    set held($port) [sta::pin_case_logic_value [sta::find_pin $port]]
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port $place_case_ports {
    set_case_analysis $held($port) [get_ports $port]
}

repair_timing -setup -setup_margin $place_setup_margin

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis maps every constant to one tie cell (hilomap -singleton), whose
# net then runs to loads anywhere in the level. At the top of release 1.2
# one TIELOx1 drove two register inputs 144 um apart and two output ports,
# and sign-off read 449 ps of slew at the far register. Each load gets a
# tie cell of its own beside it, which detailed placement legalizes; the
# scan stitching removes those that drove a scan output. The new cells
# and nets are named tie_N and tie_net_N.
set tie_count 0
set block [ord::get_db_block]
set tie_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]] && [lsearch $tie_masters $master] < 0} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            repair_tie_fanout -separation 0.5 */[$master getName]/[$mterm getName]
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    $inst rename tie_$tie_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $net rename tie_net_$tie_count
        }
    }
    incr tie_count
}
puts "resize: $tie_count tie cells, one for each constant load"

report_design_area
write_db $::env(FLOW_OUTPUT)
