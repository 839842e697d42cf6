# Port budgets' reference registers and the worst slack, by the order in
# which a session reads the SDC and the extraction
# usage: ODB=file SPEF=prefix MODE=func|shift|capture CORNERS="slow [fast]"
#        ORDER=sdc_first|spef_first openroad -exit scripts/port_reference.tcl
# (SPEF names the prefix of PREFIX_slow.spef and PREFIX_fast.spef)
source flow/settings.tcl
set sdc_capture constraints/capture.sdc
set mode $::env(MODE)
set order $::env(ORDER)
set session_corners $::env(CORNERS)
if {$order ni {sdc_first spef_first}} {
    error "port_reference: ORDER is sdc_first or spef_first, not $order"
}
define_corners {*}$session_corners
foreach corner $session_corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
proc read_extraction {} {
    foreach corner $::session_corners {
        read_spef -corner $corner $::env(SPEF)_$corner.spef
    }
}
if {$order eq "spef_first"} {
    read_extraction
}
read_sdc [set sdc_$mode]
read_extraction

set chosen [lsort [array names ::clock_arrival::chosen]]
if {![llength $chosen]} {
    error "port_reference: the SDC chose no reference register"
}
foreach key $chosen {
    lassign [split $key ,] clock pin
    puts "port-reference $mode $order {$session_corners}: $clock at $pin"
}
# the worst slack over every path group, and over paths from input ports
# and to output ports, at each corner
proc worst_end {corner side args} {
    set worst ""
    foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "port_reference: no $side path at $corner $args"
    }
    return [format "%.4f ns at %s" [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
        lappend data_inputs $port
    }
}
foreach corner $session_corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts "port-reference $mode $order {$session_corners}: $corner $check [worst_end $corner $side]"
        puts "port-reference $mode $order {$session_corners}: $corner $check from inputs [worst_end $corner $side -from $data_inputs]"
        puts "port-reference $mode $order {$session_corners}: $corner $check to outputs [worst_end $corner $side -to [all_outputs]]"
    }
}
