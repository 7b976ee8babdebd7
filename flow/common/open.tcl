# ============================================================================
# open.tcl : open the input database of a Tcl stage
# ============================================================================

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
if {[info exists ::env(FLOW_CORNER)]} {
    set flow_corner $::env(FLOW_CORNER)
}
source flow/common/libs.tcl

# The database holds the technology and the cell views. Stages that repair
# hold load the slow and fast corners together.
source $platform_dir/liberty_suppressions.tcl
if {[info exists ::env(FLOW_CORNERS)]} {
    set flow_corners $::env(FLOW_CORNERS)
    define_corners {*}[string tolower $flow_corners]
    foreach flow_corner $flow_corners {
        source flow/common/libs.tcl
        foreach lib $lib_files {
            read_liberty -corner [string tolower $flow_corner] $lib
        }
        foreach lib $block_early_lib_files {
            read_liberty -corner [string tolower $flow_corner] -min $lib
        }
    }
} else {
    foreach lib $lib_files {
        read_liberty $lib
    }
    foreach lib $block_early_lib_files {
        read_liberty -min $lib
    }
}
read_db $::env(FLOW_INPUT)
source $platform_dir/setRC.tcl

# An SDC that names an object that does not exist stops the stage. The
# timer only warns about it, so its warnings are raised as errors while the
# file is read.
proc read_sdc_strict {file} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        ::sta::sta_error $id "SDC: $message"
    }
    set failed [catch {read_sdc $file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error $message
    }
}

# Every supply pin of every instance must be on a supply net of its kind.
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                puts "\[ERROR FLOW\] [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are not connected"
    }
}
