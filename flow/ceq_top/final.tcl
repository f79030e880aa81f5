# =============================================================================
# final.tcl
# Top swaps, filler and views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl
set final_script [info script]

# A database of this stage with the constraints that the stage times it by
proc open_final {stage} {
    open_stage $stage ceq_part
    set ::clock_tree_built 1
    read_constraints constraints/ceq_top_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set_dont_use $::kit_dont_use_scan
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
}

# -----------------------------------------------------------------------------
# Detailed route, filler and views, in a session of their own
# -----------------------------------------------------------------------------

# The buffer ECO below saves its database before the detailed route, and
# this script then runs again with FINAL_PHASE=route, once for each attempt,
# each in a new session. On T25 the router stopped (DRT-1231) on the scan
# enable pin of u_outbound_fifo.g_entry[14].entry_q[26], 90% through its
# first pass with 723 markers; the retry in the same session, with that
# pin's net unrouted, counted those 723 markers from the first attempt with
# its own (734 at 10% of its first pass, where the first attempt had 11)
# and ended its twelve passes with the same 723, the last nine passes
# taking no time. A new session reads the database alone.
# FINAL_ROUTE is 1 where the ECO changed cells, and FINAL_STRIP names the
# pins, one a line, whose nets lose their wires before the route, from the
# attempts before.
proc route_and_finish {} {
    global out
    set block [ord::get_db_block]
    if {$::env(FINAL_ROUTE)} {
        foreach name [split [string trim $::env(FINAL_STRIP)] \n] {
            if {$name eq ""} continue
            set slash [string last / $name]
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $name, which the database does not hold"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            puts "pin $name without access in an earlier attempt: its net is routed again"
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        file delete -force $out/final_route_pins.txt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/final_eco_drc.rpt -droute_end_iter 12 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            set pins [lmap {match name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set name}]
            set channel [open $out/final_route_pins.txt w]
            puts $channel [join $pins \n]
            close $channel
            error "detailed route: $message"
        }
        set channel [open $out/final_eco_drc.rpt]
        set left [regexp -all {violation type} [read $channel]]
        close $channel
        puts "router markers after the buffer ECO: $left"
    }

    # Every net with two pins or more must have its wire, since the
    # detailed router passes a net without a guide by and reports no marker
    # for it
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets have no wire after the ECO, such as [join [lrange $unrouted 0 4] {, }]"
    }

    fill_rows
    check_supplies bumps
    check_placement -verbose

    # The database is saved before the extraction, as write_views does,
    # since extract_parasitics drops the router's patches from the
    # session's database. On T25 (commit fc79038) this step extracted
    # first and saved after its swaps, and sign-off found no patch on any
    # wire: 25,386 M2 and 7,868 M3 to M6 minimum-area markers, 5,551
    # corner-spacing markers and 28,468 V1 enclosure markers in the GDS.
    # The swaps below change no wire, so the extraction stands; they are
    # written to final_swaps.tcl, and a further session applies them to
    # the saved database.
    save_stage final
    write_verilog $out/final.v
    write_verilog -include_pwr_gnd $out/final_pg.v
    extract_block $out/final.spef
    set ::routed_swaps {}
    if {$::env(FINAL_ROUTE)} {
        routed_setup_swaps 10.0 $::eco_hold_margin_ps
    }
    set channel [open $out/final_swaps.tcl w]
    puts $channel "# Written by flow/ceq_top/final.tcl: the routed setup swaps, applied to the saved database"
    foreach swap $::routed_swaps {
        puts $channel "swap_cell [list [lindex $swap 0]] [lindex $swap 1]"
    }
    close $channel
    report_stage final
    report_clock_skew > $out/final_skew.rpt
}

# The routed setup swaps on the saved database, without extraction
proc apply_routed_swaps {} {
    source $::out/final_swaps.tcl
    save_stage final
    write_verilog $::out/final.v
    write_verilog -include_pwr_gnd $::out/final_pg.v
}

# -----------------------------------------------------------------------------
# Setup on the routed and extracted ECO
# -----------------------------------------------------------------------------

# The ECO below judges its edits with the extraction of the routed database
# before it, on which its new nets have no parasitics. On T25 it read setup
# +5.2 ps after its hold repair, and the routed and extracted result -56.7
# ps on mac_out_tready into mac_out_tdata[6] (fabric clock): three of the
# 286 hold buffers stood on the input before its buffer input341, which
# then drove 20 fF at 169 ps of slew, and the path's RVT cells and LVT
# repeaters took about 560 ps. Here each path below the guard, with the
# ports' shift of reference register (below), takes SLVT on its LVT and
# RVT cells, registers and clock gates left out, one cell at a time; a
# swap that takes the worst hold at SS or FF below the lower of its value
# before and the hold margin is undone. The footprints stay, so no wire
# changes.

# Slow latency of a clock at a register's clock pin, in ps
proc routed_slow_arrival {pin clock} {
    set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $latencies $clock slow]} {
        error "no slow arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $latencies $clock slow]]
}

# The ports' delays count from the register nearest each clock's mean,
# which the constraints chose when this session read them; sign-off
# chooses again on the final database. Returns {clock shift}, the arrival
# of the register chosen now less that of the first choice. It is called
# once a session.
proc routed_port_shifts {} {
    set shifts {}
    foreach clock {core_clk fabric_clk} {
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} {
            error "the constraints chose [llength $chosen] reference registers for $clock"
        }
        set old $::clock_arrival::chosen([lindex $chosen 0])
        set new [lindex [at_mean_arrival $clock] end]
        set shift [expr {[routed_slow_arrival $new $clock] - [routed_slow_arrival $old $clock]}]
        dict set shifts $clock $shift
        puts [format "ports of %s: reference register %s, now %s, %+.1f ps" $clock \
            [get_full_name $old] [get_full_name $new] $shift]
    }
    return $shifts
}

