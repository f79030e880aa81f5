# =============================================================================
# place.tcl
# Top-level placement of the spine and channel logic
# =============================================================================

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/ceq_top/setup.tcl

open_stage floorplan ceq_part
read_constraints constraints/ceq_top_func.sdc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Edge registers
# -----------------------------------------------------------------------------

# The FFT input registers and the LDPC port registers stand at the die edge
# beside their pins. Left to the placer, a port register of a west partition
# sat 540 um from its east pin. They are held during global placement and
# legalized with the rest.
proc port_register {iterm forward} {
    while 1 {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "[$inst getName] ($master) stands between a port and its register"
        }
        set iterm [expr {$forward ? [$inst findITerm Y] : [$inst findITerm A]}]
        set net [$iterm getNet]
        if {$forward} {
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                error "[$net getName] fans out to [llength $loads] pins"
            }
            set iterm [lindex $loads 0]
        } else {
            set iterm [$net getFirstOutput]
        }
    }
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set edge_registers {}
set edge_sides {}
foreach {side ports} [list west [get_ports {fft*_data* fft*_valid}] east [get_ports {ldpc*_data* ldpc*_valid}]] {
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        set net   [$bterm getNet]
        if {$side eq "west"} {
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                error "[get_full_name $port] reaches [llength $loads] pins"
            }
            set register [port_register [lindex $loads 0] 1]
        } else {
            set register [port_register [$net getFirstOutput] 0]
        }
        set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $inset}]
        } else {
            set x [expr {[$core xMax] - $inset - [[$register getMaster] getWidth]}]
        }
        $register setLocation $x $pin_y
        $register setPlacementStatus FIRM
        lappend edge_registers $register
        lappend edge_sides $side
    }
}
puts "[llength $edge_registers] edge registers placed at their pins"

# -----------------------------------------------------------------------------
# Retiming stages
# -----------------------------------------------------------------------------

