# Signal nets that join two or more pins and have no wire
# An incremental global route also reroutes the nets that the resizer made
# dirty, and takes their wires away, even where a trial move was taken back
# and no pin changed. In n5's last closure ECO round that left 21 nets of
# the interpolator without a wire, since no net's pins had changed and the
# detailed route was skipped.
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc require_all_wired {label} {
    set unwired [unwired_nets]
    if {[llength $unwired]} {
        error "$label: [llength $unwired] nets without a wire, such as [lrange $unwired 0 4]"
    }
}
