# =============================================================================
# clock.tcl
# Top clock trees, partition trunk and timing repair
# =============================================================================

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/ceq_top/setup.tcl

open_stage scan ceq_part
read_constraints constraints/ceq_top_func.sdc
# The scan enable stays free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Partition insertion delay
# -----------------------------------------------------------------------------

# The slow view gives the clock tree path from the partition's pin to its
# flops. A view written before the partition's tree presents the whole
# unbuffered clock net at the pin and times the flops at the pin, so the top
# then balances the pins against its own flops with no offset.
set view [open build/$part_master/abstract/${part_master}_SS.lib]
set text [read $view]
close $view
set start [string first {pin("core_clk")} $text]
set group [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
if {$start < 0 || ![regexp {capacitance : ([0-9.eE+-]+)} $group -> clock_pin_cap]} {
    error "slow view of $part_master has no core_clk pin"
}
set tree_path {}
foreach bound {min max} {
    set pattern "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
    if {[regexp $pattern $group -> value]} {
        lappend tree_path $value
    }
}

# A built tree presents one buffer input at the pin
set tree_pin_cap 50.0
if {[llength $tree_path] == 2 && $clock_pin_cap <= $tree_pin_cap} {
    set part_insertion [expr {([lindex $tree_path 0] + [lindex $tree_path 1]) / 2.0}]
} else {
    set part_insertion 0.0
}
puts [format "partition clock pin %.1f fF, clock tree path {%s} ps, offset %.1f ps" \
    $clock_pin_cap [join $tree_path { }] $part_insertion]

# -----------------------------------------------------------------------------
# Clock buffers and arrivals
# -----------------------------------------------------------------------------

proc clock_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Late clock arrival at the slow corner, in ps
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock reaches [sta::get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# The timing pin of a database pin, by exact name
proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]"
    }
    return $pin
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that take data from a partition or give it data, through up to
# two cells of logic
proc boundary_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set found [concat $found [trace_registers $net [$iterm isOutputSignal] $inst 3]]
    }
    return [lsort -unique $found]
}

proc trace_registers {net forward origin depth} {
    if {$depth == 0} {
        return {}
    }
    if {$forward} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $origin} {
                lappend next $iterm
            }
        }
    } else {
        set driver [$net getFirstOutput]
        set next [expr {$driver eq "NULL" || [$driver getInst] eq $origin ? {} : [list $driver]}]
    }
    set found {}
    foreach iterm $next {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend found $inst
            continue
        }
        if {[$inst isBlock]} continue
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                set found [concat $found [trace_registers $other_net $forward $origin [expr {$depth - 1}]]]
            }
        }
    }
    return $found
}

# Mean offset of the boundary registers from the partition flops, which take
# the clock the insertion delay after their pin
proc boundary_offset {} {
    global boundary part_insertion
    sta::worst_slack_cmd max
    set offsets {}
    dict for {inst registers} $boundary {
        set pin_arrival [clock_arrival [sta_pin [$inst findITerm core_clk]]]
        foreach register $registers {
            set arrival [clock_arrival [sta_pin [$register findITerm CLK]]]
            lappend offsets [expr {$arrival - $pin_arrival - $part_insertion}]
        }
    }
    return [mean $offsets]
}

# Buffers in series in front of loads that share a net, placed at the first
# load. The legalizer spreads them.
proc delay_chain {loads count prefix} {
    set net  [[lindex $loads 0] getNet]
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getOrigin] x y
    foreach load $loads {
        $load disconnect
    }
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer ${prefix}_$index $::delay_master \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net]
    }
    foreach load $loads {
        $load connect $net
    }
}


# -----------------------------------------------------------------------------
# Register regions
# -----------------------------------------------------------------------------

# The partitions leave the core clock net while the trees are built, since
# the tree builder would balance them by the clock tree path of their view,
# which a view written before the partition's tree gives as several ns. They
# get their own trunk below.
set parts [macros_of $part_master]
expect_count $parts 8 "partitions"
set core_net [[$block findBTerm core_clk] getNet]
set part_pins {}
foreach inst $parts {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $core_net} {
        error "[$inst getName]/core_clk is not on the core clock net"
    }
    $iterm disconnect
    lappend part_pins $iterm
}

# The top's registers lie in the spine, in the channels and at the die
# edges, with the partitions between them. One tree over the whole die puts
# its branch points over the partitions, and the buffers moved off them drive
# leaves 300 um away. Each region gets a tree of its own instead, from a tap
# at its centre.
set spine_low  0
set spine_high 1e9
set columns {}
foreach inst $parts {
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [um [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [um [$box yMin]])}]
    }
}
set columns [lsort -unique -real -index 0 $columns]

proc region_of {x y} {
    global spine_low spine_high columns
    if {$y >= $spine_low && $y <= $spine_high} {
        return spine
    }
    set side [expr {$y > $spine_high ? "north" : "south"}]
    set gap 0
    foreach column $columns {
        lassign $column x0 x1
        if {$x < $x0} break
        if {$x <= $x1} {
            return ${side}_edge
        }
        incr gap
    }
    return ${side}_$gap
}

set register_regions [dict create]
foreach iterm [$core_net getITerms] {
    lassign [[$iterm getInst] getOrigin] x y
    dict lappend register_regions [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
}

set trunk_master  BUFx12_ASAP7_75t_L
set driver_master BUFx24_ASAP7_75t_L
set delay_master  BUFx2_ASAP7_75t_L

lassign [centre [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]] pin_x pin_y
set taps_net [clock_buffer clock_regions $trunk_master $pin_x [expr {$pin_y + 1.0}] $core_net]
set tree_nets {}
dict for {region members} $register_regions {
    set xs {}
    set ys {}
    foreach iterm $members {
        lassign [[$iterm getInst] getOrigin] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        $iterm disconnect
    }
    set tap_net [clock_buffer clock_tap_$region $trunk_master [mean $xs] [mean $ys] $taps_net]
    foreach iterm $members {
        $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
    puts "region $region: [llength $members] clock pins"
}

# Gated nets get a tree only when named
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm fabric_clk] getNet] getName]

