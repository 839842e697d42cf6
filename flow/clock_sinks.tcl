# Clock sinks as the own clock report counts them, on one clock: every
# register clock pin (sg13g2_sdf*, sg13g2_df*), every SRAM clock pin (A_CLK)
# and every clock gate's clock pin (kind gate, which the report lists apart).
# Each entry is {latency pin kind instance}: the latency is midway between
# the early and late arrival, so that the derates do not count, the pin is
# its full name and the instance the database's name. The clock report
# (scripts/clock_report.tcl) judges insertion and skew on these, and the
# kit ECO (flow/kit_eco.tcl) lists from them the SRAM clock pins to tap
# later.
proc clock_sink_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc clock_sinks {clock_name} {
    set entries {}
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
        set on_clock 0
        foreach found [get_property $pin clocks] {
            if {[get_name $found] eq $clock_name} {
                set on_clock 1
            }
        }
        if {!$on_clock} continue
        lappend entries [list [clock_sink_latency $pin] [get_full_name $pin] $kind [$inst getName]]
    }
    return $entries
}
