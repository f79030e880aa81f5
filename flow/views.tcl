# =============================================================================
# views.tcl
# Pin limits for a block's timing views
# =============================================================================

# write_timing_model carries no design rule at the pins, so the top left a
# scan input of u_part3 unbuffered with 883 ps of slew on run T7 and no
# check saw it. Each input gets the cells' transition limit. Each output
# gets the load at which its own transition table reaches that limit,
# which is the block's output driver at its limit.
proc table_values {text name} {
    if {![regexp "${name}\\(template_\\d+\\) \\x7b\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)" \
            $text -> index values]} {
        return {}
    }
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc load_at_transition {loads transitions limit} {
    if {[lindex $transitions 0] >= $limit} {
        return [lindex $loads 0]
    }
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set upper [lindex $transitions $index]
        if {$upper >= $limit} {
            set lower [lindex $transitions [expr {$index - 1}]]
            set low_load [lindex $loads [expr {$index - 1}]]
            set high_load [lindex $loads $index]
            return [expr {$low_load + ($high_load - $low_load) * ($limit - $lower) / ($upper - $lower)}]
        }
    }
    return [lindex $loads end]
}

proc add_pin_limits {path slew_limit} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set inputs 0
    set outputs 0
    set tied 0
    set result ""
    set position 0
    while {[regexp -indices -start $position {\n( *)pin\("([^"]+)"\) \{\n( *)direction : (input|output);\n} $text match indent name inner direction]} {
        lassign $match start stop
        set body_start [expr {$stop + 1}]
        if {[regexp -indices -start $body_start {\n *(pin|bus)\(} $text following]} {
            set next [lindex $following 0]
        } else {
            set next [string length $text]
        }
        set body [string range $text $body_start [expr {$next - 1}]]
        set pad [string range $text {*}$inner]
        set kind [string range $text {*}$direction]
        append result [string range $text $position $stop]
        if {$kind eq "input"} {
            append result "${pad}max_transition : $slew_limit;\n"
            incr inputs
        } elseif {[string first "timing()" $body] < 0} {
            # A tied output has no arc and no driver to limit
            incr tied
        } else {
            set limits {}
            foreach edge {rise fall} {
                set table [table_values $body ${edge}_transition]
                if {$table eq {}} {
                    error "[string range $text {*}$name] has no ${edge}_transition table in $path"
                }
                lappend limits [load_at_transition {*}$table $slew_limit]
            }
            append result [format "%smax_capacitance : %.4f;\n" $pad [tcl::mathfunc::min {*}$limits]]
            incr outputs
        }
        set position $body_start
    }
    append result [string range $text $position end]
    if {$inputs == 0 || $outputs == 0} {
        error "no pin limits written to $path ($inputs inputs, $outputs outputs)"
    }
    set channel [open $path w]
    puts -nonewline $channel $result
    close $channel
    puts "pin limits: max_transition $slew_limit ps on $inputs inputs, max_capacitance on $outputs outputs, $tied tied outputs without arcs"
}

proc view_pin_limits {path corner} {
    set cell_liberty [lindex [kit_cell_liberty $corner] 0]
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [exec gzip -dc $cell_liberty] -> slew_limit]} {
        error "no default_max_transition in $cell_liberty"
    }
    add_pin_limits $path $slew_limit
}
