# ============================================================================
# settings.tcl : flamenco_fm implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top    flamenco_fm
set design_macros {fakeram_256x64 fakeram7_128x64}
set flow_corner   SS

# The four slices are one hardened block, read as its placed views
set slice_views   [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/fm_slice/cts_views"}]
set design_blocks [list [list $slice_views/fm_slice.lef $slice_views/fm_slice_%s.lib]]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first gives LVT flops. SLVT is offered to ABC but must stay at or
# below 32% of the cells.
set flow_vt          {LVT RVT SLVT}
set synth_period_ps  1111
set synth_blackboxes {fm_slice}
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
set fp_site          asap7sc7p5t
set fp_aspect        {4 3}
set fp_core_margin   1.08
set fp_macro_halo    2.16
set fp_macro_orients {R0 MY MX R180}

# Slices in the quadrants, each port edge on the spine
set fp_slice_master  fm_slice
set fp_slices {
    u_slice0  north  west  R0
    u_slice1  north  east  MY
    u_slice2  south  west  MX
    u_slice3  south  east  R180
}

# Plain channel between a slice and the centre column, and the least spine
set fp_channel       5.4
set fp_spine_min     24.0

# Strips at most this wide between a slice's obstructions and the core's
# edge keep no rows and are closed on these layers
set fp_strip_max     5.4
set fp_strip_layers  {M6}

# Centre column: the memories of each engine stand in two stacks at the die
# edge, with their pin edges facing the engine's logic channel
set fp_engine_pattern {^u_engine([01])\.}
set fp_engine_rows    {0 north 1 south}
set fp_engine_channel 24.0
set fp_stack_gap      1.08

# Process and thermal monitor keep-out, offset from the die centre (um)
set fp_keepout_core   {12.0 12.0}
set fp_keepout_offset {40.0 24.0}
set fp_keepout_halo   2.0
set fp_keepout_layers {M1 M2 M3 M4 M5}

# Space between the keep-out's halo and the nearest slice pin (six rows).
# The halo closes M1 to M5 and the slice's abstract closes M6 above the
# slice, so a route into a pin that faces the keep-out turns down from M6
# to the pin's M5 outside both; with the halo ending 0.130 um short of the
# pins the detailed router found no legal way in.
set fp_keepout_pin_clearance 1.62

# Port pins by edge, each group in order along its edge. The clock takes
# the middle of the south edge.
set fp_pin_layer_h   M4
set fp_pin_layer_v   M5
set fp_pin_tracks    2
set fp_pin_sides {
    west   {fill_*}
    east   {res_*}
    south  {ring_* rst_n clk scan_*}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_chains      8

# Test enable of every clock gate, released by the flow's own shift report
set flow_gate_test_ports {scan_mode}
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps by layer: width, pitch and offset (um). VSS runs half a pitch from
# VDD. M8 and M9 carry the bumps, 50 um apart for each rail. The first top
# layout, with M7 at a 10.8 um pitch and M8 and M9 straps of 1.6 um at
# 25 um, dropped 4.5% on VDD and 5.2% on VSS over the slices at sign-off,
# and the third, with 2 um at 12.5 um, 2.9% and 3.2%. The analysis gives
# M7 to M9 the same 0.401 ohm per square, so the M8 and M9 straps, which
# the rules limit to 2 um, now stand at 6.25 um for each rail, 1.125 um
# apart. M7 at half its pitch left a strip at the west core edge that the
# grid generator could not join (PDN-0179).
set pdn_pin_layer    M9
set pdn_tap_distance 25
set pdn_rail_width   0.018
set pdn_straps {
    M5  0.12   5.4   0.300
    M6  0.288  5.4   0.513
    M8  2.0    6.25  6.000
    M9  2.0    6.25  6.000
}

# M7 crosses the slices to their M6 pins in VSS and VDD pairs, one pair
# over the middle of each slice: layer, width, gap and nominal pitch (um)
set pdn_slice_pair   {M7 0.544 0.4 10.8}

# Via arrays at the platform's default pitch break the cut spacing rules
set pdn_cut_pitch_m6_m7 {0.34 0.08}
set pdn_cut_pitch_m8_m9 {0.114 0.114}

# Bumps of each rail stand on a square grid over the die, VSS half a grid
# above VDD, each rail's columns placed over the slice middles. A bump
# feeds the M9 strap of its rail under its pad.
set pdn_bump_layer   M9
set pdn_bump_pitch   50.0
set pdn_bump_pad     16.0
set pdn_bump_step    4.0

# M8 and M9 carry no resistance in the platform: the extraction rules' values
set pdn_m8_resistance 8.4e-3
set pdn_m9_resistance 8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.55
set place_signal_layers  {M2 M7}
set place_clock_layers   {M4 M7}
set place_port_buffer    BUFx2_ASAP7_75t_L
set place_case_ports     {scan_en scan_mode}
set place_setup_margin   0
set place_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    ICG*
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are ordered in serpentine bands. A lockup latch, open while its
# launching clock is low, joins flops of different clocks.
set scan_band            5.4
set scan_primary_clock   clk
set scan_lockup_cell     DLLx1_ASAP7_75t_L
set scan_sync_first_stage {sync\.stage(\\\[[0-9]+\\\])?_reg$}

# Top chains start with the slices' own chains, in this order
set scan_blocks          {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is estimated on M5, whose resistance is far below the
# platform's default for clock wires.
set cts_wire_layer        M5
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_buffers           {BUFx12_ASAP7_75t_L}
set cts_cluster_size      20
set cts_cluster_diameter  60
set cts_macro_clock_pin   clk
set cts_macro_clock       clk

# Memories are clocked this far ahead of the registers' mean latency,
# which the read path gains and the write path's hold repair pays. The
# buffer and wire figures estimate the branch to each memory.
set cts_macro_lead        30
set cts_macro_buffer_ps   35
set cts_delay_buffer_ps   25
set cts_wire_ps_per_um    0.6

# A branch longer than this gets a repeater for each such length. A branch
# whose pin misses its target by more than the tolerance on the placed
# branch is rebuilt with the estimate corrected, for at most the rounds.
# Three rounds left u_slice1 47.7 ps late on the fourth top layout, rebuilt
# in the last round and not checked again.
set cts_repeater_um       50
set cts_macro_tolerance   15
set cts_macro_rounds      6

# A branch's last buffer stands this far outside the macro's edge
set cts_pin_offset_um     1.0

# Clock ports with a buffered trunk to their tree's root buffers
set cts_trunks            {clk}

# Buffers at the trunk's end ahead of the register tree. The slices' clock
# pins, led by the slices' own latency, cannot be reached early enough from
# the trunk without them.
set cts_root_delay_stages 3

# Each slice's clock pin leads the top's registers by the slice's own mean
# latency, written with its views, plus this margin
set cts_block_latency     [list fm_slice $slice_views/fm_slice_ss.latency]
set cts_block_lead        0

# Margins of the repair after the tree. The hold margin covers the few
# picoseconds that flat timing reads worse than a block alone.
set cts_setup_margin      20
set cts_hold_margin       15

# Delay cells for hold repair after the tree, as in the slice. On the
# fourth top layout, buffers alone took 8,292 cells, 4,620 of them in
# chains that end on scan inputs.
set hold_delay_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# A register whose clock slew on the tree's estimate exceeds this figure
# gets a buffer of its own before the repair after the tree. The core
# reset synchronizer's first stage stands at the south edge beside its
# port, 121 um from its group's leaf buffer, and read 143 ps there.
set cts_sink_slew_ps      60
set cts_sink_buffer       BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_signal_layers  {M2 M7}
set route_clock_layers   {M4 M7}
set route_adjustments {
    M2  0.20
    M3  0.15
    M4  0.10
    M5  0.10
    M6  0.10
    M7  0.10
}
set route_setup_margin   10
# Slew margin of the electrical repair, in percent of the limit. The
# global route's estimate read 250 ps at the far loads of a 94-load net
# that the sign-off extraction read at 343 ps.
set route_slew_margin    30
set route_hold_margin    10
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

# The top repairs its last hold misses by threshold swaps alone
# (eco_swap.tcl, set in the level's makefile), since a change that
# needs routing would route every signal net again, about three hours
# here. Each round gives every endpoint under the hold margin one swap.
set eco_repair           0
set eco_swap_rounds      4

# ----------------------------------------------------------------------------
# Repairs at the slice boundaries
# ----------------------------------------------------------------------------
# eco_route.tcl is outside the default flow (make eco-route-flamenco_fm).
# It was written for slice models that gave each clocked output its latest
# arrival only, against which hold at the registers that slice outputs
# feed read up to 19.4 ps better than flat timing. Those endpoints are
# repaired to that gap plus the hold margin above. Slice inputs over
# eco_slew_ps get a buffer of this kind halfway along their net.
set eco_crossing_hold_margin 30
set eco_block_slew_buffer    BUFx8_ASAP7_75t_R

# Pins that the detailed router left without access point on this layout
set eco_route_pins_file      flow/flamenco_fm/eco_route_pins.txt

# Every signal net is routed again from its guide, the clock nets keep
# their wires (eco_route.tcl). The stage's detailed route runs at a thread
# count of its own, pinned here, since it is the one stage that runs alone
# for hours; a second pass of threshold swaps (5_5_eco_swap) follows it.
set eco_route_all_nets       1
set eco_route_threads        14

# ----------------------------------------------------------------------------
# Drive of the block inputs
# ----------------------------------------------------------------------------
# After the second pass of threshold swaps, eco_drive.tcl swaps the driver
# of each slice input whose slew at SS exceeds this figure, about half the
# kit's limit, for its faster threshold twin, where the margins hold. A
# slow edge costs setup behind the pin (runs/flamenco_fm_eco_drive.rst).
# No wire changes.
set eco_drive_slew_ps        150

# ----------------------------------------------------------------------------
# Setup and slew swaps
# ----------------------------------------------------------------------------
# eco_setup.tcl then swaps cells on paths under this setup margin, and the
# drivers of nets with a load over this slew at either corner, for their
# faster threshold twins. The flow's extraction read the top's worst setup
# 12.2 ps better than sign-off, which the margin covers. A swap must gain
# at least the last figure. No wire changes.
set eco_setup_swap_margin    20
set eco_swap_slew_ps         290
set eco_swap_gain_ps         0.2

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
# Clock and slew buffers
# ----------------------------------------------------------------------------
# Outside the default flow (make eco-buffer-flamenco_fm), eco_buffer.tcl
# buffers the registers over eco_clock_slew_ps and the data loads over
# eco_slew_ps (section Repair on the routed database), and routes only the
# nets that it splits. A data net's slow loads share one buffer of this
# kind.
set eco_slew_buffer          BUFx6f_ASAP7_75t_L

# Pins that the detailed router left without access point on this layout
set eco_buffer_pins_file     flow/flamenco_fm/eco_buffer_pins.txt

# ----------------------------------------------------------------------------
# Hold delay cells on the routed database
# ----------------------------------------------------------------------------
# Outside the default flow (make eco-hold-flamenco_fm), eco_hold.tcl puts
# one delay cell ahead of each endpoint still under the hold margin after
# the swaps, the first of these kinds that meets the margins of section
# Repair on the routed database, and routes only the nets that it splits.
set eco_hold_cells           $hold_delay_cells
