# =============================================================================
# handoff_sdc.tcl
# Plain hand-off SDC of one mode and corner
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set run    [setting RUN]
set mode   [setting MODE]
set corner [setting CORNER]
set out    [setting SDC]
set timing $run/timing/$mode/$corner

foreach file {sta.tcl sta.tsv effective.sdc} {
    if {![file readable $timing/$file]} {
        error "cannot read $timing/$file"
    }
}

# -----------------------------------------------------------------------------
# Sign-off's session
# -----------------------------------------------------------------------------

# The head of sign-off's script for this mode and corner sets the Liberty
# files, database and parasitics that its timer read. Those lines alone are
# evaluated, in a safe interpreter.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $timing/sta.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
        $reader eval $line
    }
}
close $channel
foreach name {libs odb spef} {
    if {[catch {$reader eval [list set ::so::$name]} value]} {
        error "$timing/sta.tcl sets no ::so::$name"
    }
    set session($name) $value
}
interp delete $reader
if {$session(spef) eq ""} {
    error "sign-off's $mode $corner session read no parasitics"
}

suppress_message STA 1212
foreach lib $session(libs) {
    read_liberty $lib
}
read_db $session(odb)

# effective.sdc is write_sdc's record of the constraints as sign-off's timer
# held them, in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $timing/effective.sdc
set_cmd_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation

# The flat layout's names may hold slashes, and sign-off's SPEF then divides
# with another character, which the reader must be told
set channel [open $session(spef)]
set divider /
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
        break
    }
}
close $channel
sta::set_path_divider $divider
read_spef $session(spef)
sta::set_path_divider /

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------

# Sign-off's mean arrival at each reference pin, in ns
set recorded {}
set channel [open $timing/sta.tsv]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        dict set recorded [lindex $fields 1],[lindex $fields 2] [lindex $fields 3]
    }
}
close $channel

sta::worst_slack -max

# A budget with a reference pin counts from that pin's rising clock arrival,
# the late one for -max and the early one for -min, at this corner alone.
# Their mean must be the reference figure that sign-off recorded.
set references {}
proc reference {clock pin} {
    if {[dict exists $::references $clock,$pin]} {
        return [dict get $::references $clock,$pin]
    }
    set object [get_pins $pin]
    set name [get_full_name $object]
    set clocks [lmap one [get_property $object clocks] {get_full_name $one}]
    if {$clocks ne [list $clock]} {
        error "$name is reached by [llength $clocks] clocks ($clocks), not by $clock alone"
    }
    set edge  [sta::time_sta_ui [[get_clocks $clock] time rise]]
    set late  [expr {[get_property $object arrival_max_rise] - $edge}]
    set early [expr {[get_property $object arrival_min_rise] - $edge}]
    if {![dict exists $::recorded $clock,$name]} {
        error "sign-off recorded no reference arrival for $clock at $name"
    }
    set mean [expr {1000.0 * [dict get $::recorded $clock,$name]}]
    if {abs(($late + $early) / 2.0 - $mean) > 0.002} {
        error [format "%s at %s: late %.3f and early %.3f ps, whose mean is not sign-off's %.3f ps" \
            $clock $name $late $early $mean]
    }
    dict set ::references $clock,$pin [dict create pin $name late $late early $early mean $mean]
    return [dict get $::references $clock,$pin]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set raw $out.raw
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 3 $raw
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
file delete $raw

# write_sdc's section titles become ruled titles, and a section with no
# command is left out
set rule "# [string repeat - 77]"
set body {}
set title {}
set ruled 0
set budgets 0
foreach line $lines {
    if {[string match {####*} $line]} {
        set ruled 1
        continue
    }
    if {$ruled && [regexp {^# (.+)$} $line -> heading]} {
        if {$heading ne "Created by write_sdc"} {
            set title [list "" $rule "# [string toupper [string index $heading 0]][string tolower [string range $heading 1 end]]" $rule ""]
        }
        continue
    }
    set ruled 0
    if {[string trim $line] eq ""} {
        continue
    }
    lappend body {*}$title
    set title {}
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command value options pin rest]} {
        if {[string match {*-reference_pin*} $line]} {
            error "cannot read a reference pin in: $line"
        }
        lappend body $line
        continue
    }
    if {![regexp {^-clock \[get_clocks \{([^\}]+)\}\] } $options -> clock] || [string match {*-clock_fall*} $options]} {
        error "a reference pin without a rising -clock: $line"
    }

    # The delay keeps its clock and loses the pin. An input's delay gains
    # the reference's arrival, an output's loses it.
    set figures [reference $clock $pin]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    foreach side $sides {
        set figure [dict get $figures [expr {$side eq "-max" ? "late" : "early"}]]
        set plain [regsub -all -- {-(?:min|max)\M ?} $options {}]
        lappend body [format "%s %.3f %s%s %s" $command [expr {$value + $sign * $figure}] $plain $side $rest]
        incr budgets
    }
}
if {!$budgets} {
    error "$timing/effective.sdc sets no port budget against a reference pin"
}

# -----------------------------------------------------------------------------
# File
# -----------------------------------------------------------------------------

set name [file tail $out]
set channel [open $out w]
puts $channel "# [string repeat = 77]"
puts $channel "# $name"
puts $channel "# Hand-off constraints, $mode mode at $corner"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $run"
puts $channel "# [string repeat = 77]"
puts $channel ""
puts $channel "# Times in ps, capacitances in fF. This file holds for the $corner corner"
puts $channel "# alone. Each port budget counts from the clock arrival at the register that"
puts $channel "# sign-off took as its reference, written out as a number: the late arrival"
puts $channel "# in -max delays and the early one in -min delays. Inputs add it to the"
puts $channel "# budget and outputs subtract it. Mean is sign-off's recorded figure."
puts $channel "#"
set width [tcl::mathfunc::max 13 {*}[lmap figures [dict values $references] {string length [dict get $figures pin]}]]
puts $channel [format "# %-12s %-*s %9s %9s %9s" Clock $width "Reference pin" Late Early Mean]
foreach key [lsort [dict keys $references]] {
    set clock [lindex [split $key ,] 0]
    set figures [dict get $references $key]
    puts $channel [format "# %-12s %-*s %9.3f %9.3f %9.3f" $clock $width [dict get $figures pin] \
        [dict get $figures late] [dict get $figures early] [dict get $figures mean]]
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
if {![string match {*set_operating_conditions*} $body]} {
    puts $channel "set_operating_conditions -analysis_type on_chip_variation"
}
puts $channel [join $body \n]
close $channel
puts "$out: $budgets port budgets against [dict size $references] reference pins"