# Strong buffers on M4 and above
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none -clk_nets [join $tree_nets " "]
set register_loads [list [[$block findInst clock_regions] findITerm A]]

# -----------------------------------------------------------------------------
# Partition trunk
# -----------------------------------------------------------------------------

# From the south-centre pin up the central channel to the middle of the
# spine, then out to the middle of each half, and from there to a driver for
# each partition pin, all at the spine's height. Every pin sees the same four
# buffers and mirrored wires.
set pin_places {}
foreach iterm $part_pins {
    lappend pin_places [concat [list $iterm] [centre [$iterm getBBox]]]
}
set spine_y  [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 2}]] / [llength $pin_places]}]
set middle_x [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 1}]] / [llength $pin_places]}]

set head_net   [clock_buffer clock_trunk_head $trunk_master $pin_x [expr {$pin_y + 1.0}] $core_net]
set centre_net [clock_buffer clock_trunk_centre $trunk_master $middle_x $spine_y $head_net]

foreach side {west east} {
    set members [lmap place $pin_places {
        expr {($side eq "west") == ([lindex $place 1] < $middle_x) ? $place : [continue]}
    }]
    set side_x [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / [llength $members]}]
    set side_net [clock_buffer clock_trunk_$side $trunk_master $side_x $spine_y $centre_net]
    foreach place $members {
        lassign $place iterm x y
        set name clock_trunk_[[$iterm getInst] getName]
        $iterm connect [clock_buffer $name $driver_master $x $spine_y $side_net]
    }
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Long wires from the root to the taps get repeaters first
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Every region is brought to the latest one's mean arrival by delay buffers
# at its tap, in two rounds
set tolerance 10.0
for {set round 0} {$round < 2} {incr round} {
    sta::worst_slack_cmd max
    set region_means [dict create]
    dict for {region members} $register_regions {
        set arrivals {}
        foreach iterm $members {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend arrivals [clock_arrival [sta_pin $iterm]]
            }
        }
        if {[llength $arrivals]} {
            dict set region_means $region [mean $arrivals]
        }
    }
    if {![dict size $region_means]} {
        error "no register arrivals found in the clock regions"
    }
    set latest [tcl::mathfunc::max {*}[dict values $region_means]]
    set added 0
    dict for {region arrival} $region_means {
        set count [expr {round(($latest - $arrival) / 20.0)}]
        puts [format "region %-10s %7.1f ps, %d delay buffers" $region $arrival $count]
        if {$latest - $arrival > $tolerance && $count > 0} {
            delay_chain [list [[$block findInst clock_tap_$region] findITerm A]] $count \
                clock_delay_${region}_$round
            incr added $count
        }
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
report_clock_latency > $out/clock_latency.rpt

set boundary {}
foreach inst $parts {
    dict set boundary $inst [boundary_registers $inst]
}

# The side that takes its clock early gets the difference as a chain of
# delay buffers at its root: the trunk head, or the register trees' roots.
# Later rounds correct with the measured step.
set step_estimate 30.0
set tolerance     10.0
set offset [boundary_offset]
puts [format "boundary registers %.1f ps from the partition flops" $offset]
for {set round 0} {$round < 3 && abs($offset) > $tolerance} {incr round} {
    set count [expr {max(1, round(abs($offset) / $step_estimate))}]
    if {$offset > 0} {
        delay_chain [list [[$block findInst clock_trunk_head] findITerm A]] $count \
            clock_delay_trunk_$round
    } else {
        delay_chain $register_loads $count clock_delay_registers_$round
        set register_loads [list [[$block findInst clock_delay_registers_${round}_0] findITerm A]]
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $offset
    set offset [boundary_offset]
    set step_estimate [expr {max(5.0, abs($previous - $offset) / $count)}]
    puts [format "%d delay buffers, boundary registers now %.1f ps from the partition flops" \
        $count $offset]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Port budgets count from the trees' mean arrival, so the constraints are
# read again now that they exist
set ::clock_tree_built 1
read_constraints constraints/ceq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]


estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin [expr {$hold_margin_ps}]
detailed_placement
check_placement -verbose

global_connect
check_supplies bumps
check_macros

save_stage clock
estimate_parasitics -placement
report_stage clock
report_clock_skew > $out/clock_skew.rpt

# -----------------------------------------------------------------------------
# Arrivals across the hierarchy
# -----------------------------------------------------------------------------

sta::worst_slack_cmd max
set report [open $out/clock_arrivals.rpt w]
puts $report [format "%-10s %9s %9s %6s %9s %9s %9s" partition pin flops registers \
    earliest mean latest]
dict for {inst registers} $boundary {
    set pin_arrival [clock_arrival [sta_pin [$inst findITerm core_clk]]]
    set arrivals [lmap register $registers {clock_arrival [sta_pin [$register findITerm CLK]]}]
    if {![llength $arrivals]} {
        error "no registers found at the boundary of [$inst getName]"
    }
    puts $report [format "%-10s %9.1f %9.1f %6d %9.1f %9.1f %9.1f" [$inst getName] \
        $pin_arrival [expr {$pin_arrival + $part_insertion}] [llength $registers] \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts $report [format "offset of boundary registers from partition flops %.1f ps" [boundary_offset]]
close $report
puts [exec cat $out/clock_arrivals.rpt]
