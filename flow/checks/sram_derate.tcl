# ============================================================================
# sram_derate.tcl : SRAM check derate of the top's constraints
# ============================================================================

# The derates of each SDC in DERATE_SDCS are applied to one flip-flop that
# drives the write enable of each engine memory. The setup time of the
# memory must come out 10% above its library value, and the hold time must
# not fall below it. Every problem is printed as a FAIL line and the
# session exits with 1 at the end.

set sdc_files $::env(DERATE_SDCS)
set lib_dir   $::env(DERATE_LIB_DIR)
set work      $::env(DERATE_WORK)
set masters   {fakeram_256x64 fakeram7_128x64}
set factor    1.10
set tolerance 0.005

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc finish {} {
    if {$::failures} {
        puts "SRAM DERATE FAIL ($::failures)"
        exit 1
    }
    puts "SRAM DERATE PASS"
    exit 0
}

set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set inputs [list $flop_lib]
foreach master $masters {
    lappend inputs $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
foreach file [concat $inputs $sdc_files] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $inputs {
    read_liberty $lib
}

file mkdir $work
set netlist [open $work/sram_derate.v w]
puts $netlist "// Written by flow/checks/sram_derate.tcl"
puts $netlist "module sram_derate (clk, d);"
puts $netlist "  input clk, d;"
foreach master $masters {
    puts $netlist "  wire ${master}_we;"
    puts $netlist "  DFFHQNx1_ASAP7_75t_R u_${master}_flop (.CLK(clk), .D(d), .QN(${master}_we));"
    puts $netlist "  $master u_$master (.clk(clk), .we_in(${master}_we), .ce_in(d));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $work/sram_derate.v
link_design sram_derate

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]

# ----------------------------------------------------------------------------
# Derates of one SDC
# ----------------------------------------------------------------------------
# Only the derate commands and the library cell lists that they name are
# taken, since the rest of the SDC needs the whole design.
proc derate_statements {sdc} {
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set statements {}
    set statement ""
    foreach line [split $text "\n"] {
        append statement " " $line
        if {[string index $line end] eq "\\"} {
            set statement [string range $statement 0 end-1]
            continue
        }
        set statement [string trim $statement]
        if {[string match "set_timing_derate *" $statement]
            || [regexp {^set \w+ \[get_lib_cells } $statement]} {
            lappend statements $statement
        }
        set statement ""
    }
    return $statements
}

# Margin of the memory's setup or hold check at its write enable, in ps
proc check_margin {master side} {
    set ends [find_timing_paths -to [get_pins u_$master/we_in] -path_delay $side]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] margin]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach master $masters {
    foreach side {max min} {
        set library($master,$side) [check_margin $master $side]
        if {$library($master,$side) eq ""} {
            fail "no setup or hold check at u_$master/we_in"
            finish
        }
    }
}

foreach sdc $sdc_files {
    unset_timing_derate
    set statements [derate_statements $sdc]
    if {![llength $statements]} {
        fail "$sdc holds no derate"
        continue
    }
    if {[catch {namespace eval :: [join $statements "\n"]} message]} {
        fail "$sdc: derates not applied: $message"
        continue
    }
    foreach master $masters {
        set setup [check_margin $master max]
        set hold [check_margin $master min]
        set wanted [expr {$library($master,max) * $factor}]
        puts [format "derate: %s %s setup %.2f ps (library %.2f ps, wanted %.2f ps) hold %.2f ps (library %.2f ps)" \
            [file tail $sdc] $master $setup $library($master,max) $wanted $hold $library($master,min)]
        if {abs($setup - $wanted) > $tolerance} {
            fail [format "%s: %s setup %.2f ps, wanted %.2f ps" $sdc $master $setup $wanted]
        }
        if {$hold < $library($master,min) - $tolerance} {
            fail [format "%s: %s hold %.2f ps, under the library's %.2f ps" $sdc $master $hold $library($master,min)]
        }
    }
}
finish
