# =============================================================================
# synth.tcl
# Yosys synthesis of one block to ASAP7 cells
# =============================================================================

yosys -import
source [file dirname [info script]]/lib/kit.tcl

set block   $::env(BLOCK)
set out     $::env(OUT)
set period  $::env(CLOCK_PERIOD_PS)
set design  [design_read $::env(DESIGN_JSON)]
set top     [dict get $design top]
set hard    [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : {}}]

set dont_use {}
foreach pattern $kit_dont_use {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach file [kit_cell_liberty SS] {
    lappend liberty -liberty $file
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

foreach file [concat [kit_cell_liberty SS] [kit_macro_liberty]] {
    read_liberty -lib -overwrite $file
}

# A hardened block is a black box here, with the ports of its RTL
set slang_blackboxes {}
foreach module $hard {
    lappend slang_blackboxes --blackboxed-module $module
}
read_slang --top $top --ignore-assertions {*}$slang_blackboxes {*}[dict get $design files]
hierarchy -check -top $top
# The netlist readers of the back end take no parameters on a hardened
# block, which keeps its defaults anyway
foreach module $hard {
    set listing [tee -q -s result.string dump $top/t:$module]
    foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\w+)} $listing]] {
        if {[string match "*parameter*" $name]} continue
        setparam -unset $name $top/t:$module
    }
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# No adder map: the kit's FAx1 and HAxp5 chains are too slow at 943 ps
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Register names for equivalence: one flop per named bit
splitnets
yosys rename -wire t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap -liberty [kit_flop_liberty SS] {*}$dont_use
opt

setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
    -constr $out/abc.constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

tee -q -o $out/synth_stat.txt stat {*}$liberty

set cells [llength [tee -q -s result.string select -list $top/c:*]]
set slvt  [llength [tee -q -s result.string select -list $top/t:*_ASAP7_75t_SL]]
set flops [llength [tee -q -s result.string select -list $top/t:DFF*]]
set macro_count 0
foreach macro [concat $kit_macros $hard] {
    incr macro_count [llength [tee -q -s result.string select -list $top/t:$macro]]
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-12s %8s" block $block]
puts $report [format "%-12s %8d   plan %d" cells $cells $::env(PLANNED_CELLS)]
puts $report [format "%-12s %8d" flops $flops]
puts $report [format "%-12s %8d" macros $macro_count]
puts $report [format "%-12s %8d" slvt $slvt]
puts $report [format "%-12s %7.1f%%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
close $report
log [exec cat $out/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
