# ============================================================================
# settings.tcl : fm_slice implementation settings by stage
# ============================================================================

# Sections follow the flow. A stage reruns when this file changes up to the
# end of its own section, so a setting belongs in the section of the first
# stage that reads it.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top     fm_slice
set design_macros  {fakeram_256x128 fakeram7_64x256}
set flow_corner    SS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first gives LVT flops. SLVT is offered to ABC but must stay at or
# below 32% of the cells.
set flow_vt          {LVT RVT SLVT}
# ABC's delay target is the logic's share of the cycle: 1,111 ps less the
# scan flop's clock-to-output and setup, the uncertainty and a margin for
# wires. Given the whole period, ABC maps the lanes' wide adders as ripple
# chains that miss the cycle at placement.
set synth_period_ps  850

# DFFHQx4 has no scan twin, and the x1p and xp cells are the platform's
# own congestion exclusions. Scan flops and clock gates come later or from
# the RTL wrappers.
set synth_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set fp_utilization  0.52
set fp_site         asap7sc7p5t

# SRAM row along the north edge: four banks, each a mirrored pair of
# 256x128 macros (MY then R0) with their pin edges facing one channel.
# The channel width is solved for the utilization between these bounds.
set fp_bank_master       fakeram_256x128
set fp_bank_pattern      {g_bank\[(\d+)\]\.(u_low|u_high)\.}
set fp_bank_pair         {u_low u_high}
set fp_bank_channel_min  6.0
set fp_bank_channel_max  16.0
set fp_query_master      fakeram7_64x256
set fp_macro_halo        2.16
set fp_macro_orients     {R0 MY}

# The width keeps the M5 tracks on one grid in R0 and MY, and the height is
# a whole number of rows and M4 tracks. Core margins (west, south, east,
# north) keep the rails and straps, which end at the core, inside the die,
# so that only the M6 straps become supply pins. The south margin is wider
# and clears the M5 port pins.
set fp_width_step    0.432
set fp_width_offset  0.024
set fp_height_step   2.16
set fp_core_margins  {0.54 1.08 0.54 0.54}

# Ports on the south edge, grouped west to east. req_ and ret_ sit at the
# east end, nearest the crossbar when the slice is placed R0 in the
# north-west quadrant.
set fp_pin_layer   M5
set fp_pin_groups  {ld_ scan_ clk rst_n req_ ret_}
set fp_pin_gap     2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           2
set scan_enable_port      scan_en
set flow_gate_test_ports  {scan_mode}
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_pin_layer     M6
set pdn_tap_distance  25
set pdn_m5_width      0.12
set pdn_m5_spacing    0.072
set pdn_m5_pitch      5.4
set pdn_m5_offset     1.5
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      5.4
set pdn_m6_offset     1.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.60
set place_signal_layers  {M2 M6}
set place_clock_layers   {M4 M6}
set place_port_buffer    BUFx2_ASAP7_75t_L
set place_case_ports     {scan_en scan_mode}
set place_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    ICG*
}

# Repair aims 30 ps past zero slack, which covers what legalization costs.
set place_setup_margin   30

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are ordered in serpentine bands. A lockup latch, open while its
# launching clock is low, joins flops of different clocks.
set scan_band            5.4
set scan_primary_clock   clk
set scan_lockup_cell     DLLx1_ASAP7_75t_L
set scan_sync_first_stage {sync\.stage(\\\[[0-9]+\\\])?_reg$}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is estimated on M5, whose resistance is far below the
# platform's default for clock wires.
set cts_wire_layer        M5
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_buffers           {BUFx12_ASAP7_75t_L}
set cts_cluster_size      10
set cts_cluster_diameter  40
set cts_macro_clock_pin   clk
set cts_macro_clock       clk

# The clock port's trunk ends at the registers' centroid, where the clock
# gates and the free registers' root buffer stand. Each group gets its own
# tree from there, and the early groups get delay buffers ahead of their
# root until their mean latencies meet.
set cts_gate_port         clk
set cts_gate_master       ICG*
set cts_gate_pins         {CLK GCLK}
set cts_gate_cell         ICGx2_ASAP7_75t_L
set cts_trunk_um          60
set cts_delay_buffer_ps   25
set cts_balance_rounds    2

# Memories are clocked this far ahead of the registers' mean latency,
# which the read path gains and the write path's hold repair pays. The
# buffer and wire figures estimate the branch to each memory.
set cts_macro_lead        30
set cts_macro_buffer_ps   35
set cts_wire_ps_per_um    0.6

# A branch longer than this gets a repeater for each such length. A branch
# whose pin misses its target by more than the tolerance on the placed
# branch is rebuilt with the estimate corrected, for at most the rounds.
set cts_repeater_um       50
set cts_macro_tolerance   15
set cts_macro_rounds      3

# A branch's last buffer stands this far outside the macro's edge
set cts_pin_offset_um     1.0

# The gates' trunk replaces the port trunks of a whole-design tree
set cts_trunks            {}
set cts_root_delay_stages 0

# Margins of the repair after the tree. The hold margin covers the few
# picoseconds that flat timing reads worse than a block alone.
set cts_setup_margin      20
set cts_hold_margin       15

# Delay cells for hold repair after the tree. On the slice's first tree of
# this kind they took 1,780 cells where buffers took 3,114.
set hold_delay_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_signal_layers  {M2 M6}
set route_clock_layers   {M4 M6}
set route_adjustments {
    M2  0.20
    M3  0.15
    M4  0.10
    M5  0.10
    M6  0.10
}
# The setup margin covers what detailed routing cost after global routing
# in the first routed run (-31.3 ps on global routes, -71.3 ps routed). The
# slew margin, in percent, keeps routed slews under the limit.
set route_setup_margin   40
set route_slew_margin    20
# The hold margin covers what detailed routing cost after global routing
# in the second routed run (-3.1 ps on global routes, -12.3 ps routed).
set route_hold_margin    20
set route_iterations     64
set route_fill_cells {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
set eco_setup_margin     10
set eco_hold_margin      10

# Clock sinks over this slew at SS get a buffer of their own. A register
# that misses setup may be clocked later by one delay buffer, whose delay
# at SS is given, where its own paths and hold have the room.
set eco_clock_slew_ps    60
set eco_clock_buffer     BUFx12_ASAP7_75t_L
set eco_skew_buffer      BUFx4_ASAP7_75t_L
set eco_skew_delay_ps    25

# Data loads over this slew at SS get a stronger driver
set eco_slew_ps          300
set eco_repair           1

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# After the repair, hold misses left within the margin are taken up by
# swapping cells on their paths to the next higher threshold
# (eco_swap.tcl), which needs no routing. Each round gives every endpoint
# under the hold margin one swap.
set eco_swap_rounds      4

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# Filler and decap cells of every Vt, since a gap takes the implant of the
# rows around it
set final_fill_cells {}
foreach vt {L R SL} {
    lappend final_fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# write_timing_model gives the model's pins no slew limit, so no repair or
# check at the top would bound the slew of a net into the slice. Every
# view gives each input the cells' own limit, the default max_transition
# of the ASAP7 libraries.
set view_input_max_transition 320

# Input slews (ps) at which the model's setup and hold checks are
# tabulated, from a strong driver to the limit above
set view_check_slews {5 40 100 200 320}
