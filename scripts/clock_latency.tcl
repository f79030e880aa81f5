# =============================================================================
# clock_latency.tcl
# Core clock insertion delay by tree segment
# =============================================================================

set ::env(MODE) func
source scripts/flat_session.tcl

set clock core_clk

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Each arrival is taken midway between early and late, as the skew check
# takes it, in ps
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
        error "[get_full_name $pin] has no $::clock arrival ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
}

proc pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "no pin $name"
    }
    return [arrival $pin]
}

proc stats {values} {
    if {![llength $values]} {
        return {}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Clock pins of flops, macros and clock gates, by owner
set groups [dict create]
foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell  [[[$pin instance] cell] name]
    set name  [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    set owner [expr {$owner in $parts ? $owner : "top"}]
    set kind  [expr {$cell in $kit_macros ? "macros" : "flops"}]
    dict lappend groups "$owner $kind" [arrival $pin]
}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/CLK]
    if {[get_property $pin arrival_min_rise] eq ""} continue
    set name  [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    set owner [expr {$owner in $parts ? $owner : "top"}]
    dict lappend groups "$owner gates" [arrival $pin]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines {}
proc row {segment from to {spread {}}} {
    if {$spread eq {}} {
        lappend ::lines [format "%-34s %9.1f %9.1f %9s %9s" $segment $to [expr {$to - $from}] "" ""]
    } else {
        lassign $spread low mean high
        lappend ::lines [format "%-34s %9.1f %9.1f %9.1f %9.1f" $segment $mean [expr {$mean - $from}] $low $high]
    }
}

set head  [pin_arrival clock_trunk_head/Y]
set centre [pin_arrival clock_trunk_centre/Y]
row "pin to trunk head"            0.0 $head
row "channel run to spine centre" $head $centre
foreach side {west east} {
    set side_arrival [pin_arrival clock_trunk_$side/Y]
    row "spine to $side side"      $centre $side_arrival
}

# The taps of the top's register trees and the partitions' drivers hang
# from their side's net, so both count from the spine centre
foreach tap [lsort [lmap cell [get_cells -quiet clock_tap_*] {get_full_name $cell}]] {
    row "centre to [string map {clock_ {}} $tap]" $centre [pin_arrival $tap/Y]
}
if {[dict exists $groups "top gates"]} {
    row "top clock gates"          $centre 0 [stats [dict get $groups "top gates"]]
}
row "top registers"                $centre 0 [stats [dict get $groups "top flops"]]

# A partition's pin is hierarchical in the flat netlist and holds no
# arrival, so its segments count from its driver's output, the wire to the
# pin included
foreach part $parts {
    set driver [pin_arrival clock_trunk_$part/Y]
    row "centre to $part driver"   $centre $driver
    foreach kind {gates macros flops} {
        if {[dict exists $groups "$part $kind"]} {
            row "$part $kind"      $driver 0 [stats [dict get $groups "$part $kind"]]
        }
    }
}

set report [open $report_dir/clock_latency_$corner.txt w]
puts $report "Core clock insertion delay by segment, corner $corner"
puts $report "Netlists:   $top_netlist, $part_netlist ([llength $parts] instances)"
puts $report [expr {$parasitics ? "Parasitics: $top_spef, $part_spef under each instance" : "Parasitics: none read"}]
puts $report "Arrival midway between early and late, in ps; the step counts from the segment's start"
puts $report ""
puts $report [format "%-34s %9s %9s %9s %9s" segment arrival step earliest latest]
foreach line $lines {
    puts $report $line
}
close $report
puts [exec cat $report_dir/clock_latency_$corner.txt]