proc routed_worst_hold {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

proc routed_setup_swaps {guard hold_margin} {
    sta::worst_slack_cmd max
    set shifts [routed_port_shifts]
    set widest [tcl::mathfunc::max {*}[lmap shift [dict values $shifts] {expr {abs($shift)}}]]
    puts [format "routed setup: setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast) before the swaps" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    set swapped 0
    set undone 0
    for {set round 0} {$round < 20} {incr round} {
        set found [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
                       -slack_max [expr {$guard + $widest - 1e-3}]]
        set cells {}
        set count 0
        foreach path $found {
            set slack [get_property $path slack]
            foreach {end sign} {startpoint -1 endpoint 1} {
                if {[[get_property $path $end] is_top_level_port]} {
                    set clock [get_name [get_property $path ${end}_clock]]
                    if {[dict exists $shifts $clock]} {
                        set slack [expr {$slack + $sign * [dict get $shifts $clock]}]
                    }
                }
            }
            if {$slack >= $guard} continue
            incr count
            puts [format "routed setup round %d: %s to %s, %.1f ps here, %.1f ps as sign-off chooses the ports' register" $round \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [get_property $path slack] $slack]
            foreach point [get_property $path points] {
                if {![catch {sta::sta_to_db_inst [[get_property $point pin] instance]} cell] && $cell ne "NULL"} {
                    lappend cells $cell
                }
            }
        }
        if {!$count} break
        set before $swapped
        foreach cell [lsort -unique $cells] {
            set master [[$cell getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$fast eq "NULL"} continue
            set hold_before [routed_worst_hold]
            $cell swapMaster $fast
            set hold_after [routed_worst_hold]
            if {$hold_after < min($hold_before, $hold_margin)} {
                $cell swapMaster [[ord::get_db] findMaster $master]
                incr undone
                puts [format "routed setup: %s to SLVT undone (hold %.1f to %.1f ps)" [$cell getName] $hold_before $hold_after]
                continue
            }
            incr swapped
            lappend ::routed_swaps [list [$cell getName] ${base}_ASAP7_75t_SL]
            puts [format "routed setup: %s from %s to %s_ASAP7_75t_SL (hold %.1f ps)" [$cell getName] $master $base $hold_after]
        }
        puts "routed setup round $round: $count paths below $guard ps, $swapped cells swapped to SLVT in all, $undone undone"
        if {$swapped == $before} break
    }
    puts [format "routed setup: setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast) after %d swaps" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] $swapped]
}

if {[info exists ::env(FINAL_PHASE)] && $::env(FINAL_PHASE) eq "route"} {
    open_final final_eco
    route_and_finish
    exit
}
if {[info exists ::env(FINAL_PHASE)] && $::env(FINAL_PHASE) eq "swaps"} {
    open_stage final ceq_part
    apply_routed_swaps
    exit
}

open_final route

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------

source $out/eco_swaps.tcl

# -----------------------------------------------------------------------------
# Buffer ECO on the extracted routes
# -----------------------------------------------------------------------------

# The routed block is timed on its extraction, and the global-route
# estimates that the stages before worked on are put right where they
# misled. On T6 the clock arrived 25 to 99 ps earlier at the top's
# registers once extracted than on the global routes, region by region, so
# that hold read 33 ps worse, some FFT input registers at the west edge
# arrived 58 ps before the mean (the limit is 47 ps), and 12 pins broke the
# slew limit; three leaf buffers of the fabric clock stood 50 um from their
# registers, whose clock pins read up to 109 ps (the limit is 60 ps).
# - Port registers well before their clock's mean get delay buffers on
#   their clock pin.
# - Clock buffers far from registers with too much slew move to them.
# - Drivers of pins over the slew limit get a stronger flavor.
# - Hold misses get hold buffers.
# No filler stands yet. The old cells keep their places and the new and
# changed ones are legalised around them. Their nets lose their wires; the
# incremental global router routes those nets alone, and the detailed
# router the rest of the way, keeping every other wire.

# A cell's drive, read off its name: x2 is 2, xp5 is 0.5, x1p5 is 1.5
proc drive_of {master} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_([A-Z]+)$} $master -> family drive vt]} {
        return {}
    }
    set value [string map {p .} $drive]
    if {[string index $value 0] eq "."} {
        set value 0$value
    }
    return [list $family $value $vt]
}

# The weakest flavor of the cell's family and Vt with at least factor times
# its drive and the same pins, or the strongest if none has that much, of
# the cells that the flow may use
proc stronger_flavor {master factor} {
    lassign [drive_of $master] family drive vt
    if {$family eq ""} {
        return ""
    }
    set pins [lsort [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {$mterm getName}]]
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            lassign [drive_of [$candidate getName]] other value other_vt
            if {$other ne $family || $other_vt ne $vt || $value <= $drive} continue
            set barred 0
            foreach pattern $::kit_dont_use_scan {
                if {[string match $pattern [$candidate getName]]} {
                    set barred 1
                }
            }
            if {$barred} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            if {$value >= $factor * $drive} {
                if {$best eq "" || $best_drive < $factor * $drive || $value < $best_drive} {
                    set best [$candidate getName]
                    set best_drive $value
                }
            } elseif {$best eq "" || ($best_drive < $factor * $drive && $value > $best_drive)} {
                set best [$candidate getName]
                set best_drive $value
            }
        }
    }
    return $best
}

# The ECO is off. On T7's routed database it added 178 clock delay chains,
# moved 4 clock buffers, swapped 13 drivers and added 133 hold buffers (hold
# 5.1 and 5.0 ps before legalisation), but the detailed router had 713
# markers at 90% of its first pass and stopped on DRT-1231 at a report
# merge flop's D pin, and its retry left 1,466 markers after the first pass
# and about 1,050 well into the second, when the run was stopped for time.
# T7 was signed off without it, as T6 was.
set eco_buffers 0
# The slew and hold repair alone, without the clock changes, is a far
# smaller change for the detailed router. On a trial on T8's routed
# database at 8 threads it changed 90 cells and left no slew miss, with
# hold at +10.3 and +3.7 ps, but 89 of its new nets had no wire: the global
# router was started after the edits, so it gave them no guide, and the
# detailed router passed them by without a marker. T8 was signed off
# without it.
set eco_repair 1
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef

