# ============================================================================
# func.sdc : flamenco_fm functional mode, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: scan shift and scan mode are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Fill stream, west edge
set fill_in  [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tuser*}]
set fill_out [get_ports fill_tready]
set_input_delay  {*}$core -max 400 $fill_in
set_input_delay  {*}$core -min 0   $fill_in
set_output_delay {*}$core -max 400 $fill_out
set_output_delay {*}$core -min 0   $fill_out

# Result stream, east edge
set result_in  [get_ports res_tready]
set result_out [get_ports {res_tvalid res_tdata*}]
set_input_delay  {*}$core -max 550 $result_in
set_input_delay  {*}$core -min 0   $result_in
set_output_delay {*}$core -max 550 $result_out
set_output_delay {*}$core -min 0   $result_out

# Scan ports, idle in this mode. Every chain begins in a slice's chain, on clk.
set test_in  [get_ports {scan_en scan_mode scan_in*}]
set test_out [get_ports scan_out*]
set_input_delay  {*}$core -max 550 $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max 550 $test_out
set_output_delay {*}$core -min 0   $test_out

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

# clk and ring_clk are asynchronous. Every crossing between their registers
# passes a synchronizer or a held handshake, so its delay is bounded to one
# core period and its hold check is dropped.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay 1111 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers

