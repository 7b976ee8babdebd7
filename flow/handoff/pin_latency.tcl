# ============================================================================
# pin_latency.tcl : mean register clock arrival after each clock pin of the top
# ============================================================================
# Reads the hand-off files of the top with the slice's models of one corner
# and prints the mean clock arrival at the registers for clk and ring_clk,
# with the sign-off command's own helper. Run from the project's root:
#
#   HANDOFF=build/handoff LIBS=build/common/lib CORNER=SS \
#       sta -no_init -no_splash -exit flow/handoff/pin_latency.tcl
#
# The integration notes' clock latencies come from this script.

set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set libs [glob -nocomplain $::env(LIBS)/*_${corner}_*.lib]
if {![llength $libs]} {
    error "pin_latency: no Liberty files of corner $corner in $::env(LIBS)"
}
foreach lib $libs {
    read_liberty $lib
}
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
}
# The slice's early model times the min paths
set late $handoff/fm_slice/fm_slice_[string tolower $corner].lib
set early [file rootname $late]_early.lib
if {![file isfile $early]} {
    error "pin_latency: $late has no early model $early"
}
read_liberty $late
read_liberty -min $early
read_verilog $handoff/flamenco_fm/flamenco_fm.v
link_design flamenco_fm
read_spef $handoff/flamenco_fm/flamenco_fm.spef
read_sdc $handoff/flamenco_fm/flamenco_fm_func.sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
foreach clock {clk ring_clk} {
    puts "pin_latency: $corner $clock [format %.1f [mean_clock_arrival $clock]] ps"
}