# Hold from the partitions' outputs
# The partition's timing view has one table for each arc, that of the
# slowest path at nominal delay: write_timing_model leaves the derates out
# (an SS view of R9 written with them set to 1.0 equals, digit for digit,
# the one written under the constraints). The top's early derate on that
# table leaves hold from the partitions' outputs too good, since the
# faster paths inside are not in it: on T8, u_part5/rpt_data[57] into the
# edge pipeline read +13.5 ps at the fast corner here and -3.8 ps in flat
# timing. For the repair below the arcs take an early derate of 0.95/1.05,
# and the registers that capture from the partitions carry 8 ps more hold
# uncertainty, the rest of the gap on that path (+3.9 ps against -3.8 ps),
# which comes from the clock pin's slew that the view leaves out.
# Setup from the partitions' outputs is read as sign-off reads it, with the
# constraints' late derate on the views' tables. With a late derate of 1.0
# on them, T15's final stage read +9.4 ps of setup, and sign-off -28.8 ps
# on u_part4/ldpc_valid into the edge pipeline, so the final stage's setup
# guards passed swaps that sign-off then failed.
set_timing_derate -cell_delay -early [expr {0.95 / 1.05}] [get_lib_cells */ceq_part]
set part_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
set boundary_clock_pins {}
foreach pin [get_fanout -from $part_outputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend boundary_clock_pins [sta::find_pin "[$inst getName]/CLK"]
    }
}
# An uncertainty set on a pin replaces the clock's at that pin, setup too:
# with the hold figure alone, T18's final stage read setup at these
# registers without the constraints' 28 ps: +17.2 ps on u_part4/ldpc_valid
# into the edge pipeline, where sign-off read -10.8 ps with the same data
# arrival. So the pins carry the constraints' setup uncertainty too.
set constraints [open constraints/ceq_top_func.sdc]
set text [read $constraints]
close $constraints
if {![regexp -line {^set_clock_uncertainty -setup (\S+) \[get_clocks core_clk\]$} $text -> core_setup_uncertainty]} {
    error "constraints/ceq_top_func.sdc gives no setup uncertainty for core_clk"
}
set_clock_uncertainty -setup $core_setup_uncertainty [lsort -unique $boundary_clock_pins]
set_clock_uncertainty -hold 16 [lsort -unique $boundary_clock_pins]
puts "registers capturing from the partitions: [llength [lsort -unique $boundary_clock_pins]]"
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc eco_figures {label} {
    puts [format "%s: setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast), %d slew and %d capacitance misses" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "before the buffer ECO"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getWidth]
}

# The incremental global router follows every edit from here on
if {$eco_buffers || $eco_repair} {
    global_route -start_incremental
}

# -----------------------------------------------------------------------------
# Balance of the top's register trees on the extraction
# -----------------------------------------------------------------------------

