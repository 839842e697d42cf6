# Hold in scan capture at one corner, clk and the APB flops as one clock
# usage: ODB=file CORNER=slow|fast [SPEF=file] openroad -exit scripts/capture_hold.tcl
source flow/settings.tcl
set corner $::env(CORNER)
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
    # SPEF, SDC, SPEF again: each port budget counts from the register
    # nearest the mean arrival of the extracted tree (scripts/write_views.tcl)
    read_spef $::env(SPEF)
    read_sdc constraints/capture.sdc
    read_spef $::env(SPEF)
} else {
    read_sdc constraints/capture.sdc
    set_flow_rc 1.0 $corner
    estimate_parasitics -placement
}

set apb_flops [get_cells -quiet apb.*]
report_checks -path_delay min -group_path_count 5 -digits 3
report_checks -path_delay min -to $apb_flops -group_path_count 5 -digits 3
report_checks -path_delay min -from $apb_flops -group_path_count 5 -digits 3

set worst [sta::worst_slack -min]
set misses 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr misses
}
if {$worst < 0} {
    puts [format "FAIL capture-hold-%s: worst hold %.3f ns, %d endpoints below zero" $corner $worst $misses]
    exit 1
}
puts [format "PASS capture-hold-%s: worst hold %.3f ns" $corner $worst]
exit 0
