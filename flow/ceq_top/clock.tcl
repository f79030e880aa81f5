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

# The partition's flops take the clock between the min and max clock tree
# paths of its slow view after its pin
set tree_path [part_tree_path $part_master]
lassign $tree_path part_earliest part_latest
set part_insertion [expr {($part_earliest + $part_latest) / 2.0}]
puts [format "partition flops %.1f to %.1f ps after the pin" $part_earliest $part_latest]

# -----------------------------------------------------------------------------
# Partition trunk
# -----------------------------------------------------------------------------

# The partitions leave the core clock net for a trunk of their own, since
# the tree builder would put them on a macro tree
set parts [macros_of $part_master]
expect_count $parts 8 "partitions"
set core_net [[$block findBTerm core_clk] getNet]
set part_pins {}
foreach inst $parts {
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    lappend part_pins $iterm
}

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

# From the south-centre pin up the central channel to the middle of the
# spine, out to the middle of each half, and to a driver at each partition
# pin. Every pin sees the same four buffers and mirrored wires.
set trunk_master  BUFx12_ASAP7_75t_L
set driver_master BUFx24_ASAP7_75t_L
lassign [centre [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]] pin_x pin_y
set pin_places {}
foreach iterm $part_pins {
    lappend pin_places [concat [list $iterm] [centre [$iterm getBBox]]]
}
set spine_y  [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 2}]] / 8.0}]
set middle_x [expr {[tcl::mathop::+ {*}[lmap place $pin_places {lindex $place 1}]] / 8.0}]

set head_net   [clock_buffer clock_trunk_head $trunk_master $pin_x [expr {$pin_y + 1.0}] $core_net]
set centre_net [clock_buffer clock_trunk_centre $trunk_master $middle_x $spine_y $head_net]
set side_places {}
foreach side {west east} {
    set members [lmap place $pin_places {
        expr {($side eq "west") == ([lindex $place 1] < $middle_x) ? $place : [continue]}
    }]
    set side_x [expr {[tcl::mathop::+ {*}[lmap place $members {lindex $place 1}]] / [llength $members]}]
    set side_net [clock_buffer clock_trunk_$side $trunk_master $side_x $spine_y $centre_net]
    dict set side_places $side [list $side_net $side_x]
    foreach place $members {
        lassign $place iterm x y
        $iterm connect [clock_buffer clock_trunk_[[$iterm getInst] getName] $driver_master $x $spine_y $side_net]
    }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# The top's registers hang from the trunk beside the partition column
# nearest to them, so that they share the trunk with the partitions' flops
# down to there. On T7 the two trees parted at the clock pin, and the 5%
# derates then took about 80 ps off every path between the levels, which
# 10,600 hold buffers paid for. A tree for each column is also shorter than
# one for the die, so fewer delay buffers bring it to the partitions' flops.
set columns [lsort -unique -real [lmap place $pin_places {expr {round([lindex $place 1])}}]]
set tap_nets [dict create]
foreach column $columns {
    set side [expr {$column < $middle_x ? "west" : "east"}]
    set side_net [lindex [dict get $side_places $side] 0]
    dict set tap_nets $column [clock_buffer clock_tap_$column $trunk_master $column [expr {$spine_y - 2.0}] $side_net]
}
set moved [dict create]
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_trunk_head"} continue
    lassign [centre [$iterm getBBox]] x y
    set nearest [lindex [lsort -real -index 1 [lmap column $columns {list $column [expr {abs($x - $column)}]}]] 0 0]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $nearest]
    dict incr moved $nearest
}
puts "core clock sinks on the taps by column: $moved"
if {[llength [$core_net getITerms]] != 1} {
    error "core_clk still drives [llength [$core_net getITerms]] pins besides the trunk"
}

# The tree builder builds only the listed nets, so each clock gate's output
# below a listed net is listed too
set fabric_net [[$block findBTerm fabric_clk] getNet]
set tree_nets [concat [dict values $tap_nets] [list $fabric_net]]
set added 1
while {$added} {
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set input  [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm GCLK] getNet]
        if {$input in $tree_nets && $output ne "NULL" && $output ni $tree_nets} {
            lappend tree_nets $output
            set added 1
        }
    }
}
puts "[llength $tree_nets] nets for the tree builder"