# The clock stage balances the top's register trees on placement estimates,
# which misjudge whole subtrees. On T16's routed database (the top with the
# clock stage's partition fix, built at 4 threads), the top's registers
# spread over 31 ps on the estimates and 107 ps on the extraction, both read
# at SS midway between early and late: below tap 636 they
# came 35 ps earlier than the estimates said, below tap 96 21 ps and below
# tap 456 13 ps, and below tap 276, behind chains of up to seven BUFx2,
# 29 ps later. The skew across the hierarchy (limit 100 ps) then failed on
# the top's own registers. Here the subtrees below the taps are brought
# into a window of 40 ps either side of the partitions' flops' mean, from
# the top down: a clock buffer whose subtree is late takes the next faster
# Vt and one whose subtree is early the next slower, one step for each
# buffer, so that no wire changes. On T16 this swapped 12 buffers, and the
# top's registers spread over 75.2 ps in flat timing, the chip's flops and
# macros over 85.2 ps (T17). On trials of this stage, delay buffers added
# at early subtrees' roots (436 new or moved cells in all) stopped the
# incremental global router (GRT-0232), with and without -allow_congestion,
# on a block whose global routes had no overflow at 10% use; the same stage
# without them (352 cells) routed with no marker.
set balance_swapped 0
if {$eco_repair} {
    set balance_half   40.0
    # Registers' capture moves earlier only while their setup slack stays
    # above 5 ps, and a launch later only while the worst setup slack stays
    # above that or does not fall
    set balance_guard  5.0

    # Partition flops lie between the min and max clock tree paths of the
    # slow view after the pin
    set tree_path [part_tree_path $part_master]
    set part_insertion [expr {([lindex $tree_path 0] + [lindex $tree_path 1]) / 2.0}]

    # The latency midway between early and late at the slow corner, in ps
    proc slow_arrival {pin_name} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL"} {
            error "no timing pin $pin_name"
        }
        set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $latencies core_clk slow]} {
            return ""
        }
        return [sta::time_sta_ui [dict get $latencies core_clk slow]]
    }

    proc partition_centre {} {
        set centres {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $::part_master} continue
            set arrival [slow_arrival "[$inst getName]/core_clk"]
            if {$arrival eq ""} {
                error "no core clock reaches [$inst getName]"
            }
            lappend centres [expr {$arrival + $::part_insertion}]
        }
        if {[llength $centres] != 8} {
            error "[llength $centres] partition clock pins, not 8"
        }
        return [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    }

    # The clock inputs below a net, with the top's flops as sinks
    proc balance_loads {net} {
        return [clock_tree_loads $net 1]
    }

    # Earliest and latest flop arrival below a net, and its flops
    proc balance_span {net} {
        set first 1e9
        set last -1e9
        set flops {}
        foreach {kind iterm below} [balance_loads $net] {
            if {$kind eq "node"} {
                lassign [balance_span $below] low high under
                set flops [concat $flops $under]
            } else {
                set name [[$iterm getInst] getName]
                set low [slow_arrival "$name/CLK"]
                if {$low eq ""} continue
                set high $low
                lappend flops $name
            }
            set first [expr {min($first, $low)}]
            set last  [expr {max($last, $high)}]
        }
        return [list $first $last $flops]
    }

    # Worst setup slack at the data inputs of the named flops, in ps
    proc capture_slack {flops} {
        set worst 1e9
        foreach name $flops {
            foreach iterm [[$::block findInst $name] getITerms] {
                set port [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $port eq "CLK"} continue
                set pin [sta::find_pin "$name/$port"]
                if {$pin eq "NULL"} {
                    error "no timing pin $name/$port"
                }
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
        }
        return $worst
    }

    # Loads of one net, from the top down. Timing is brought up to date
    # after every swap, so the arrivals below a swapped node are read with
    # the swap in them. A swap that takes a subtree's other end out of the
    # window, or setup below its guard, is undone.
    proc balance_walk {loads} {
        global balance_guard window_low window_high
        foreach {kind iterm below} $loads {
            if {$kind ne "node"} continue
            lassign [balance_span $below] low high flops
            if {![llength $flops]} continue
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
                set other ""
                if {$high > $window_high && $vt ne "SL"} {
                    set way late
                    set other ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
                } elseif {$low < $window_low && $vt ne "R"} {
                    set way early
                    set other ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
                }
                if {$other ne ""} {
                    set before [sta::worst_slack -max -corner slow]
                    $inst swapMaster [[ord::get_db] findMaster $other]
                    sta::worst_slack_cmd max
                    lassign [balance_span $below] after_low after_high
                    set setup [sta::worst_slack -max -corner slow]
                    if {$way eq "late"} {
                        set guard [capture_slack $flops]
                        set refused [expr {$after_low < $window_low || $guard < $balance_guard}]
                    } else {
                        set guard $setup
                        set refused [expr {$after_high > $window_high || $setup < min($before, $balance_guard)}]
                    }
                    if {$refused} {
                        $inst swapMaster [[ord::get_db] findMaster $master]
                        sta::worst_slack_cmd max
                        puts [format "%s subtree at %s: %.1f to %.1f ps, %s undone (then %.1f to %.1f ps, slack %.1f ps)" \
                            $way $name $low $high $other $after_low $after_high $guard]
                    } else {
                        incr ::balance_swapped
                        puts [format "%s subtree at %s: %.1f to %.1f ps, %d flops, %s to %s, now %.1f to %.1f ps (slack %.1f ps)" \
                            $way $name $low $high [llength $flops] $master $other $after_low $after_high $guard]
                    }
                }
            }
            balance_walk [balance_loads $below]
        }
    }

    sta::worst_slack_cmd max
    set centre [partition_centre]
    set window_low  [expr {$centre - $balance_half}]
    set window_high [expr {$centre + $balance_half}]
    puts [format "partition flops' mean %.1f ps, window %.1f to %.1f ps" $centre $window_low $window_high]
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        lassign [balance_span $net] low high flops
        puts [format "%s: %d flops, %.1f to %.1f ps" [$inst getName] [llength $flops] $low $high]
        balance_walk [balance_loads $net]
    }
    puts "balance: $balance_swapped clock buffers swapped to another Vt"
    sta::worst_slack_cmd max
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        lassign [balance_span [[$inst findITerm Y] getNet]] low high flops
        puts [format "%s after the balance: %.1f to %.1f ps" [$inst getName] $low $high]
    }
    eco_figures "after the balance"
}

# -----------------------------------------------------------------------------
# Early leaves of the core clock
# -----------------------------------------------------------------------------

# On T8 the top's earliest registers arrived at 625.0 ps at the slow corner,
# 101.6 ps ahead of the latest macro clock pin in the partitions (flat
# timing, limit 100 ps across the hierarchy), and the earliest port
# register 46.9 ps ahead of the clock's mean (limit 47.15 ps). A leaf
# buffer whose earliest register comes more than 40 ps ahead of the port
# registers' mean takes the next slower Vt. The footprint and pins stay, so
# no wire changes. A swap that takes setup below zero is undone.
set early_leaves 0
set long_wires {}
if {$eco_repair} {
    set slower_vt {SL L L R}
    set core_mean [mean_clock_arrival core_clk slow]
    set leaf_first {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $latencies core_clk slow]} continue
        set arrival [sta::time_sta_ui [dict get $latencies core_clk slow]]
        set driver {}
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver eq {}} continue
        if {![dict exists $leaf_first $driver] || $arrival < [dict get $leaf_first $driver]} {
            dict set leaf_first $driver $arrival
        }
    }
    foreach entry [lsort -real -index 1 [lmap {name arrival} $leaf_first {list $name $arrival}]] {
        lassign $entry name arrival
        if {$core_mean - $arrival <= 40.0} break
        set leaf [$block findInst $name]
        set master [[$leaf getMaster] getName]
        if {![regexp {^(BUF.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
            puts [format "early leaf %s (%s): %.1f ps ahead, no slower flavor" $name $master [expr {$core_mean - $arrival}]]
            continue
        }
        set setup_before [sta::worst_slack -max -corner slow]
        $leaf swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower_vt $vt]]
        set setup_after [sta::worst_slack -max -corner slow]
        if {$setup_after < min($setup_before, 0.0)} {
            $leaf swapMaster [[ord::get_db] findMaster $master]
            puts [format "early leaf %s: %.1f ps ahead, swap undone (setup %.1f ps)" $name [expr {$core_mean - $arrival}] $setup_after]
            continue
        }
        incr early_leaves
        puts [format "early leaf %s: %.1f ps ahead of %.1f ps, %s to %s" $name [expr {$core_mean - $arrival}] $core_mean \
            $master [[$leaf getMaster] getName]]
    }
    puts "early leaves swapped: $early_leaves"
    eco_figures "after the early leaves"
}

# -----------------------------------------------------------------------------
# Later capture at the registers that capture from the partitions
# -----------------------------------------------------------------------------

