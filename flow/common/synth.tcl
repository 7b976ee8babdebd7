# ============================================================================
# synth.tcl : Yosys synthesis of one level at SS
# ============================================================================

yosys -import

set level   $::env(FLOW_LEVEL)
set reports $::env(FLOW_REPORTS)
source flow/$level/settings.tcl
source flow/common/libs.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells, SRAMs and hardened blocks stay black boxes.
foreach lib $lib_files {
    read_liberty -lib $lib
}
read_slang --top $design_top -j $::env(THREADS) {*}$::env(FLOW_RTL)
hierarchy -check -top $design_top

# Assertions are for simulation only.
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# ABC runs once, after the flops are mapped, so that it sees the final
# register boundaries. No adder cells are mapped, because the ASAP7 full
# adder is slower than the gates ABC builds for a delay target.
synth -top $design_top -flatten -noabc
opt -purge

# Flops keep the name of the register that they hold. Resets and enables
# become logic first, because dfflibmap renames every flop that it has to
# legalize.
splitnets
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}

set flop_lib [lsearch -inline -glob $cell_lib_files *SEQ_[lindex $flow_vt 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set liberty_args {}
foreach lib $cell_lib_files {
    lappend liberty_args -liberty $lib
}

# The script maps for delay and then sizes the gates, which the default
# script leaves at their smallest drive.
abc -D $synth_period_ps -script flow/common/abc.script {*}$liberty_args {*}$dont_use

# The RTL's keep attributes hold the prefix trees' depth through ABC. Once
# mapped, they are released, so that the sweep removes every cell whose
# output nothing reads (flow/checks/dead_cells.py counts what is left).
setattr -unset keep w:*
splitnets
opt_clean -purge

set tie_tag $vt_tag([lindex $flow_vt 0])
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $reports/1_synth_check.txt check -assert -mapped
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_OUTPUT)
