# Clock sinks on one clock: every register clock pin (sg13g2_sdf*,
# sg13g2_df*), every SRAM clock pin (A_CLK) and every clock gate's clock pin
# (kind gate). clock_sinks gives {latency pin kind instance} for each, with
# the latency midway between the early and late arrival, so that the derates
# cancel. The ECOs balance new leaves on these midpoints
# (flow/decision_eco.tcl). The clock report judges on the late and early
# arrivals of clock_arrival and the common path's pessimism of
# node_pessimism instead, and prints the midpoints only beside them; the
# SRAM clock list of the ECOs (flow/sram_clocks.tcl) uses the same.
proc clock_sink_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# register, SRAM and gate clock pins in database order: {pin kind instance}
proc clock_sink_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
            set pin [get_pins -quiet "[$inst getName]/A_CLK"]
            set kind sram
        } elseif {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
            set pin [get_pins -quiet "[$inst getName]/CLK"]
            set kind register
        } elseif {[string match sg13g2_*lgcp* $cell]} {
            set pin [get_pins -quiet "[$inst getName]/CLK"]
            set kind gate
        } else {
            continue
        }
        if {$pin eq ""} continue
        lappend candidates [list $pin $kind [$inst getName]]
    }
    return $candidates
}

proc pin_on_clock {pin clock_name} {
    foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock_name} {
            return 1
        }
    }
    return 0
}

proc clock_sinks {clock_name} {
    set entries {}
    foreach candidate [clock_sink_candidates] {
        lassign $candidate pin kind name
        if {![pin_on_clock $pin $clock_name]} continue
        lappend entries [list [clock_sink_latency $pin] [get_full_name $pin] $kind $name]
    }
    return $entries
}

# Worst arrival of one clock at a pin, in ns from the clock's source edge:
# the latest for side max (late derates), the earliest for side min. The
# result is {latency transition source_edge path_pins}, with the path's pins
# from the pin back to the clock source when trace is set, or {} where the
# clock does not arrive. Tags are read as "index scene ^max clock ^ (clock prop) ...".
proc clock_arrival {pin clock_name side {transitions {rise fall}} {source_edges {rise fall}} {trace 0}} {
    set clock [sta::find_clock $clock_name]
    set vertex [lindex [$pin vertices] 0]
    set best {}
    foreach transition $transitions {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            if {$edge ni $source_edges} continue
            set latency [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
            if {[llength $best] && ($side eq "max" ? $latency <= [lindex $best 0] : $latency >= [lindex $best 0])} continue
            set pins {}
            if {$trace} {
                set pins [$path pins]
            }
            set best [list $latency $transition $edge $pins]
        }
        $paths finish
    }
    return $best
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e3}]
}

# Late less early arrival at a pin of the tree, from one source edge. A pin
# reached at both transitions from that edge has no single common path, so
# it is an error rather than a guess.
proc node_pessimism {pin clock_name edge} {
    set late_rise [clock_arrival $pin $clock_name max rise $edge]
    set late_fall [clock_arrival $pin $clock_name max fall $edge]
    if {[llength $late_rise] && [llength $late_fall]} {
        error "[get_full_name $pin] is reached at both transitions from the $edge edge of $clock_name"
    }
    set transition [expr {[llength $late_rise] ? "rise" : "fall"}]
    set late [lindex [concat $late_rise $late_fall] 0]
    set early [lindex [clock_arrival $pin $clock_name min $transition $edge] 0]
    if {![finite $late] || ![finite $early]} {
        error "[get_full_name $pin] has no arrival of $clock_name"
    }
    return [expr {$late - $early}]
}
