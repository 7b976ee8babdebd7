# ============================================================================
# clock_balance.tcl : clock tree delays set from routed arrivals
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

# Same release of the scan enable as in the other repair stages
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The input's extraction comes from a session of its own (extract.tcl),
# since extraction re-encodes the wires of the database that this stage
# routes and writes. Nets that this stage changes are estimated from
# placement until they are routed, and the result is extracted after the
# database is written.
set input_spef $::env(FLOW_SPEF)

# The input's extraction names the nets and cells that this stage removes
suppress_message STA 1648
suppress_message STA 1650
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner [string tolower $::flow_corners] {
        read_spef -corner $corner $::input_spef
    }
}
read_parasitics

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Every register clock pin of the core clock at its leaf driver, blocks
# and memories apart (their branches are set by the tree stage)
proc register_arrivals {} {
    set rows {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $::cts_macro_clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock pin [get_full_name $pin] has no arrival"
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set leaf [sta::sta_to_db_inst [$driver instance]]
        lappend rows [list $arrival [$leaf getName] [$inst findITerm [get_property $pin lib_pin_name]]]
    }
    return [lsort -real -index 0 $rows]
}

proc quantile {sorted fraction} {
    set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
    return [lindex $sorted $index]
}

proc report_arrivals {title rows} {
    set values {}
    foreach row $rows {
        lappend values [lindex $row 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "balance: %-22s %5d registers, mean %6.1f, %6.1f to %6.1f ps (skew %5.1f), 5th to 95th %6.1f to %6.1f ps" \
        $title [llength $values] $mean [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [quantile $values 0.05] [quantile $values 0.95]]
    return $mean
}

# The clock gate that a leaf driver hangs from, through buffers, or ""
proc gate_of {name} {
    global gate_cache block
    if {[info exists gate_cache($name)]} {
        return $gate_cache($name)
    }
    set inst [$block findInst $name]
    set gate ""
    while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            break
        }
        if {![string match BUF* $master]} break
        set driver "NULL"
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inst $driver
    }
    set gate_cache($name) $gate
    return $gate
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc pin_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

set before [register_arrivals]
puts "balance: before"
report_arrivals "routed" $before
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Delay elements
# ----------------------------------------------------------------------------
# New cells stand beside the pin they feed and are legalized at the end.
# Names follow the tree stage: clkdelay ahead of a gate, clkbuf_trim ahead
# of a leaf driver.
global_route -start_incremental
set touched {}
set new_cells {}
set added 0
set removed 0
set next_index 1000

# Cell names of the kinds that the tree stage uses: clkdelay_N ahead of a
# gate, clkbuf_trim_N_M for the cells of a chain ahead of a leaf
proc free_index {} {
    global block next_index
    while {[$block findInst clkdelay_$next_index] ne "NULL" || [$block findInst clkbuf_trim_${next_index}_0] ne "NULL"
           || [$block findNet clknet_balance_${next_index}_0] ne "NULL"} {
        incr next_index
    }
    set index $next_index
    incr next_index
    return $index
}

proc create_chain {input masters prefix x y} {
    global block touched new_cells added
    set index [free_index]
    set stage 0
    foreach master $masters {
        if {$prefix eq "clkdelay"} {
            if {$stage} {
                set index [free_index]
            }
            set name clkdelay_$index
            set net clknet_balance_${index}_0
        } else {
            set name clkbuf_trim_${index}_$stage
            set net clknet_balance_${index}_$stage
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block $net]
        $output setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        lappend touched [$output getName]
        lappend new_cells [$cell getName]
        set input $output
        incr added
        incr stage
    }
    return $input
}

proc insert_chain {inst masters prefix} {
    global touched
    set iterm [clock_input $inst]
    set input [$iterm getNet]
    lappend touched [$input getName]
    lassign [$inst getLocation] x y
    $iterm disconnect
    $iterm connect [create_chain $input $masters $prefix $x $y]
}

# A chain fed from a net whose loads are clock buffers as well as the given
# register clock pins, which it then drives alone
proc insert_chain_loads {iterms masters prefix} {
    global touched
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set input [[lindex $iterms 0] getNet]
    lappend touched [$input getName]
    foreach iterm $iterms {
        $iterm disconnect
    }
    set output [create_chain $input $masters $prefix $x $y]
    foreach iterm $iterms {
        $iterm connect $output
    }
}

# The delay that each candidate adds ahead of one leaf driver, measured
# here, since it depends on the slew of the branch and the load of the
# driver's input
set characterized {}
proc characterize {leaf} {
    global block characterized balance_delay_cells
    set inst [$block findInst $leaf]
    set output [$inst findITerm Y]
    set start [pin_arrival $output]
    set iterm [clock_input $inst]
    set input [$iterm getNet]
    lassign [$inst getLocation] x y
    foreach master $balance_delay_cells {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_trial]
        set trial [odb::dbNet_create $block clknet_trial]
        $cell setLocation $x $y
        $iterm disconnect
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $trial
        $iterm connect $trial
        dict set characterized $master [expr {[pin_arrival $output] - $start}]
        $iterm disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $trial
        $iterm connect $input
    }
    foreach {master delay} $characterized {
        puts "balance: $master adds [format %.1f $delay] ps ahead of $leaf"
    }
}