# Leaf clusters hold at most eight flops within 20 um. With the default
# clustering a FIFO entry's leaf buffer in the central channel drove flops
# up to 110 um away in the spine. The tree builder clones the driver of a
# listed net whose sinks lie far apart, as it does a clock gate, and builds
# no tree below the clones: on a trial of this stage 1,040 registers were
# left on clones of the taps. Fixed drivers are not cloned.
foreach column $columns {
    [$block findInst clock_tap_$column] setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
    -apply_ndr none
foreach column $columns {
    [$block findInst clock_tap_$column] setPlacementStatus PLACED
}

# Repeaters every 60 um keep the long runs through the channels mostly cell
# delay. Wire delay does not scale with the corner as the balancing buffers
# do, so edge registers fed over long wires came out late at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# A few tree buffers still drive far more sinks than a leaf cluster holds.
# On T7 one such net of the fabric clock drove 24 read registers of the
# outbound FIFO over 100 um, and their clock slew was 69 ps at TT against
# the 60 ps limit. The sinks of a net with more than two clusters' worth are
# split by position into clusters of at most eight, each behind a buffer at
# its centre.
#
# A net whose registers lie far from its driver carries the clock to them
# over one long wire. On T25b three fabric clock nets, with 7 to 15
# registers 49 to 52 um from the repeater that drove them, gave up to 76 ps
# of clock slew at TT. Their sinks are split in the same way, so that the
# long wire drives a few buffer inputs and each cluster gets a fresh edge.
proc split_clock_net {net limit} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set places [lsort -real -index 1 [lmap iterm $sinks {concat [list $iterm] [centre [$iterm getBBox]]}]]
    set groups [expr {int(ceil([llength $places] / double($limit)))}]
    set size   [expr {int(ceil([llength $places] / double($groups)))}]
    for {set first 0} {$first < [llength $places]} {incr first $size} {
        set group [lrange $places $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
        set leaf [clock_buffer clock_split_[incr ::split_count] BUFx6f_ASAP7_75t_L $x $y $net]
        foreach place $group {
            set iterm [lindex $place 0]
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    return 1
}

# Distance in um from a net's driver to the centre of its sinks
proc sink_distance {net} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x [tcl::mathop::+ {*}[lmap iterm $sinks {lindex [centre [$iterm getBBox]] 0}]]
    set y [tcl::mathop::+ {*}[lmap iterm $sinks {lindex [centre [$iterm getBBox]] 1}]]
    lassign [centre [[$net getFirstOutput] getBBox]] driver_x driver_y
    return [expr {abs($x / [llength $sinks] - $driver_x) + abs($y / [llength $sinks] - $driver_y)}]
}

set far_sinks    4
set far_distance 25.0
set split_count  0
set split_nets   0
foreach net [$block getNets] {
    if {[$net getFirstOutput] eq "NULL"} continue
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
    if {[lsearch -exact $pins CLK] < 0} continue
    set crowded [expr {[llength $pins] > 17}]
    set far [expr {[llength $pins] > $far_sinks && [sink_distance $net] > $far_distance}]
    if {$crowded || $far} {
        incr split_nets [split_clock_net $net 8]
    }
}
puts "$split_nets clock nets split with $split_count buffers"
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Late clock arrival at the slow corner, in ps. A partition pin counts as
# the middle of its flops' spread, so that the top's registers centre on
# the partitions' flops. On T7 they were balanced to the partitions' latest
# flops, and the skew across the hierarchy was 112.4 ps.
proc sink_arrival {iterm} {
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
        error "no timing pin for [$inst getName]"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock reaches [$inst getName]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {[[$inst getMaster] isBlock]} {
        set arrival [expr {$arrival + $::part_insertion}]
    }
    return $arrival
}

# The clock inputs below a net (clock_tree_loads in the settings)
proc clock_loads {net} {
    return [clock_tree_loads $net]
}

# Latest sink arrival below each node and at each sink, by input pin
proc latest_below {net} {
    global latest
    set worst -1e9
    foreach {kind iterm below} [clock_loads $net] {
        if {$kind eq "node"} {
            set arrival [latest_below $below]
        } else {
            set arrival [sink_arrival $iterm]
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend ::sink_arrivals $arrival
            }
        }
        set latest($iterm) $arrival
        set worst [expr {max($worst, $arrival)}]
    }
    return $worst
}

set port_register_names [port_registers]
puts "[dict size $port_register_names] port registers"

# Each node gets as many delay buffers as fit below the target after those
# that its parents got, so that whole subtrees are delayed at their root. A
# sink that is still two buffers early gets its own, a port register one.
proc delay_nodes {net target added fraction} {
    global latest step delay_count
    foreach {kind iterm below} [clock_loads $net] {
        if {$latest($iterm) < 0} continue
        # A partition pin gets no chain of its own. Its BUFx24 driver has no
        # other load, so the driver's input takes the rest of the gap in the
        # next round and the strong driver keeps the pin. On T14 the rounds
        # left two BUFx2 after the drivers of u_part2 and u_part6; a BUFx2
        # then drove each partition's clock pin, and those two partitions
        # came out 40 to 50 ps late on the extraction.
        if {$kind eq "sink" && [[[$iterm getInst] getMaster] isBlock]} continue
        set count [expr {int(floor($fraction * ($target - $latest($iterm) - $added) / $step))}]
        if {$kind eq "sink" && $count < ([dict exists $::port_register_names [[$iterm getInst] getName]] ? 1 : 2)} continue
        if {$count > 0} {
            # The chain stands at the pin: a partition's origin is its
            # corner, some 90 um from its clock pin
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set input [$iterm getNet]
            $iterm disconnect
            for {set index 0} {$index < $count} {incr index} {
                set input [clock_buffer clock_delay_[incr delay_count] BUFx2_ASAP7_75t_L \
                    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input]
            }
            $iterm connect $input
        } else {
            set count 0
        }
        if {$kind eq "node"} {
            delay_nodes $below $target [expr {$added + $count * $step}] $fraction
        }
    }
}

# Every subtree of a clock, the partition trunk among them, is delayed to
# the first round's latest sink in up to four rounds. A BUFx2 in series
# adds about 20 ps at the slow corner, but up to a quarter more in a long
# chain: on a trial of T6 long chains overshot the target by up to 38 ps.
# The rounds therefore fill 80%, 90% and then all of each gap. The target
# stays, so that a subtree that overshoots does not pull the others after
# it.
set delay_count 0
set step 20.0
foreach clock_net [list $core_net [[$block findBTerm fabric_clk] getNet]] {
    foreach round {0 1 2 3} fraction {0.8 0.9 1.0 1.0} {
        sta::worst_slack_cmd max
        array unset latest
        set sink_arrivals {}
        set latest_sink [latest_below $clock_net]
        if {$round == 0} {
            set target $latest_sink
        }
        puts [format "%s round %d: registers %.1f to %.1f ps, latest sink %.1f ps" \
            [$clock_net getName] $round [tcl::mathfunc::min {*}$sink_arrivals] \
            [tcl::mathfunc::max {*}$sink_arrivals] $latest_sink]
        set before $delay_count
        delay_nodes $clock_net $target 0.0 $fraction
        puts "[expr {$delay_count - $before}] delay buffers"
        if {$delay_count == $before} break
        detailed_placement
        estimate_parasitics -placement
    }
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
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Inputs have a hold budget of zero from the mean arrival, and the 5% derates
# take about 70 ps off a 700 ps tree at the slow corner. Hold repair then
# needs more buffers than its default limit of a fifth of the design.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 50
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
array unset latest
set sink_arrivals {}
latest_below $core_net
set mean [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals]}]
set report [open $out/clock_arrivals.rpt w]
puts $report [format "%-24s %9s %9s %9s" "core clock, slow corner" earliest mean latest]
puts $report [format "%-24s %9.1f %9.1f %9.1f" "top registers" \
    [tcl::mathfunc::min {*}$sink_arrivals] $mean [tcl::mathfunc::max {*}$sink_arrivals]]
foreach iterm $part_pins {
    set pin_arrival [expr {[sink_arrival $iterm] - $part_insertion}]
    puts $report [format "%-24s %9.1f %9.1f %9.1f" "[[$iterm getInst] getName] flops" \
        [expr {$pin_arrival + $part_earliest}] [expr {$pin_arrival + $part_insertion}] \
        [expr {$pin_arrival + $part_latest}]]
}
close $report
puts [exec cat $out/clock_arrivals.rpt]
