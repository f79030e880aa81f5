# =============================================================================
# damage_database.tcl
# Damaged database copies for the checks' fault runs
# =============================================================================

source flow/lib/kit.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# -----------------------------------------------------------------------------
# Damage
# -----------------------------------------------------------------------------

switch $::env(DAMAGE) {
    cells {
        # Unplaced flops worth 20% of the core less the macros
        set core [$block getCoreArea]
        set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set free [expr {$free - [area [$inst getMaster]]}]
            }
        }
        set master [$db findMaster DFFHQNx3_ASAP7_75t_R]
        set count [expr {int(ceil(0.20 * $free / [area $master]))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master fault_cell_$index
        }
        puts "$count x [$master getName] added"
    }
    slvt {
        # Every LVT and RVT cell but the flops turned to its SLVT twin
        set count 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[string match *DFF* $name] || [string match *SDF* $name]} continue
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr count
            }
        }
        puts "$count cells turned to SLVT"
    }
    band {
        # The M6 signal keep-out cut to the upper band's 536 tracks
        set removed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "M6" || ![$obstruction isExceptPGNetsObstruction]} continue
            if {[$box yMax] < [[$block getDieArea] yMax]} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        if {$removed != 1} {
            error "expected one lower M6 band, found $removed"
        }
        puts "lower M6 band taken out"
    }
    strap {
        # A VDD strap put back across the core in the middle of the upper band
        set m6   [[ord::get_db_tech] findLayer M6]
        set core [$block getCoreArea]
        set band NULL
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $m6 && [$obstruction isExceptPGNetsObstruction] &&
                [$box yMax] == [[$block getDieArea] yMax]} {
                set band $box
            }
        }
        if {$band eq "NULL"} {
            error "no upper M6 band"
        }
        set y [expr {([$band yMin] + [$band yMax]) / 2 / 32 * 32}]
        set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $wire $m6 [$core xMin] $y [$core xMax] [expr {$y + 288}] STRIPE
        puts "VDD strap put back at y [expr {$y / double($dbu)}] um"
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}

file mkdir [file dirname $::env(DAMAGED)]
write_db $::env(DAMAGED)
