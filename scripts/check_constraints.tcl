# Placed design against one mode's SDC: every name matches, every endpoint is timed
# usage: MODE=func|shift [SDC=file] openroad -exit scripts/check_constraints.tcl
source flow/load.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_dpl.odb"}]
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [set sdc_$mode]}]
read_db $odb

# OpenSTA only warns when a name matches nothing, so we collect its warnings.
rename ::sta::sta_warn ::sta::sta_warn_reported
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

set failures 0
foreach warning $::sdc_warnings {
    puts "FAIL sdc-$mode: $warning"
    incr failures
}
if {![llength $::sdc_warnings]} {
    puts "PASS sdc-$mode: every name in $sdc matches"
}

# An endpoint held only by a set_max_delay from an asynchronous input
# counts as constrained, as in sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set open_endpoints {}
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
        if {[$path_end is_path_delay]} {
            set bounded 1
        }
    }
    if {!$bounded} {
        lappend open_endpoints $name
    }
}
if {[llength $open_endpoints]} {
    puts "FAIL endpoints-$mode: [llength $open_endpoints] unconstrained, [lrange $open_endpoints 0 9]"
    incr failures
} else {
    puts "PASS endpoints-$mode: no unconstrained endpoint"
}

puts "constraint check ($mode): $failures failed"
exit [expr {$failures ? 1 : 0}]
