# =============================================================================
# kit.tcl
# ASAP7 views and design lists for every stage
# =============================================================================

package require json

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_vts      {L R SL}
set kit_macros   {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
# The weak-drive cells (xp and x1p) stay in use, because they hold the
# partition at its utilization target. The delay cells (HB) are barred, or
# ABC takes them as its smallest buffer.
set kit_dont_use {HB*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# Once the flops are scan flops, repair may size them within their family
set kit_dont_use_scan [concat [lsearch -all -inline -not -exact $kit_dont_use SDF*] SDFL*]

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Standard cells of every Vt at one corner (SS, TT or FF). The first Vt gives
# the flops, because dfflibmap reads one file.
proc kit_cell_liberty {corner} {
    set files {}
    foreach vt $::kit_vts {
        set lib $::kit_dir/lib/NLDM
        lappend files $lib/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $lib/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_flop_liberty {corner} {
    set vt [lindex $::kit_vts 0]
    return $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The macros ship one typical view, used at every corner with its own derate
proc kit_macro_liberty {} {
    set files {}
    foreach macro $::kit_macros {
        lappend files $::kit_dir/lib/NLDM/$macro.lib
    }
    return $files
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

proc kit_lefs {} {
    set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $::kit_vts {
        lappend files $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::kit_macros {
        lappend files $::kit_dir/lef/$macro.lef
    }
    return $files
}

# -----------------------------------------------------------------------------
# Design description
# -----------------------------------------------------------------------------

proc design_read {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}
