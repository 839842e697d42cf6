# Global route, antenna repair and timing on global-route parasitics
source flow/load.tcl
source flow/eco_lib.tcl
source flow/diodes.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use_cells

set_flow_rc

# diodes at the SRAMs' edges (flow/diodes.tcl), before the first route; the
# repairs below may split their nets, so each incremental route adds any
# that went missing
if {[macro_diodes grt]} {
    detailed_placement
    global_connect
}

# global route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach step {"" _design _timing _antenna _final} {
    file delete $build/8_grt_congestion$step.rpt
}
global_route -congestion_iterations $grt_iterations -congestion_report_file $build/8_grt_congestion.rpt \
    -allow_congestion -verbose
# Every global_route call sets the router's congestion rule anew, and the
# repairs below route their new nets incrementally under the last one. In
# run w3 the hold repair stopped the stage that way (GRT-0232) at the south
# gap's corner, so 2.0's incremental routes keep -allow_congestion
# (grt_incremental_flags) and leave the overflow to detailed routing.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics
# As after the tree, the scan controls leave case analysis for the
# electrical repair only.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
global_route -start_incremental {*}$grt_incremental_flags
macro_diodes grt_design
detailed_placement
global_route -end_incremental {*}$grt_incremental_flags -congestion_report_file $build/8_grt_congestion_design.rpt

estimate_parasitics -global_routing
# Setup is repaired by sizing, pin swaps and cloning only. Buffering leaves
# chains of one-load rebuffer cells, and removing them here is not possible:
# in run f5 remove_buffers after global routing stopped the stage with a
# segmentation fault in GlobalRouter::removeNet, and in run f6 repair_timing
# inside an incremental global route stopped with GRT-0229.
repair_timing -setup -setup_margin 0.0 -skip_buffering
# Hold of the data inputs on clk (grt_port_hold_margin; none in 1.x)
# A path from an input to its register is timed against the register's own
# clock arrival, so it moves with the whole tree above that register. On
# r3 the SRAM test port's registers were repaired here to 0.05 ns of hold,
# and on the extracted layout their clock came 0.10 ns later at the fast
# corner (the clock mean of the inputs' reference 0.02 ns): 0.048 ns of
# hold was missing, and the closure ECO's hold buffers on those nets could
# not be routed again through the chimney. For the repair the inputs' least
# delay is lowered by the margin, and the buffers that it adds move beside
# their loads (flow/eco_lib.tcl), out of the south gap.
if {$grt_port_hold_margin > 0} {
    set margin_ports {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk pclk rst_n presetn test_mode scan_en} || [string match apb_* $name]} continue
        lappend margin_ports $port
    }
    set_input_delay {*}$::on_clk -min [expr {-$grt_port_hold_margin}] $margin_ports
    set masters_before [cell_masters]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$grt_port_hold_margin > 0} {
    # the least input delay of these ports in constraints/func.sdc
    set_input_delay {*}$::on_clk -min 0.0 $margin_ports
    puts [format "global route: %d inputs with %.2f ns more hold, %d hold buffers beside their loads" \
        [llength $margin_ports] $grt_port_hold_margin [move_hold_buffers_to_loads $masters_before]]
}
global_route -start_incremental {*}$grt_incremental_flags
macro_diodes grt_timing
detailed_placement
global_route -end_incremental {*}$grt_incremental_flags -congestion_report_file $build/8_grt_congestion_timing.rpt

# antennas
# The antenna repair routes its diodes' nets itself, under its own flag
# (w3 stopped there with GRT-0232 too).
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin {*}$grt_incremental_flags
global_route -start_incremental {*}$grt_incremental_flags
macro_diodes grt_antenna
detailed_placement
global_route -end_incremental {*}$grt_incremental_flags -congestion_report_file $build/8_grt_congestion_antenna.rpt

# Electrical repair on the last global routes. Run f6, which had only the
# first repair above, ended the stage with 52 pins over the slew limit (up
# to 5 ns) on nets round the SRAM bank stack, and -2.5 ns of setup on one
# of them. The margins leave room for growth in detailed routing.
set grt_slew_margin 20
set grt_cap_margin 20
estimate_parasitics -global_routing
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental {*}$grt_incremental_flags
macro_diodes grt_final
detailed_placement
global_route -end_incremental {*}$grt_incremental_flags -congestion_report_file $build/8_grt_congestion_final.rpt
check_placement -verbose
global_connect
check_antennas -report_file $build/8_grt_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
write_db $build/8_grt.odb

# Derived corner of the kit update: 1.1 times the wire capacitance on
# Metal1 to Metal5, resistance unchanged. Its failing endpoints are the
# work list of the ECO.
set_flow_rc $update_cap_scale
estimate_parasitics -global_routing
set report [open $build/8_grt_cap110.rpt w]
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $report
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end >> $build/8_grt_cap110.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end >> $build/8_grt_cap110.rpt
puts "derived corner: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# run summary
# The router writes a congestion report only when some GCell overflows.
proc overflow_of {file} {
    set gcells 0
    set total 0
    if {![file exists $file]} {
        return [list 0 0]
    }
    set report [open $file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {overflow:(\d+)} $line -> overflow]} {
            incr gcells
            incr total $overflow
        }
    }
    close $report
    return [list $gcells $total]
}
lassign [overflow_of $build/8_grt_congestion.rpt] congested overflow
set overflow_after [lindex [overflow_of $build/8_grt_congestion_final.rpt] 1]
lassign [cell_summary] cell_area hold_area banned
set summary [open $build/8_grt.txt w]
puts $summary "setup_wns_ns [format %.3f $wns]"
puts $summary "setup_tns_ns [format %.3f $tns]"
puts $summary "hold_wns_ns [format %.3f $hold]"
puts $summary "overflow_gcells $congested"
puts $summary "overflow $overflow"
puts $summary "overflow_final $overflow_after"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $summary "banned_cells $banned"
puts $summary "macro_diodes [macro_diode_count]"
close $summary