# A partition's output that crosses a channel to the top's register can
# miss setup where nothing on the data path is left to change: on T18,
# u_part4/ldpc_valid reached u_edge_pipe.ldpc_valid_stage[0][4] through
# twelve SLVT repeaters, read -10.8 ps at sign-off after the balance, and
# its capture clock arrived at 676 to 708 ps below tap 636, inside the
# window of 675 to 755 ps. Such a register's clock is made later: the
# clock buffers above it, from its leaf up to the tap, take the next
# slower Vt one step at a time, until its setup slack reaches the guard.
# A step stays only if the register's slack rises, the subtree's latest
# flop stays inside the window, so that the skew across the hierarchy
# keeps its margin, no port register below it comes more than 40 ps after
# the clock's mean, so that the port skew keeps its margin, and the slack of the paths that the subtree's flops
# launch stays above the guard or does not fall. The footprints stay, so
# no wire changes; hold is repaired after this, with the rest.
set later_capture 0
if {$eco_repair} {
    # Worst setup slack of the paths that the named flops launch, in ps
    proc launch_slack {flops} {
        set worst 1e9
        foreach name $flops {
            foreach iterm [[$::block findInst $name] getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
                if {$pin eq "NULL"} {
                    error "no timing pin $name/[[$iterm getMTerm] getName]"
                }
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
        }
        return $worst
    }

    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }

    # The port registers' arrivals against the clock's mean are the port
    # skew, whose limit is 47.15 ps: a port register below a swapped buffer
    # may come at most 40 ps after the mean
    set port_flops [port_registers]
    set port_limit [expr {[mean_clock_arrival core_clk slow] + 40.0}]
    puts [format "later capture: port registers up to %.1f ps" $port_limit]
    sta::worst_slack_cmd max
    set failing {}
    foreach pin [lsort -unique $boundary_clock_pins] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        set slack [capture_slack [list $name]]
        if {$slack < $balance_guard} {
            lappend failing [list $name $slack]
        }
    }
    puts "registers capturing from the partitions below $balance_guard ps of setup: [llength $failing]"
    foreach entry [lsort -real -index 1 $failing] {
        set flop [lindex $entry 0]
        set slack [capture_slack [list $flop]]
        set start $slack
        set node [net_driver [[[$block findInst $flop] findITerm CLK] getNet]]
        while {$slack < $balance_guard && $node ne "NULL"} {
            set name   [$node getName]
            set master [[$node getMaster] getName]
            if {[string match clock_tap_* $name] || [string match clock_trunk_* $name]} break
            if {[string match ICG* $master]} {
                set node [net_driver [[$node findITerm CLK] getNet]]
                continue
            }
            if {![regexp {^(BUF.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} break
            if {$vt eq "R"} {
                set node [net_driver [[$node findITerm A] getNet]]
                continue
            }
            set below [[$node findITerm Y] getNet]
            lassign [balance_span $below] low high flops
            set ports {}
            foreach name_below $flops {
                if {[dict exists $port_flops $name_below]} {
                    lappend ports $name_below
                }
            }
            set launch_before [launch_slack $flops]
            set other ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
            $node swapMaster [[ord::get_db] findMaster $other]
            sta::worst_slack_cmd max
            lassign [balance_span $below] after_low after_high
            set after [capture_slack [list $flop]]
            set launch_after [launch_slack $flops]
            set port_late -1e9
            foreach name_below $ports {
                set port_late [expr {max($port_late, [slow_arrival $name_below/CLK])}]
            }
            if {$after <= $slack || $after_high > $window_high || $port_late > $port_limit \
                    || $launch_after < min($launch_before, $balance_guard)} {
                $node swapMaster [[ord::get_db] findMaster $master]
                sta::worst_slack_cmd max
                puts [format "later capture at %s: %s to %s undone (slack %.1f to %.1f ps, subtree up to %.1f ps, %d port registers up to %.1f ps, launch slack %.1f ps)" \
                    $flop $name $other $slack $after $after_high [llength $ports] $port_late $launch_after]
                break
            }
            incr later_capture
            puts [format "later capture at %s: %s from %s to %s, %d flops, slack %.1f to %.1f ps, subtree %.1f to %.1f ps, launch slack %.1f ps" \
                $flop $name $master $other [llength $flops] $slack $after $after_low $after_high $launch_after]
            set slack $after
        }
        puts [format "later capture at %s: setup %.1f ps, now %.1f ps" $flop $start $slack]
    }
    puts "later capture: $later_capture clock buffers swapped to a slower Vt"
    eco_figures "after the later capture"
}

# -----------------------------------------------------------------------------
# Setup after the clock changes
# -----------------------------------------------------------------------------

# The balance judges a slower clock by the worst setup slack alone, so a
# path that was not the worst can fall below zero; and the routed repair of
# the eco stage stops at the first path that it cannot mend, which on T16
# was u_part4/ldpc_valid (twelve repeaters, all SLVT already). On T18
# sign-off then read -7.9 ps on scan_in[14] into u_part3, behind four RVT
# repeaters that nothing had swapped. Here every path to an endpoint below
# the guard takes SLVT on its LVT and RVT cells, registers and clock gates
# left out, for as long as a round finds a cell to swap. The footprints
# stay, so no wire changes; hold is repaired after this, with the rest.
#
# The ports' delays count from the register nearest the clock's mean
# (at_mean_arrival), which the constraints chose when this session read
# them, before the clock changes above; sign-off chooses again on the final
# database. On T18's final database, read afresh, they chose
# u_rpt_merge.buffer[1510] (758.4 ps late at SS), and scan_in[14] into
# u_part3 read -7.9 ps, as in sign-off. A port's path is therefore judged
# here with the shift between the two registers' arrivals: an input's
# slack less it, an output's slack plus it. On T22 (T16's routed database
# through this stage) the shift was +14.7 ps for the core clock.
set setup_swaps 0
if {$eco_repair} {
    set port_shift [routed_port_shifts]
    set widest [tcl::mathfunc::max {*}[lmap shift [dict values $port_shift] {expr {abs($shift)}}]]
    for {set round 0} {$round < 20} {incr round} {
        set found [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
                       -slack_max [expr {$balance_guard + $widest - 1e-3}]]
        set paths {}
        foreach path $found {
            set slack [get_property $path slack]
            foreach {end sign} {startpoint -1 endpoint 1} {
                if {[[get_property $path $end] is_top_level_port]} {
                    set clock [get_name [get_property $path ${end}_clock]]
                    if {[dict exists $port_shift $clock]} {
                        set slack [expr {$slack + $sign * [dict get $port_shift $clock]}]
                    }
                }
            }
            if {$slack < $balance_guard} {
                lappend paths $path
                puts [format "setup round %d: %s to %s, %.1f ps here, %.1f ps as sign-off chooses the ports' register" $round \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack] $slack]
            }
        }
        if {$paths eq ""} break
        # The cells are read off the paths first, since timing again after
        # a swap frees the path objects
        set cells {}
        foreach path $paths {
            foreach point [get_property $path points] {
                if {![catch {sta::sta_to_db_inst [[get_property $point pin] instance]} cell] && $cell ne "NULL"} {
                    lappend cells $cell
                }
            }
        }
        set count $setup_swaps
        foreach cell [lsort -unique $cells] {
            set master [[$cell getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$fast eq "NULL"} continue
            $cell swapMaster $fast
            incr setup_swaps
            puts "setup: [$cell getName] from $master to ${base}_ASAP7_75t_SL"
        }
        puts [format "setup round %d: %d paths below %.1f ps, %d cells swapped to SLVT in all" \
            $round [llength $paths] $balance_guard $setup_swaps]
        if {$setup_swaps == $count} break
    }
    eco_figures "after the setup swaps"
}

# Port registers that arrive more than 30 ps before their clock's mean at
# the slow corner (the limit is 47 ps at every corner) get BUFx2 delay
# buffers on their clock pin, enough to come within 10 ps of it
if {$eco_buffers} {
    set step 17.0
    set delayed 0
    set eco_delay_count 0
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
    }
    dict for {name flag} [port_registers] {
        set inst  [$block findInst $name]
        set iterm [$inst findITerm CLK]
        set clocks [get_property [get_pins $name/CLK] clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_name [lindex $clocks 0]]
        set mean [dict get $means $clock]
        # The latency midway between early and late, as the port budgets
        # count it (mean_clock_arrival)
        set pin [sta::find_pin "$name/CLK"]
        set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $latencies $clock slow]} continue
        set arrival [sta::time_sta_ui [dict get $latencies $clock slow]]
        if {$mean - $arrival <= 30.0} continue
        set count [expr {max(1, round(($mean - 10.0 - $arrival) / $step))}]
        set box [$inst getBBox]
        set input [$iterm getNet]
        $iterm disconnect
        for {set index 0} {$index < $count} {incr index} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_clock_delay_[incr eco_delay_count]]
            set output [odb::dbNet_create $block eco_clock_delay_net_$eco_delay_count]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set input $output
        }
        $iterm connect $input
        incr delayed
        puts [format "port register %s: %.1f ps before the mean of %s, %d delay buffers" $name \
            [expr {$mean - $arrival}] $clock $count]
    }
    puts "port registers delayed: $delayed"
}

