# ============================================================================
# block_models.tcl : early timing models of the hardened blocks
# ============================================================================

# Each block model NAME_CORNER.lib of design_blocks has an early twin
# NAME_CORNER_early.lib, with the earliest clock-to-output arcs, which
# times the min paths. Both are read at the corner, the late one first.

# The {late early} pairs of one corner
proc block_models {corner} {
    set models {}
    if {![info exists ::design_blocks]} {
        return $models
    }
    foreach block $::design_blocks {
        set late [format [lindex $block 1] [string tolower $corner]]
        lappend models [list $late [file rootname $late]_early.lib]
    }
    return $models
}

# Read the early twins for min paths, at the corner of that name or, in a
# session without corners, as the only min library. A late model without
# its twin is an error, since the late model alone gives hold at the
# block's outputs too much slack.
proc read_block_early_models {corner {corners defined}} {
    foreach pair [block_models $corner] {
        lassign $pair late early
        if {![file isfile $early] || [file size $early] == 0} {
            error "block model $late has no early model $early"
        }
        if {$corners eq "defined"} {
            read_liberty -corner [string tolower $corner] -min $early
        } else {
            read_liberty -min $early
        }
    }
}
