# =============================================================================
# clock_skew.tcl
# Core clock skew per partition and across the chip
# =============================================================================

# The core clock has the same tree in both modes, so skew is read in the
# functional one
set ::env(MODE) func
source scripts/flat_session.tcl

set partition_limit 80
set chip_limit      100
set clock           core_clk

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Each flop's clock arrival is taken midway between its early and late
# arrival, so the OCV derates do not count as skew. The macros' clock pins
# are no flops and stay out.
set arrivals {}
set macro_pins 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $kit_macros} {
        incr macro_pins
        continue
    }
    if {[regexp {^(?:DFF|SDF)H} $cell]} {
        set edge rise
    } elseif {[regexp {^(?:DFF|SDF)L} $cell]} {
        set edge fall
    } else {
        error "[get_full_name $pin] is a $cell, whose clock edge is not known here"
    }
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no $clock arrival"
    }
    set name  [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    set group [expr {$owner in $parts ? $owner : "top"}]
    set entry [list $name [expr {($early + $late) / 2.0}]]
    dict lappend arrivals $group $entry
    dict lappend arrivals chip $entry
}
if {![dict exists $arrivals chip]} {
    error "no flop is clocked by $clock"
}

# -----------------------------------------------------------------------------
# Spread
# -----------------------------------------------------------------------------

set results {}
set failed  0

proc spread {group pins limit} {
    if {![llength $pins]} {
        error "$group holds no flop of the clock"
    }
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    set skew [expr {$last - $first}]
    set verdict [expr {$limit eq "" ? "reported" : ($skew <= $limit ? "pass" : "FAIL")}]
    if {$verdict eq "FAIL"} {
        incr ::failed
    }
    lappend ::results [format "%-10s %7d %9.1f %9.1f %9.1f %7s  %-8s %s .. %s" $group [llength $pins] \
        $first $last $skew [expr {$limit eq "" ? "" : $limit}] $verdict $first_pin $last_pin]
}

foreach part $parts {
    spread $part [expr {[dict exists $arrivals $part] ? [dict get $arrivals $part] : {}}] $partition_limit
}
spread top [expr {[dict exists $arrivals top] ? [dict get $arrivals top] : {}}] ""
spread chip [dict get $arrivals chip] $chip_limit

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
puts $report "Arrival at each flop's clock pin, midway between early and late, in ps"
puts $report "Macro clock pins left out: $macro_pins"
puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %7s  %-8s %s" group flops earliest latest skew limit result "earliest .. latest flop"]
foreach line $results {
    puts $report $line
}
puts $report ""
puts $report [expr {$failed ? "CLOCK SKEW $corner FAILED: $failed groups" : "CLOCK SKEW $corner PASSED"}]
close $report
puts [exec cat $report_dir/$name.txt]
if {$failed} {
    exit 1
}