# A clock buffer whose register pins see more than 60 ps of slew (sign-off's
# limit for clock pins, at the typical corner, is 60 ps) moves to the middle
# of its loads, when it stands more than 10 um from there. On T6 three
# buffers of the fabric clock stood 25 to 60 um from the outbound FIFO's
# read registers that they drive, and 55 clock pins there read 109 ps.
set moved {}
if {$eco_buffers} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
        set worst 0.0
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise]
            set worst [expr {max($worst, $slew)}]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$worst <= 60.0} continue
        set x [expr {round($sum_x / double([llength $sinks]))}]
        set y [expr {round($sum_y / double([llength $sinks]))}]
        lassign [$driver getLocation] old_x old_y
        set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
        if {$distance <= 10.0} continue
        $driver setLocation $x $y
        dict set moved [$driver getName] 1
        puts [format "clock buffer %s: %.1f ps at its %d registers, moved %.1f um to their middle" \
            [$driver getName] $worst [llength $sinks] $distance]
    }
    puts "clock buffers moved: [dict size $moved]"
}

# -----------------------------------------------------------------------------
# Long wires routed in the channels
# -----------------------------------------------------------------------------

# On T8's routed database five of the 13 pins over the slew limit at SS
# (wire3298/A 383.5 ps, wire1584/A, wire3329/A, wire909/A, wire1175/A)
# were the ends of 150 to 200 um wires between two repeaters, whose drivers
# (BUFx12f, BUFx16f) gave 15 to 21 ps of slew at their own pins: the slew
# is the wire's. Placement spaced the repeaters by the straight line across
# the partitions, and the router took each wire round them through the
# channels, on M2 to M5. The resizer splits such a net without knowing its
# routed path (it has no estimate for a routed net, EST-0027): on T9 it
# put a BUFx2 beside the driver with the whole wire still to drive
# (350.1 ps), and a buffer at the straight-line midpoint (T11) fell inside
# a partition and was legalised 50 um back to the driver. Here the net's
# own routed path is read off the database, and a repeater of the
# driver's cell goes where the path's two halves have equal RC delay.

# The routed wire of a net as segments {x0 y0 x1 y1 layer}, vias left out
proc routed_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $item]} {
            set next [$item cget -point]
            set next_x [$next getX]
            set next_y [$next getY]
            if {![[$item cget -shape] isVia] && ($next_x != $x || $next_y != $y)} {
                lappend segments [list $x $y $next_x $next_y [[$item cget -layer] getName]]
            }
            set x $next_x
            set y $next_y
        }
    }
    return $segments
}

