# =============================================================================
# flat_timing.tcl
# Flat setup and hold of the whole chip
# =============================================================================

source scripts/flat_session.tcl

set name    timing_${mode}_${corner}
set paths   $report_dir/$name.rpt
set results {}
set failed  0

proc judge {item passed value limit} {
    lappend ::results [format "%-30s %-14s %-12s %s" $item $value $limit [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} {
        incr ::failed
    }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

sta::with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained [string trim $unconstrained]
if {$unconstrained eq ""} {
    set endpoints {}
} elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.\s*(.*)$} $unconstrained -> count names]} {
    set endpoints [lmap line [split [string trim $names] "\n"] {string trim $line}]
    if {[llength $endpoints] != $count} {
        error "check_setup names [llength $endpoints] of $count unconstrained endpoints"
    }
} else {
    error "check_setup printed an unexpected report:\n$unconstrained"
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizer inputs. The constraints intend that, so those are
# counted apart, as are the clock gates' test enables freed in shift.
set bounded {}
set open    {}
set freed   {}
foreach endpoint $endpoints {
    if {$endpoint in $free_enables} {
        lappend freed $endpoint
        continue
    }
    set object [sta::find_pin $endpoint]
    if {$object eq "NULL"} {
        set object [get_ports -quiet $endpoint]
    }
    if {$object eq "" || $object eq "NULL"} {
        error "cannot find unconstrained endpoint $endpoint"
    }
    set ends [find_timing_paths -to $object -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        lappend bounded $endpoint
    } else {
        lappend open $endpoint
    }
}
judge unconstrained_endpoints [expr {[llength $open] == 0}] [llength $open] 0
lappend results [format "%-30s %-14s %-12s %s" max_delay_endpoints [llength $bounded] "" "counted"]
if {$mode eq "shift"} {
    lappend results [format "%-30s %-14s %-12s %s" free_test_enables [llength $freed] "" "counted"]
} else {
    lappend results [format "%-30s %-14s %-12s %s" untimed_scan_inputs $untimed_scan_inputs "" "counted"]
    judge unheld_scan_enables [expr {[llength $unheld_scan_enables] == 0}] [llength $unheld_scan_enables] 0
}
set channel [open $paths w]
foreach {title names} [list "Unconstrained endpoints" $open "Endpoints bounded only by set_max_delay" $bounded \
        "Clock gate test enables left free" $freed "Scan enables not held at 0 in the functional mode" $unheld_scan_enables] {
    if {[llength $names]} {
        puts $channel "$title\n[join $names \n]\n"
    }
}
close $channel

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Every driver of the flat chip must find its net in the SPEF files. A
# driver without loads, such as a tree's dummy load, has no net to find.
proc drives_loads {name} {
    set pin [sta::find_pin [string map {"\\[" "[" "\\]" "]"} $name]]
    if {$pin eq "NULL"} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "cannot find driver $name"
        }
        set pin [sta::get_port_pin $port]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loads [$edges has_next]
    $edges finish
    return $loads
}

if {$parasitics} {
    sta::with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set section ""
    set unannotated {}
    set floating {}
    set partial {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers?\.$} $line]} {
            set section whole
        } elseif {[regexp {^Found \d+ partially unannotated drivers?\.$} $line]} {
            set section partial
        } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
            if {$section eq "whole"} {
                if {[drives_loads $driver]} {
                    lappend unannotated $driver
                } else {
                    lappend floating $driver
                }
            } elseif {$section eq "partial"} {
                lappend partial $driver
            } else {
                error "report_parasitic_annotation printed an unexpected line: $line"
            }
        } elseif {![regexp {^  \S} $line] && [string trim $line] ne ""} {
            error "report_parasitic_annotation printed an unexpected line: $line"
        }
    }
    if {$section ne "partial"} {
        error "report_parasitic_annotation printed an unexpected report:\n$annotation"
    }
    judge unannotated_drivers [expr {[llength $unannotated] == 0}] [llength $unannotated] 0
    judge partially_annotated_drivers [expr {[llength $partial] == 0}] [llength $partial] 0
    lappend results [format "%-30s %-14s %-12s %s" drivers_without_loads [llength $floating] "" "counted"]
    set channel [open $paths a]
    puts $channel "Parasitic annotation\n[string trim $annotation]\n"
    close $channel
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set worst_paths {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    judge ${check}_wns_ps [expr {$worst >= 0.0}] [format "%.1f" $worst] ">= 0"
    lappend results [format "%-30s %-14s %-12s %s" ${check}_tns_ps [format "%.1f" $total] "" "reported"]

    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
        error "no timed $check path"
    }
    lappend worst_paths [format "Worst %-5s %.1f ps from %s to %s" $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
}

# -----------------------------------------------------------------------------
# Partition boundaries
# -----------------------------------------------------------------------------

# Paths that leave a partition by its output pins, and paths that enter one
# by its inputs. The clock pin carries no data path.
set boundary_count [setting BOUNDARY_PATHS 10]
set leaving  {}
set entering {}
foreach part $parts {
    foreach pin [get_pins $part/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend leaving $pin
        } elseif {[get_property $pin direction] eq "input" && [get_name $pin] ne "core_clk"} {
            lappend entering $pin
        }
    }
}
if {![llength $leaving] || ![llength $entering]} {
    error "no partition pins found"
}

set boundary {}
foreach {direction pins} [list "leaving a partition" $leaving "entering a partition" $entering] {
    foreach {check side} {setup max hold min} {
        lappend boundary "" "Worst $check paths $direction"
        lappend boundary [format "%-9s %-60s %s" slack_ps startpoint endpoint]
        set ends [find_timing_paths -path_delay $side -through $pins \
            -group_path_count $boundary_count -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "no timed $check path $direction"
        }
        foreach end $ends {
            lappend boundary [format "%-9.1f %-60s %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1 >> $paths
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $report_dir/$name.txt w]
puts $report "Flat timing of ceq_top, mode $mode, corner $corner"
puts $report "Netlists:   $top_netlist, $part_netlist ([llength $parts] instances)"
if {$parasitics} {
    puts $report "Parasitics: $top_spef, $part_spef under each instance"
} else {
    puts $report "Parasitics: none read, so wires count no delay or load"
}
puts $report ""
puts $report [format "%-30s %-14s %-12s %s" item value target result]
foreach line $results {
    puts $report $line
}
puts $report ""
foreach line $worst_paths {
    puts $report $line
}
foreach line $boundary {
    puts $report $line
}
puts $report ""
puts $report [expr {$failed ? "FLAT TIMING $mode $corner FAILED: $failed items" : "FLAT TIMING $mode $corner PASSED"}]
close $report
puts [exec cat $report_dir/$name.txt]
if {$failed} {
    exit 1
}
