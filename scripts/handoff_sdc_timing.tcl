# =============================================================================
# handoff_sdc_timing.tcl
# Hand-off views timed with their hand-off SDC alone
# =============================================================================

foreach name {DESIGN NETLIST SPEF SDC LIBERTY SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The kit's timing groups on output pins (STA 1212) are known and harmless
suppress_msg 1212
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

read_sdc $::env(SDC)

# Sign-off's SPEF divides names with another character where the flat
# layout's names hold slashes, and the reader must be told
set channel [open $::env(SPEF)]
set divider /
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
        break
    }
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# The timer's own switches, which no SDC command sets, as sign-off sets them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# The worst slack, and every endpoint's, in ps
set channel [open $::env(SLACKS) w]
foreach side {max min} {
    puts $channel [format "worst\t%s\t%.4f" $side [sta::worst_slack -$side]]
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        puts $channel [format "slack\t%s\t%s\t%.4f" $side [get_full_name [$end pin]] [get_property $end slack]]
        incr count
    }
    puts "$side: $count endpoints, worst [format %.1f [sta::worst_slack -$side]] ps"
}
puts $channel "end"
close $channel
