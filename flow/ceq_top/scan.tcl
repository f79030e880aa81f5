# =============================================================================
# scan.tcl
# Top scan flop swap and chain stitching by location
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl

open_stage place ceq_part
read_constraints constraints/ceq_top_func.sdc
# The flow times and buffers the scan enable as a live input. Sign-off holds
# it by case analysis in each mode and times shift against its own period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Chains 0 to 31 pass through the partitions and are wired in the netlist.
# The top's own chains each keep to one clock.
set scan_flop   SDFHx1_ASAP7_75t_L
set scan_band   2.160
set scan_chains [dict create core_clk {32 33 34 35 36 37} fabric_clk {38 39}]

# The clock port behind a register's clock pin, through clock gates and
# buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [clock_port [$input getNet]]
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Synthesis maps every register to DFFHQNx1, which has the pins of SDFHx1
# less the scan pair. The swap keeps the name, place and orientation.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    set clock [clock_port [lindex $nets 0]]
    if {![dict exists $flops $clock]} {
        error "$name is clocked from '$clock', which has no scan chain"
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus PLACED
    foreach pin {CLK D QN} net $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    lassign $origin x y
    dict lappend flops $clock [list $flop [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {clock members} $flops {
    puts "[llength $members] $clock flops swapped to $scan_flop"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain takes a strip of its clock's flops by x. It runs north through
# the west half of its strip and back south through the east half, so that
# both ends lie near the test pins on the south edge. Flops are taken band by
# band, alternating direction, as a row scan would.
proc band_order {flops band north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst [expr {$north ? $row : -$row}] $along]
    }
    # lsort is stable, so the band order wins and x orders within a band
    return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# A synchronizer's first stage must not drive a scan output, or its
# asynchronous input would reach the pin through one flop. Its register is
# stage[0] of a ceq_sync instance, with the brackets escaped in the database.
proc first_sync_stage {inst} {
    return [regexp {\.stage\\?\[0\\?\]} [$inst getName]]
}

set chains {}
dict for {clock numbers} $scan_chains {
    set by_x  [lsort -real -index 1 [dict get $flops $clock]]
    set count [llength $by_x]
    set total [llength $numbers]
    for {set index 0} {$index < $total} {incr index} {
        set number [lindex $numbers $index]
        set first [expr {$index * $count / $total}]
        set last  [expr {($index + 1) * $count / $total - 1}]
        set strip [lrange $by_x $first $last]
        set half  [expr {[llength $strip] / 2}]
        set west  [band_order [lrange $strip 0 [expr {$half - 1}]] $scan_band 1]
        set east  [band_order [lrange $strip $half end] $scan_band 0]
        set chain [concat $west $east]

        set end [llength $chain]
        while {$end > 0 && [first_sync_stage [lindex $chain [expr {$end - 1}]]]} {
            incr end -1
        }
        if {$end == 0} {
            error "chain $number holds only synchronizer first stages"
        }
        if {$end < [llength $chain]} {
            set tail [lindex $chain [expr {$end - 1}]]
            set chain [concat [lreplace $chain [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]
        }
        dict set chains $number $chain
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The test outputs were tied low in the netlist. Their drivers go, and each
# port is driven from the last flop through a buffer at the port, under the
# port's own net name. SDFHx1 has only QN, so every chain inverts from one
# flop to the next, which the shift test allows for.
dict for {number chain} $chains {
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set tied [$scan_out getNet]
    set name [$tied getName]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] scan_out_buffer_$number]
    set pin [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block $name]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    puts "chain $number: [llength $chain] flops, last [[lindex $chain end] getName]"
}

# The tie cell behind the test outputs drives nothing now
set idle {}
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend idle $inst $net
    }
}
foreach {inst net} $idle {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "[expr {[llength $idle] / 2}] idle tie cells removed"

# -----------------------------------------------------------------------------
# Legalization and repair
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies bumps
check_macros

save_stage scan
estimate_parasitics -placement
report_stage scan
