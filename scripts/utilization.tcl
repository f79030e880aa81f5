# =============================================================================
# utilization.tcl
# Partition utilization against the specification's target
# =============================================================================

source flow/lib/kit.tcl

set database    [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ceq_part/final.odb"}]
set signoff     [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "build/signoff/ceq_part/report.json"}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/utilization.txt"}]
set limit       53.0

if {![file readable $database]} {
    error "cannot read $database"
}
foreach lef [kit_lefs] {
    read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells with taps, clock tree and buffers, filler and decap aside,
# over the core less the macro footprints, as the floorplan check counts them
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set failed 0
set lines {}
lappend lines [format "%-26s %-14s %-14s %s" utilization [format "%.1f%%" $utilization] \
    [format "at most %.0f%%" $limit] [expr {$utilization <= $limit ? "pass" : "FAIL"}]]
if {$utilization > $limit} {
    incr failed
}

# -----------------------------------------------------------------------------
# Sign-off figure
# -----------------------------------------------------------------------------

# Shown beside, not judged. A missing or unreadable run fails this line.
set signoff_text "no sign-off report at $signoff"
set signoff_value "missing"
if {[file readable $signoff]} {
    set channel [open $signoff]
    set run [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $run figures utilisation_pct]} {
        set signoff_value [format "%.1f%%" [dict get $run figures utilisation_pct]]
        set signoff_text "from $signoff, verdict [dict get $run verdict][expr {[dict exists $run early] ? ", early run" : ""}]"
    } else {
        set signoff_text "$signoff has no utilisation_pct"
    }
}
set signoff_ok [expr {$signoff_value ne "missing"}]
lappend lines [format "%-26s %-14s %-14s %s" utilisation_pct_signoff $signoff_value "reported only" \
    [expr {$signoff_ok ? "read" : "FAIL"}]]
if {!$signoff_ok} {
    incr failed
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Partition utilization of $database"
puts $report [format "Cells %d, %.1f um2. Core %.1f um2, macros %.1f um2." $cells $cell_area $core_area $macro_area]
puts $report "Sign-off figure $signoff_text"
puts $report ""
puts $report [format "%-26s %-14s %-14s %s" item value target result]
foreach line $lines {
    puts $report $line
}
puts $report ""
puts $report [expr {$failed ? "UTILIZATION CHECK FAILED: $failed items" : "UTILIZATION CHECK PASSED"}]
close $report
puts [exec cat $report_path]
if {$failed} {
    exit 1
}
