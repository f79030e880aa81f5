# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage place
read_constraints constraints/ceq_part_func.sdc
# The flow times and buffers the scan enable as a live input. Sign-off holds
# it by case analysis in each mode and times shift against its own period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

set scan_flop   SDFHx1_ASAP7_75t_L
set scan_chains 4
set scan_band   2.160

# Synthesis maps every register to DFFHQNx1, which has the pins of SDFHx1
# less the scan pair. The swap keeps the name, place and orientation, and the
# legalizer below makes room for the wider cell.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets [[$inst findITerm $pin] getNet]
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
    lappend flops [list $flop [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "[llength $flops] flops swapped to $scan_flop"

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Four chains, each over a quarter of the flops by x. A chain runs north
# through the west half of its strip and back south through the east half, so
# that both of its ends lie near the test pins at the south centre. Flops are
# taken band by band, alternating direction, as a row scan would.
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

set by_x    [lsort -real -index 1 $flops]
set count   [llength $by_x]
set chains  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set west  [band_order [lrange $strip 0 [expr {$half - 1}]] $scan_band 1]
    set east  [band_order [lrange $strip $half end] $scan_band 0]
    lappend chains [concat $west $east]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The test outputs were tied low in the netlist. Their drivers go, and each
# port joins the last flop's output net. SDFHx1 has only QN, so every chain
# inverts from one flop to the next, which the shift test allows for.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied

    # The chain leaves through a buffer at the pin, as every other output does
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin [$scan_out getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] + round($scan_band * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength [lindex $chains $chain]] flops"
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
check_supplies
check_macros

save_stage scan
estimate_parasitics -placement
report_stage scan
