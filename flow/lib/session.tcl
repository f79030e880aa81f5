# =============================================================================
# session.tcl
# Opening, timing set-up and saving of a stage
# =============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/finish.tcl

set block $::env(BLOCK)
set out   $::env(OUT)
set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Kit corners SS, TT and FF load as the scenes slow, typical and fast.
# Hardened blocks bring a LEF and one Liberty view for each corner.
proc read_views {{corners {SS FF}} {hard {}}} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach name $hard {
        read_lef build/$name/abstract/$name.lef
    }

    # The FF views lack some arcs of the SS views, and the macros' one view
    # loads at every corner
    source $::kit_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140

    set names [lmap corner $corners {dict get {SS slow TT typical FF fast} $corner}]
    define_corners {*}$names
    foreach corner $corners name $names {
        foreach lib [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
            read_liberty -corner $name $lib
        }
        foreach block $hard {
            read_liberty -corner $name build/$block/abstract/${block}_$corner.lib
        }
    }
}

proc set_parasitic_estimates {} {
    source $::kit_dir/setRC.tcl
    # Clock nets are estimated on M5, whose 19 ohm/um is far below the
    # platform's 51
    set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A constraint whose object matches nothing is an error here, not a warning
proc read_constraints {files} {
    if {[info commands ::sta::sta_warn_kit] eq ""} {
        rename ::sta::sta_warn ::sta::sta_warn_kit
        proc ::sta::sta_warn {id message} {
            if {[string match "*not found*" $message]} {
                lappend ::unmatched_constraints $message
            }
            ::sta::sta_warn_kit $id $message
        }
    }
    set ::unmatched_constraints {}
    foreach file $files {
        source $file
    }
    if {[llength $::unmatched_constraints]} {
        error "[llength $::unmatched_constraints] constraint objects match nothing:\n[join $::unmatched_constraints \n]"
    }
}

# -----------------------------------------------------------------------------
# Stage database
# -----------------------------------------------------------------------------

proc open_stage {stage {hard {}}} {
    read_views {SS FF} $hard
    read_db $::out/$stage.odb
    set_parasitic_estimates
}

proc save_stage {stage} {
    write_db $::out/$stage.odb.tmp
    file rename -force $::out/$stage.odb.tmp $::out/$stage.odb
}

# Slack, design rules and area at the end of a stage
proc report_stage {stage} {
    set path $::out/${stage}_report.txt
    set channel [open $path w]
    foreach corner {slow fast} {
        puts $channel [format "%-28s %10.1f" "setup_${corner}_ps" [sta::worst_slack -max -corner $corner]]
        puts $channel [format "%-28s %10.1f" "tns_${corner}_ps" [sta::total_negative_slack -max -corner $corner]]
        puts $channel [format "%-28s %10.1f" "hold_${corner}_ps" [sta::worst_slack -min -corner $corner]]
    }
    puts $channel [format "%-28s %10d" "slew_violations" [sta::max_slew_violation_count]]
    puts $channel [format "%-28s %10d" "cap_violations" [sta::max_capacitance_violation_count]]
    close $channel
    puts [exec cat $path]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::out/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $::out/${stage}_hold.rpt
    report_design_area
}

# Global route of a placed block for its overflow, the clock aside, since its
# tree is not built yet. The database is not saved.
proc estimate_congestion {report} {
    # The platform's derating of every routing layer
    set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            [[ord::get_db_block] findNet [get_full_name $source]] setSpecial
        }
    }
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report -verbose
}