# Up to balance_chain_cells candidates whose delays add up nearest to need
proc best_chain {need} {
    global characterized balance_chain_cells
    set best {}
    set best_error [expr {abs($need)}]
    set chains [list {}]
    for {set length 1} {$length <= $balance_chain_cells} {incr length} {
        set longer {}
        foreach chain $chains {
            foreach master [dict keys $characterized] {
                if {[llength $chain] && [lsearch [dict keys $characterized] $master] < [lsearch [dict keys $characterized] [lindex $chain end]]} continue
                set trial [concat $chain [list $master]]
                lappend longer $trial
                set delay 0.0
                foreach cell $trial {
                    set delay [expr {$delay + [dict get $characterized $cell]}]
                }
                if {abs($need - $delay) < $best_error} {
                    set best $trial
                    set best_error [expr {abs($need - $delay)}]
                }
            }
        }
        set chains $longer
    }
    return $best
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return [llength [$net getBTerms]]
}

# A late gate moves up its chain of delay buffers to the first net that
# takes out as much delay as it is late, and any excess is put back by
# delay cells. Buffers of the chain left without loads are removed; the
# others still feed the memory branches that tap the chain. Returns the
# delay taken out.
proc bypass_delay {inst late} {
    global block touched removed balance_tolerance_ps
    set iterm [clock_input $inst]
    set now [pin_arrival $iterm]
    set old [$iterm getNet]
    set net $old
    set target ""
    set saved 0.0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        set target $net
        set saved [expr {$now - [pin_arrival [$driver findITerm A]]}]
        if {$saved >= $late - $balance_tolerance_ps} break
    }
    if {$target eq ""} {
        return 0.0
    }
    $iterm disconnect
    $iterm connect $target
    lappend touched [$old getName] [$target getName]
    set net $old
    while {![has_loads $net]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    set excess [expr {$saved - $late}]
    if {$excess > $balance_tolerance_ps} {
        set chain [best_chain $excess]
        if {[llength $chain]} {
            insert_chain $inst $chain clkdelay
            set saved [expr {$saved - [chain_delay $chain]}]
        }
    }
    return $saved
}

