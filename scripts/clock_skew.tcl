# =============================================================================
# clock_skew.tcl
# Core clock skew per partition and across the chip
# =============================================================================

# The core clock has the same tree in both modes, so skew is read in the
# functional one
set ::env(MODE) func
source scripts/flat_session.tcl

# Limits
set partition_limit 80
set chip_limit      100
set clock           core_clk

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Each sink's clock arrival is taken midway between its early and late
# arrival, so the OCV derates do not count as skew
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no $::clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

# Sinks by group and kind
proc add_sink {kind name arrival} {
    set owner [lindex [split $name /] 0]
    set group [expr {$owner in $::parts ? $owner : "top"}]
    set entry [list $name $arrival]
    dict lappend ::sinks $group,$kind $entry
    dict lappend ::sinks chip,$kind $entry
}

set sinks {}

# Flops
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $kit_macros} {
        continue
    }
    if {[regexp {^(?:DFF|SDF)H} $cell]} {
        set edge rise
    } elseif {[regexp {^(?:DFF|SDF)L} $cell]} {
        set edge fall
    } else {
        error "[get_full_name $pin] is a $cell, whose clock edge is not known here"
    }
    add_sink flop [get_full_name $pin] [arrival $pin $edge]
}
if {![dict exists $sinks chip,flop]} {
    error "no flop is clocked by $clock"
}

# all_registers gives a two-port macro's read clock pin alone, so every
# macro clock pin is found from the Liberty's clock flag instead. The kit's
# macros all sample on the rising edge.
foreach master $kit_macros {
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {![get_property [$pin liberty_port] is_clock]} {
                continue
            }
            set name [get_full_name $pin]
            set clocks [lmap object [get_property $pin clocks] {get_name $object}]
            if {$clocks ne [list $clock]} {
                error "$name is clocked by [expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}], not $clock alone"
            }
            add_sink macro $name [arrival $pin rise]
        }
    }
}

# -----------------------------------------------------------------------------
# Spread
# -----------------------------------------------------------------------------

# The macros' branch of each partition tree is built apart, with no target
# of its own, so the macro clock pins are judged with the flops against the
# same limit
set results {}
set offsets {}
set rows    0
set failed  0

proc pins_of {group kind} {
    return [expr {[dict exists $::sinks $group,$kind] ? [dict get $::sinks $group,$kind] : {}}]
}

proc mean {pins} {
    set sum 0.0
    foreach entry $pins {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc spread {group kind pins limit} {
    if {![llength $pins]} {
        error "$group holds no sink of $::clock"
    }
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    set skew [expr {$last - $first}]
    set verdict [expr {$limit eq "" ? "reported" : ($skew <= $limit ? "pass" : "FAIL")}]
    incr ::rows
    if {$verdict eq "FAIL"} {
        incr ::failed
    }
    lappend ::results [format "%-8s %-12s %6d %9.1f %9.1f %8.1f %6s  %-8s %s .. %s" $group $kind [llength $pins] \
        $first $last $skew $limit $verdict $first_pin $last_pin]
}

# Macro offset from the flop mean
proc offset {group} {
    set flops  [pins_of $group flop]
    set macros [pins_of $group macro]
    if {![llength $macros]} {
        return
    }
    set flop_mean  [mean $flops]
    set macro_mean [mean $macros]
    set sorted [lsort -real -index 1 $macros]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    lappend ::offsets [format "%-8s %6d %10.1f %10.1f %8.1f %9.1f %9.1f %8.1f  %s .. %s" $group [llength $macros] \
        $flop_mean $macro_mean [expr {$macro_mean - $flop_mean}] $first $last [expr {$last - $first}] \
        $first_pin $last_pin]
}

# Partitions
foreach part $parts {
    spread $part flops [pins_of $part flop] $partition_limit
    spread $part "with macros" [concat [pins_of $part flop] [pins_of $part macro]] $partition_limit
    offset $part
}

# Top and chip
if {[llength [pins_of top macro]]} {
    error "the top holds macro clock pins, which this check does not group"
}
spread top flops [pins_of top flop] ""
spread chip flops [pins_of chip flop] $chip_limit
spread chip "with macros" [concat [pins_of chip flop] [pins_of chip macro]] $chip_limit
offset chip

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set name   clock_skew_$corner
set report [open $report_dir/$name.txt w]
puts $report "Clock skew of $clock, mode $mode, corner $corner"
puts $report "Netlists:   $top_netlist, $part_netlist ([llength $parts] instances)"
if {$parasitics} {
    puts $report "Parasitics: $top_spef, $part_spef under each instance"
} else {
    puts $report "Parasitics: none read, so wires count no delay or load"
}
puts $report "Arrival at each sink's clock pin, midway between early and late, in ps"
puts $report "Sinks: [llength [pins_of chip flop]] flop and [llength [pins_of chip macro]] macro clock pins"
puts $report ""
puts $report [format "%-8s %-12s %6s %9s %9s %8s %6s  %-8s %s" group sinks count earliest latest skew limit result \
    "earliest .. latest sink"]
foreach line $results {
    puts $report $line
}
puts $report ""
puts $report "Macro clock offset from the mean flop arrival, reported against no target"
puts $report [format "%-8s %6s %10s %10s %8s %9s %9s %8s  %s" group macros "flop mean" "macro mean" offset \
    earliest latest range "earliest .. latest macro"]
foreach line $offsets {
    puts $report $line
}
puts $report ""
puts $report [expr {$failed ? "CLOCK SKEW $corner FAILED: $failed of $rows rows" : "CLOCK SKEW $corner PASSED"}]
close $report
puts [exec cat $report_dir/$name.txt]
if {$failed} {
    exit 1
}
