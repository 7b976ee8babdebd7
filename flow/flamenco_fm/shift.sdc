# ============================================================================
# shift.sdc : flamenco_fm scan shift mode, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode: scan enable and scan mode are held high by the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The engine memories have a typical view only. Their setup and hold times
# are derated late only, because an early derate below 1 would shorten the
# hold requirement.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Fill, result and scan ports
set core_in  [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tuser* res_tready scan_en scan_mode scan_in*}]
set core_out [get_ports {fill_tready res_tvalid res_tdata* scan_out*}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# Ring clock interface
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Asynchronous resets and clock crossings
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and feed only their synchronizers. The
# zero input delay gives the bound an arrival to start from, and the bound
# holds the wire to the first stage within one core period.
set core_reset [get_ports rst_n]
set ring_reset [get_ports ring_rst_n]
set_input_delay -clock clk 0 $core_reset
set_input_delay -clock ring_clk 0 $ring_reset
set_max_delay 1111 -ignore_clock_latency -from [list $core_reset $ring_reset]
set_false_path -hold -from [list $core_reset $ring_reset]

# The two clocks stay asynchronous in shift. Crossings between their
# registers keep the functional bound, and chains pass between the domains
# through lockup latches.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay 1111 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