proc chain_delay {chain} {
    global characterized
    set delay 0.0
    foreach master $chain {
        set delay [expr {$delay + [dict get $characterized $master]}]
    }
    return $delay
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# Leaves can only be made later, so the target is a high quantile of a
# group's arrivals: that of the group in which the median register lies
# when the groups are ordered by it. The registers outside the gates that
# this stage moves count as one group. The target is lowered until the
# predicted mean insertion delay is within balance_insertion_ps.
set leaves {}
set groups {}
foreach row $before {
    lassign $row arrival leaf
    dict lappend leaves $leaf $arrival
    set gate [gate_of $leaf]
    set movable 0
    foreach pattern $balance_gates {
        if {$gate ne "" && [string match $pattern $gate]} {
            set movable 1
        }
    }
    dict lappend groups [expr {$movable ? $gate : ""}] $arrival
}
set group_quantiles {}
dict for {gate arrivals} $groups {
    dict set group_quantiles $gate [quantile [lsort -real $arrivals] $balance_quantile]
}

proc leaf_mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc predicted_mean {target} {
    global leaves group_quantiles balance_tolerance_ps
    set total 0.0
    set count 0
    dict for {leaf arrivals} $leaves {
        set gate [gate_of $leaf]
        set shift 0.0
        if {$gate ne "" && [dict exists $group_quantiles $gate]} {
            set shift [expr {$target - [dict get $group_quantiles $gate]}]
        }
        set mean [expr {[leaf_mean $arrivals] + $shift}]
        set raise [expr {$target - $mean > $balance_tolerance_ps ? $target - $mean : 0.0}]
        foreach arrival $arrivals {
            set total [expr {$total + $arrival + $shift + $raise}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set order {}
dict for {gate value} $group_quantiles {
    lappend order [list $value [llength [dict get $groups $gate]]]
}
set half [expr {[llength $before] / 2.0}]
set counted 0
foreach entry [lsort -real -index 0 $order] {
    lassign $entry target count
    incr counted $count
    if {$counted >= $half} break
}
while {[predicted_mean $target] > $balance_insertion_ps} {
    set target [expr {$target - 1.0}]
}
puts "balance: target [format %.1f $target] ps, predicted mean [format %.1f [predicted_mean $target]] ps"
dict for {gate value} $group_quantiles {
    puts "balance: group [expr {$gate eq "" ? "(fixed)" : $gate}] [llength [dict get $groups $gate]] registers, quantile [format %.1f $value] ps"
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# A gate whose group is late moves up the chain of delay buffers ahead of
# it. An early gate gets a chain of delay cells ahead of its clock pin.
proc pure_leaf {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
            return 0
        }
        if {[string match ICG* [[$load getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set characterize_leaf ""
dict for {leaf arrivals} $leaves {
    if {$characterize_leaf eq "" && [pure_leaf [$block findInst $leaf]]} {
        set characterize_leaf $leaf
    }
}
characterize $characterize_leaf

dict for {gate value} $group_quantiles {
    if {$gate eq ""} continue
    set inst [$block findInst $gate]
    set shift [expr {$target - $value}]
    if {$shift < -$balance_tolerance_ps} {
        set taken [bypass_delay $inst [expr {-$shift}]]
        puts "balance: $gate [format %.1f [expr {-$shift}]] ps late, [format %.1f $taken] ps of delay taken out ahead of it"
    } elseif {$shift > $balance_tolerance_ps} {
        set chain [best_chain $shift]
        if {[llength $chain]} {
            insert_chain $inst $chain clkdelay
        }
        puts "balance: $gate [format %.1f $shift] ps early, delay ahead of it: $chain"
    }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Arrivals again with the gates moved, then each leaf that is early by
# more than the tolerance gets a chain of delay cells ahead of its driver.
# Registers on a branch net beside clock buffers get a chain of their own.
# A leaf driven straight by a gate is left to the gate's delay. The driver
# of a leaf that is late by more than the tolerance takes its SLVT twin,
# which has the same footprint and needs no routing. Moving such a leaf up
# the repeaters of its branch was tried on the slice: the wire to its new
# tap, estimated at 1 ps/um, came out far slower, and the delay cells put
# back for it made the leaf 40 ps later than before.
read_parasitics
set leaves {}
set leaf_pins {}
foreach row [register_arrivals] {
    lassign $row arrival leaf iterm
    dict lappend leaves $leaf $arrival
    dict lappend leaf_pins $leaf $iterm
}
set raised 0
set late 0
set swapped 0
dict for {leaf arrivals} $leaves {
    set inst [$block findInst $leaf]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set need [expr {$target - [leaf_mean $arrivals]}]
    if {$need < -$balance_tolerance_ps} {
        incr late
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL twin]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
        }
        continue
    }
    if {$need <= $balance_tolerance_ps} continue
    set chain [best_chain $need]
    if {![llength $chain]} continue
    if {[pure_leaf $inst]} {
        insert_chain $inst $chain clkbuf_trim
    } else {
        insert_chain_loads [dict get $leaf_pins $leaf] $chain clkbuf_trim
    }
    incr raised
}
puts "balance: $raised leaves made later, $late leaves later than the target by over $balance_tolerance_ps ps,\
    $swapped of their drivers to SLVT"

# ----------------------------------------------------------------------------
# Placement and routing of the changed clock nets
# ----------------------------------------------------------------------------
# Only the new cells move. Every net whose pins changed loses its wires and
# is routed again; no other net is routed.
set locked {}
foreach name $new_cells {
    set new($name) 1
}
foreach inst [$block getInsts] {
    if {[info exists new([$inst getName])]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
global_connect
check_supplies
puts "balance: $added delay cells added, $removed removed, $rerouted clock nets to route"

read_parasitics
report_arrivals "placed estimate" [register_arrivals]

# A level whose routed repair routes every signal net again leaves the
# changed nets with their global routes for it.
if {!$balance_detailed_route} {
    write_db $::env(FLOW_OUTPUT)
    puts "balance: changed nets left to the routed repair's detailed route"
    exit
}
if {$rerouted} {
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/${stage}_antennas.rpt
write_db $::env(FLOW_OUTPUT)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $spef
foreach corner [string tolower $flow_corners] {
    read_spef -corner $corner $spef
}
puts "balance: after"
report_arrivals "routed" [register_arrivals]
report_worst_slack -max
report_worst_slack -min
report_tns