# The point on a net's routed path from driver to load where the RC delays
# of the two halves are equal, each half a distributed line with the next
# input's capacitance (F) at its end. Returns {x y path_um before_ps
# after_ps whole_ps}, or {} where the path cannot be followed.
proc routed_split_point {net driver load buffer_cap load_cap} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set tech  [ord::get_db_tech]
    set scene [sta::find_scene slow]
    set graph [dict create]
    foreach segment [routed_segments $net] {
        lassign $segment x0 y0 x1 y1 layer
        dict lappend graph "$x0,$y0" [list "$x1,$y1" $layer]
        dict lappend graph "$x1,$y1" [list "$x0,$y0" $layer]
    }
    if {[dict size $graph] == 0} {
        return {}
    }
    # The path's ends are the nodes nearest to each pin, within 2 um
    set ends {}
    foreach iterm [list $driver $load] {
        lassign [$iterm getAvgXY] found px py
        set best {}
        set best_distance {}
        foreach node [dict keys $graph] {
            lassign [split $node ,] nx ny
            set distance [expr {abs($nx - $px) + abs($ny - $py)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $node
                set best_distance $distance
            }
        }
        if {$best_distance > 2 * $dbu} {
            return {}
        }
        lappend ends $best
    }
    lassign $ends start goal
    # A net's routed wire is a tree, so a search from the driver finds the
    # one path to the load
    set parent [dict create $start {}]
    set queue [list $start]
    while {[llength $queue]} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach edge [dict get $graph $node] {
            lassign $edge next layer
            if {[dict exists $parent $next]} continue
            dict set parent $next [list $node $layer]
            lappend queue $next
        }
    }
    if {![dict exists $parent $goal]} {
        return {}
    }
    set steps {}
    set node $goal
    while {$node ne $start} {
        lassign [dict get $parent $node] previous layer
        set steps [linsert $steps 0 [list $previous $node $layer]]
        set node $previous
    }
    # The path in pieces of at most 1 um, with resistance (ohm) and
    # capacitance (F) from the layers' estimates at the slow corner
    set samples {}
    foreach step $steps {
        lassign $step from to layer
        lassign [split $from ,] x0 y0
        lassign [split $to ,] x1 y1
        set db_layer [$tech findLayer $layer]
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set r [expr {[est::layer_resistance $db_layer $scene] * 1e-6 * $length}]
        set c [expr {[est::layer_capacitance $db_layer $scene] * 1e-6 * $length}]
        set count [expr {max(1, int(ceil($length)))}]
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / $count}]
            lappend samples [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] \
                [expr {$r / $count}] [expr {$c / $count}] [expr {$length / $count}]]
        }
    }
    set total_r 0.0
    set total_c 0.0
    set total_length 0.0
    foreach sample $samples {
        lassign $sample x y r c length
        set total_r [expr {$total_r + $r}]
        set total_c [expr {$total_c + $c}]
        set total_length [expr {$total_length + $length}]
    }
    set best {}
    set r1 0.0
    set c1 0.0
    foreach sample $samples {
        lassign $sample x y r c
        set r1 [expr {$r1 + $r}]
        set c1 [expr {$c1 + $c}]
        set r2 [expr {$total_r - $r1}]
        set c2 [expr {$total_c - $c1}]
        set before [expr {$r1 * ($c1 / 2.0 + $buffer_cap)}]
        set after  [expr {$r2 * ($c2 / 2.0 + $load_cap)}]
        if {$best eq {} || max($before, $after) < [lindex $best 0]} {
            set best [list [expr {max($before, $after)}] $x $y $before $after]
        }
    }
    lassign $best worst x y before after
    set whole [expr {$total_r * ($total_c / 2.0 + $load_cap)}]
    return [list [expr {round($x)}] [expr {round($y)}] [format %.1f $total_length] \
        [format %.1f [expr {$before * 1e12}]] [format %.1f [expr {$after * 1e12}]] [format %.1f [expr {$whole * 1e12}]]]
}

# A repeater of the given cell centred at (x, y), between the net's driver
# and the given load, which moves to the repeater's output net. Returns the
# repeater.
proc insert_repeater {net load master name output_name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $output_name]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each pin over its slew limit on a two-pin net, whose driver is a buffer
# with under 60 ps of slew at its own output, gets a repeater of the
# driver's cell at its routed path's split point. Returns the new cells.
proc split_long_wires {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    sta::with_output_to_variable report {report_check_types -max_slew -violators}
    set split {}
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        lassign [split $name /] inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set load [$inst findITerm $mterm_name]
        set net [$load getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
        set driver {}
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} continue
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall]) >= 60.0} continue
        set load_slew [get_property [get_pins $name] slew_max_rise]
        set buffer_cap [expr {[get_property [[get_pins [[$driver getInst] getName]/A] liberty_port] capacitance] * 1e-15}]
        set load_cap [expr {[get_property [[get_pins $name] liberty_port] capacitance] * 1e-15}]
        set point [routed_split_point $net $driver $load $buffer_cap $load_cap]
        if {$point eq {}} {
            puts "long wire $name: routed path not followed"
            continue
        }
        lassign $point x y length before after whole
        set index [llength $split]
        set buffer [insert_repeater $net $load $master eco_split_$index eco_split_net_$index $x $y]
        lappend split [list $buffer $x $y]
        puts [format "long wire %s: %.1f ps, %s um routed, split at (%.1f, %.1f) um by %s, RC %s ps to %s and %s ps" \
            $name $load_slew $length [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$master getName] $whole $before $after]
    }
    return $split
}


# A partition's output has no stronger flavor, so a two-pin net that it
# drives with a pin over the slew limit gets a repeater at the partition's
# pin, which then drives only the repeater's input. On T25,
# u_part1/ldpc_data[27] drove 15.3 fF of wire to its repeater wire2674,
# whose input read 322.9 ps at sign-off (limit 320). Returns the new
# cells, as split_long_wires does.
proc buffer_partition_outputs {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    sta::with_output_to_variable report {report_check_types -max_slew -violators}
    set nets {}
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set at [string last / $name]
        if {$at < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$at - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] $name
    }
    set added {}
    dict for {net_name name} $nets {
        set net [$block findNet $net_name]
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
        set driver {}
        set load {}
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set load $iterm
            }
        }
        if {$driver eq {} || $load eq {} || ![[[$driver getInst] getMaster] isBlock]} continue
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            error "no place for the pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set index [llength $added]
        set buffer [insert_repeater $net $load $master eco_part_out_$index eco_part_out_net_$index $x $y]
        lappend added [list $buffer $x $y]
        puts [format "partition output %s/%s: %s over the margin, repeater %s at its pin" [[$driver getInst] getName] \
            [[$driver getMTerm] getName] $name [$buffer getName]]
    }
    puts "partition outputs buffered: [llength $added]"
    return $added
}

