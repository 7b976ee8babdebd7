# ============================================================================
# func.sdc : fm_slice constraints, functional mode
# ============================================================================
# Times in ps and loads in fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_load 10 [all_outputs]

# The timing model is written without an input driver, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only. Their setup and hold times are
# derated late only, because an early derate below 1 would shorten the hold
# requirement.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival at the slice's registers: the top's
# 600 ps widened by the slices' clock offsets against the top's mean and
# 25 ps for a top register off that mean. The scan inputs hang on the
# top's scan ports with no register between, and every output is held
# 25 ps past the mean for the top's channel registers.
# The session that measures the model's input checks sets its own delays
# of zero, and OpenSTA can't replace a delay that names a reference pin,
# so it reads the file without these.
if {![info exists ::view_checks]} {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
    set inputs [all_inputs -no_clocks]
    set scan_inputs [get_ports {scan_in* scan_en scan_mode}]

    set_input_delay {*}$outside -max 640 $inputs
    set_input_delay {*}$outside -max 815 $scan_inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 640 [all_outputs]
    set_output_delay {*}$outside -min -25 [all_outputs]
}
