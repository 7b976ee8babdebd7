# ============================================================================
# libs.tcl : ASAP7 library lists for one corner
# ============================================================================

# Reads flow_vt (the first entry gives the flops), flow_corner (SS, TT or
# FF), design_macros and design_blocks. The standard-cell libraries are the
# run-time copies in build/common/lib, which make unpacks from the
# platform.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      build/common/lib

array set vt_tag {LVT L RVT R SLVT SL}

# Standard cells
set cell_lib_files {}
foreach vt $flow_vt {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
        lappend cell_lib_files $lib_dir/asap7sc7p5t_[format $group $vt $flow_corner].lib
    }
}
set lib_files $cell_lib_files

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_files {}
foreach vt $flow_vt {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

# SRAM macros of the level, typical view only
foreach macro $design_macros {
    lappend lib_files $platform_dir/lib/NLDM/$macro.lib
    lappend lef_files $platform_dir/lef/$macro.lef
}

# Hardened blocks of the level, as {lef liberty} pairs, where %s in the
# Liberty name stands for the corner. Each block model has an early twin
# for the shortest paths, which open.tcl reads with -min.
set block_early_lib_files {}
if {[info exists design_blocks]} {
    foreach {block_lef block_lib} [concat {*}$design_blocks] {
        lappend lef_files $block_lef
        set block_file [format $block_lib [string tolower $flow_corner]]
        lappend lib_files $block_file
        lappend block_early_lib_files [file rootname $block_file]_early.lib
    }
}