if {$eco_buffers || $eco_repair} {
    # The splits and the drivers' flavors below aim 15 ps inside the cells'
    # limit of 320 ps, since the ECO's reroute moves wires beside the
    # edited nets: on T15, _28089_/B (a 134 um net of an OA21x2) read
    # 319.1 ps on the routed database, passed this stage, and read 322.6 ps
    # at sign-off. The resizer keeps the limit itself, since it judges on
    # its own estimates. A limit set on the design covers the ports too,
    # which the cells' limits do not reach and sign-off leaves unlimited, so
    # from here on the stage's slew figures count the output
    # mac_out_tdata[62] (357.8 ps on T21, behind a BUFx4).
    set_max_transition 305 [current_design]
    set long_wires [split_long_wires]
    puts "long wires split: [llength $long_wires]"
    set long_wires [concat $long_wires [buffer_partition_outputs]]

    # The test mode net is repaired with its case lifted, as at global route
    set_max_transition 320 [current_design]
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]

    # The resizer judges slew on its own estimates (EST-0027), which missed
    # the misses on the extraction of T6, so the driver of each pin still
    # over the margin takes the next flavor of its cell with at least twice
    # the drive, or where it has none its SLVT flavor, of the same footprint
    set_max_transition 305 [current_design]
    set text [sta::with_output_to_variable report {report_check_types -max_slew -violators}]
    set drivers {}
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set at [string last / $name]
        if {$at < 0} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set net [[$block findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]]
            set net [$net getNet]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set stronger [stronger_flavor $master 1.9]
        if {$stronger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            dict set moved $name 1
            puts "slew: $name from $master to $stronger"
        } elseif {![regexp {^(SDF|DFF|ICG)} $master] && [regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            puts "slew: $name from $master to ${base}_ASAP7_75t_SL"
        } else {
            puts "slew: $name ($master) has no stronger flavor"
        }
    }
    set_max_transition 320 [current_design]
    repair_timing -hold -hold_margin $eco_buffer_hold_margin_ps -max_buffer_percent 5
    eco_figures "after the buffer ECO, before legalisation"
    report_check_types -max_slew -max_capacitance -violators
}

# The global routes that the stage starts from keep the cells over capacity
# that the global route stage left to the detailed router (two on T25), and
# the incremental router refuses any block with overflow (GRT-0232), so it
# runs with congestion allowed. Should it still stop, the block is routed
# globally in full, which gives guides to the nets without wires and leaves
# the routed nets' wires as they are.
proc end_incremental_route {} {
    if {[catch {global_route -end_incremental -allow_congestion} message]} {
        puts "incremental route stopped: $message"
        global_route -allow_congestion
    }
}

# New cells, moved ones and those resized to another width
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $moved $name] || [dict get $before $name] != [[$inst getMaster] getWidth]} {
        lappend added $inst
        dict set moved $name 1
    }
}
if {[llength $added]} {
    # Only the new and moved cells move in legalisation, with a site of
    # room on each side: on T6's trial the router stopped (DRT-1231) on the
    # scan enable pin of a flop that a new buffer had come to abut, and
    # retried on the whole block
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [dict exists $moved [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach entry $long_wires {
        lassign $entry buffer x y
        set box [$buffer getBBox]
        puts [format "long wire repeater %s: %.1f um from its split point" [$buffer getName] \
            [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]]
    }

    # The nets of the new and moved cells lose their wires
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} continue
            dict set touched [$net getName] $iterm
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "buffer ECO: [llength $added] new or moved cells, [dict size $touched] nets routed again"

    # The incremental global router routes the new nets and those that
    # lost their wires
    end_incremental_route

    # Should the router find a pin without an access point, that pin's net
    # loses its wire too and the router runs again, without the global
    # router: on T6's trials, a retry with the incremental global router
    # routed the whole block again (14,388 markers after the first pass),
    # one without it left 926 markers after the first pass, and the
    # router's further passes brought them down
} elseif {$eco_buffers || $eco_repair} {
    end_incremental_route
}

# The route and what follows run in new sessions from the saved database,
# up to three times
save_stage final_eco
file delete -force $out/final_swaps.tcl
set strip {}
for {set attempt 1} {1} {incr attempt} {
    set ::env(FINAL_PHASE) route
    set ::env(FINAL_ROUTE) [expr {[llength $added] > 0}]
    set ::env(FINAL_STRIP) [join $strip \n]
    file delete -force $out/final_route_pins.txt
    puts "final route session $attempt"
    if {![catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) $final_script >@ stdout 2>@ stderr} message]} {
        break
    }
    set pins {}
    if {[file exists $out/final_route_pins.txt]} {
        set channel [open $out/final_route_pins.txt]
        set pins [lsearch -all -inline -not [split [read $channel] \n] {}]
        close $channel
    }
    if {$attempt >= 3 || ![llength $pins]} {
        error "final route session $attempt stopped: $message"
    }
    foreach pin $pins {
        puts "pin $pin without access: its net is routed again in a new session"
        lappend strip $pin
    }
}
set channel [open $out/final_swaps.tcl]
set swaps [llength [lsearch -all [split [read $channel] \n] swap_cell*]]
close $channel
puts "routed setup swaps to apply to the saved database: $swaps"
if {$swaps} {
    set ::env(FINAL_PHASE) swaps
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) $final_script >@ stdout 2>@ stderr
}
