# Electrical repair and detailed placement
source flow/load.tcl
read_db $build/5_gpl.odb
read_sdc $sdc_func

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# The scan controls are held by case analysis in each mode, and the repair
# tools leave such nets alone, so scan_en would keep one driver for every
# flop. We lift the case analysis for port buffering and repair only.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# run summary
set block [ord::get_db_block]
lassign [cell_summary] cell_area hold_area banned
set summary [open $build/6_dpl.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "banned_cells $banned"
close $summary

write_db $build/6_dpl.odb
