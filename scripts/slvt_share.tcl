# =============================================================================
# slvt_share.tcl
# SLVT share of standard cells at each level
# =============================================================================

source flow/lib/kit.tcl

set part_database [expr {[info exists ::env(PART_DATABASE)] ? $::env(PART_DATABASE) : "build/ceq_part/final.odb"}]
set top_database  [expr {[info exists ::env(TOP_DATABASE)] ? $::env(TOP_DATABASE) : "build/ceq_top/final.odb"}]
set report_path   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/slvt_share.txt"}]
set limit         32.0
set part_master   ceq_part

# Fillers, decaps and taps carry no logic and are left out
set physical_only {FILLER* DECAP* TAPCELL*}

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

# Each database is opened apart from the session's own, so that both levels
# can be read at once
proc count_cells {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set counts [dict create L 0 R 0 SL 0 parts 0 left_out 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            if {$name eq $::part_master} {
                dict incr counts parts
            }
            continue
        }
        set skip 0
        foreach pattern $::physical_only {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            dict incr counts left_out
            continue
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            error "$name in $path is not a standard cell of a known Vt"
        }
        dict incr counts $vt
    }
    odb::dbDatabase_destroy $db
    return $counts
}

set part [count_cells $part_database]
set top  [count_cells $top_database]
if {[dict get $top parts] == 0} {
    error "$top_database holds no instance of $part_master"
}

# The chip counts the partition once for each of its instances
set copies [dict get $top parts]
set chip {}
foreach key {L R SL left_out} {
    dict set chip $key [expr {[dict get $top $key] + $copies * [dict get $part $key]}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failed 0
set lines {}
foreach {level counts} [list ceq_part $part "ceq_top own" $top "chip" $chip] {
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    if {$cells == 0} {
        error "$level holds no standard cell"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set passed [expr {$share <= $limit}]
    if {!$passed} {
        incr failed
    }
    lappend lines [format "%-12s %8d %8d %8d %8d %7.1f%% %8s  %s" $level [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] $cells $share [format "%.0f%%" $limit] [expr {$passed ? "pass" : "FAIL"}]]
    lappend lines_left [format "%-12s %8d" $level [dict get $counts left_out]]
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "SLVT share of standard cells"
puts $report "Databases: $part_database, $top_database ($copies instances of $part_master)"
puts $report "Left out:  fillers, decaps and taps ([join $physical_only {, }]), macros and partitions"
puts $report ""
puts $report [format "%-12s %8s %8s %8s %8s %8s %8s  %s" level LVT RVT SLVT cells SLVT limit result]
foreach line $lines {
    puts $report $line
}
puts $report ""
puts $report [format "%-12s %8s" level "left out"]
foreach line $lines_left {
    puts $report $line
}
puts $report ""
puts $report [expr {$failed ? "SLVT SHARE FAILED: $failed levels" : "SLVT SHARE PASSED"}]
close $report
puts [exec cat $report_path]
if {$failed} {
    exit 1
}
