# =============================================================================
# flat_session.tcl
# Flat chip in OpenSTA at one corner and mode
# =============================================================================

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set corner       [setting CORNER SS]
set mode         [setting MODE func]
set top_netlist  [setting TOP_NETLIST build/ceq_top/final.v]
set part_netlist [setting PART_NETLIST build/ceq_part/final.v]
set top_spef     [setting TOP_SPEF build/ceq_top/final.spef]
set part_spef    [setting PART_SPEF build/ceq_part/final.spef]
set report_dir   [setting REPORT_DIR build/checks]
set part_master  ceq_part

if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}
set sdc constraints/ceq_top_$mode.sdc
foreach path [list $top_netlist $part_netlist $sdc {*}[kit_cell_liberty $corner] {*}[kit_macro_liberty]] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
# Parasitics are left out only when both SPEF names are set empty
set parasitics [expr {$top_spef ne "" || $part_spef ne ""}]
if {$parasitics} {
    foreach path [list $top_spef $part_spef] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }
}
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The macros ship one typical view, read at both corners. The kit's timing
# groups on output pins (STA 1212) are known and harmless.
suppress_msg 1212
foreach lib [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

read_verilog $part_netlist
read_verilog $top_netlist
link_design ceq_top

set parts {}
foreach cell [get_cells -quiet -filter "ref_name == $part_master" *] {
    lappend parts [get_full_name $cell]
}
set parts [lsort -dictionary $parts]
if {![llength $parts]} {
    error "$top_netlist holds no instance of $part_master"
}
puts "[llength $parts] instances of $part_master: [join $parts { }]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Every partition instance takes the partition's own SPEF under its path.
# The top's goes first, because OpenSTA joins the two halves of a net that
# crosses a partition pin only in that order. The other way round, each net
# keeps its driver's half alone.
if {$parasitics} {
    read_spef $top_spef
    foreach part $parts {
        read_spef -path $part $part_spef
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival over every register of
# the flat chip, partitions included
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The partition constraints are not read flat, so their doubled derate on the
# typical-only macros is set here
foreach macro $kit_macros {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, which would leave every gated register untimed in shift. The scan enable
# is therefore held at the scan flops alone, and the clock gates' test enables
# are left free. Being static, those are no endpoints to time.
set free_enables {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] {
        lappend scan_enables [get_full_name $flop]/SE
    }
    if {[llength $scan_enables]} {
        set_case_analysis 1 [get_pins $scan_enables]
    }
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
        lappend free_enables [get_full_name $gate]/SE
    }
    puts "scan enable held at [llength $scan_enables] scan flops, free at [llength $free_enables] clock gates"
}

# In the functional mode the scan enable port is held at 0. The kit's scan
# flop stores next_state = (!D * !SE) + (!D * !SI) + (SE * !SI) in its
# inverted state, which with SE at 0 is !D whatever SI is, so its scan input
# reaches no state and its setup and hold checks (which the kit's Liberty
# gives without a condition) are void in this mode. They are switched off at
# each scan flop whose SE the case analysis holds at 0, and no other; the
# shift mode times them. Flops whose SE is not held are counted and stay
# timed.
set untimed_scan_inputs 0
set unheld_scan_enables {}
if {$mode eq "func"} {
    foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] {
        set name [get_full_name $flop]
        set enable [sta::find_pin $name/SE]
        if {$enable eq "NULL"} {
            error "scan flop $name has no SE pin"
        }
        if {[sta::pin_sim_logic_value $enable] eq "0"} {
            set_disable_timing -from CLK -to SI $flop
            incr untimed_scan_inputs
        } else {
            lappend unheld_scan_enables $name/SE
        }
    }
    puts "scan inputs untimed at $untimed_scan_inputs scan flops whose scan enable is held at 0,\
        [llength $unheld_scan_enables] scan enables not held"
}