# Each FFT and LDPC bit passes two retiming flops between the partition pin
# and its port register, and the buses cross up to three partitions in the
# M6 band. Left to the placer, both flops of a west partition's LDPC bit sat
# in the first channel, 540 um before the port register. The flops therefore
# go to the channels nearest the thirds of each bit's run, packed in rows
# around the line from the pin to the port register, and are held during
# global placement.
proc bus_step {iterm forward} {
    if {$forward} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        return [expr {[llength $loads] == 1 ? [lindex $loads 0] : {}}]
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? {} : [$net getFirstOutput]}]
}

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# The flops from a port register to its partition pin, and that pin, or an
# empty list where other logic stands between
proc bus_chain {register forward} {
    set flops {}
    set iterm [expr {$forward ? [flop_output $register] : [$register findITerm D]}]
    while 1 {
        set iterm [bus_step $iterm $forward]
        if {$iterm eq {} || $iterm eq "NULL"} {
            return {}
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list $flops $iterm]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
            lappend flops $inst
            set iterm [expr {$forward ? [flop_output $inst] : [$inst findITerm D]}]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [expr {$forward ? [$inst findITerm Y] : [$inst findITerm A]}]
        } else {
            return {}
        }
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set part_boxes [lmap inst [macros_of $part_master] {$inst getBBox}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_pitch [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set clearance  [expr {round(($part_halo + 0.300) * $dbu)}]
set register_column [expr {$inset + $flop_pitch + round(0.200 * $dbu)}]

# Free columns beside the partitions, the strips at the west and east edge
# less their port registers' column
set west_edges [lsort -integer [lmap box $part_boxes {$box xMin}]]
set east_edges [lsort -integer [lmap box $part_boxes {$box xMax}]]
set gaps [list [list [expr {[$core xMin] + $register_column}] [expr {[lindex $west_edges 0] - $clearance}]]]
foreach east [lsort -unique -integer $east_edges] {
    set next [lindex [lsort -integer [lmap west $west_edges {expr {$west > $east ? $west : [continue]}}]] 0]
    if {$next eq {}} {
        lappend gaps [list [expr {$east + $clearance}] [expr {[$core xMax] - $register_column}]]
    } else {
        lappend gaps [list [expr {$east + $clearance}] [expr {$next - $clearance}]]
    }
}

proc nearest_gap {x} {
    set best 0
    set distance Inf
    foreach gap $::gaps index [lsearch -all $::gaps *] {
        set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
        if {abs($middle - $x) < $distance} {
            set distance [expr {abs($middle - $x)}]
            set best $index
        }
    }
    return $best
}

# Slots in a gap's rows, taken from the target row outwards
array set taken {}
proc place_in_gap {inst index target_y} {
    global gaps taken flop_pitch row_height core
    lassign [lindex $gaps $index] x_low x_high
    set slots [expr {int(($x_high - $x_low) / $flop_pitch)}]
    set rows  [expr {int(([$core yMax] - [$core yMin]) / $row_height)}]
    set home  [expr {int(($target_y - [$core yMin]) / $row_height)}]
    for {set offset 0} {$offset < $rows} {incr offset} {
        foreach row [list [expr {$home + $offset}] [expr {$home - $offset}]] {
            if {$row < 0 || $row >= $rows} continue
            set used [expr {[info exists taken($index,$row)] ? $taken($index,$row) : 0}]
            if {$used < $slots} {
                set taken($index,$row) [expr {$used + 1}]
                $inst setLocation [expr {$x_low + $used * $flop_pitch}] [expr {[$core yMin] + $row * $row_height}]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no room for [$inst getName] in the column at [expr {$x_low / 1000.0}] um"
}

set stage_flops {}
set unplaced 0
foreach register $edge_registers side $edge_sides {
    set chain [bus_chain $register [expr {$side eq "west"}]]
    if {$chain eq {} || [llength [lindex $chain 0]] != 2} {
        incr unplaced
        continue
    }
    lassign $chain flops pin
    lassign [box_centre [$register getBBox]] register_x register_y
    lassign [box_centre [$pin getBBox]] pin_x pin_y
    foreach flop $flops share {0.3333 0.6667} {
        set x [expr {$register_x + ($pin_x - $register_x) * $share}]
        set y [expr {$register_y + ($pin_y - $register_y) * $share}]
        place_in_gap $flop [nearest_gap $x] $y
        lappend stage_flops $flop
    }
}
puts "[llength $stage_flops] retiming flops placed in the channels, $unplaced bits with other logic left to the placer"

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# The channels and the strips at the north and south edges hold only
# repeaters, retiming flops and port registers, and the spine the rest of
# the top. Left free, the placer put both MAC FIFOs and their hold buffers
# into the north strip and the centre channel, whose global route then
# overflowed. Soft blockages keep global placement out of the strips and of
# the channels beside the partitions, except at the height of the M6 band,
# where the FFT and LDPC stages lie. Repair buffers are still legalized there.
#
# The central channel is blocked over the full height of both rows. With its
# band rows open, the placer pulled the inbound FIFO (317 entry cells on T4)
# and 490 more spine cells into them, right under the MAC pins. The
# blockages stay soft, because the fabric clock and MAC wires need their
# repeaters in the channel, and only global placement honours them.
set north_low  [tcl::mathfunc::min {*}[lmap box $part_boxes {expr {[$box yMin] > [$core yMax] / 2 ? [$box yMin] : [continue]}}]]
set north_high [tcl::mathfunc::max {*}[lmap box $part_boxes {$box yMax}]]
set south_low  [tcl::mathfunc::min {*}[lmap box $part_boxes {$box yMin}]]
set south_high [tcl::mathfunc::max {*}[lmap box $part_boxes {expr {[$box yMax] < [$core yMax] / 2 ? [$box yMax] : [continue]}}]]
set band       [expr {round($band_height * $dbu)}]

proc soft_blockage {x_low y_low x_high y_high} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    create_blockage -soft -region [lmap value [list $x_low $y_low $x_high $y_high] {expr {double($value) / $dbu}}]
}

soft_blockage [$core xMin] $north_high [$core xMax] [$core yMax]
soft_blockage [$core xMin] [$core yMin] [$core xMax] $south_low
set channel_edges [list [$core xMin]]
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $part_boxes] {
    if {[$box yMin] == $north_low} {
        lappend channel_edges [$box xMin] [$box xMax]
    }
}
lappend channel_edges [$core xMax]
set mac_x [lindex [box_centre [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]] 0]
foreach {x_low x_high} $channel_edges {
    if {$x_low <= $mac_x && $mac_x < $x_high} {
        soft_blockage $x_low $north_low $x_high $north_high
        soft_blockage $x_low $south_low $x_high $south_high
    } else {
        soft_blockage $x_low $north_low $x_high [expr {$north_high - $band}]
        soft_blockage $x_low [expr {$south_low + $band}] $x_high $south_high
    }
}
puts "[llength [$block getBlockages]] soft blockages over the strips and channels"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -routability_driven
foreach register [concat $edge_registers $stage_flops] {
    $register setPlacementStatus PLACED
}
# The test mode input is a constant under case analysis, so neither
# buffer_ports nor repair_design would touch its net (T5: 21 pins at up to
# 981 ps of slew). It is buffered and repaired with the case lifted.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies bumps
check_macros

save_stage place
estimate_parasitics -placement
report_stage place
