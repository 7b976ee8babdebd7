# ============================================================================
# shift.sdc : fm_slice constraints, scan shift mode
# ============================================================================
# Times in ps and loads in fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift: the scan flops take SI, and resets and clock gates are held by
# scan_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Budgets as in functional mode, on the top's 4 ns share of the shift
# cycle. The scan outputs count from half the cycle instead, since the
# top's first lockup latch takes scan_out[0] of u_slice0 on the falling
# edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]

set_input_delay {*}$outside -max 4040 $inputs
set_input_delay {*}$outside -max 4265 $scan_inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4040 [all_outputs]
set_output_delay {*}$outside -max 5040 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [all_outputs]
