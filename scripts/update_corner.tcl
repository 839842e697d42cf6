# Kit update's derived corner on the routed layout: slow corner, its
# extracted wire capacitance times 1.1, resistance unchanged
# usage: ODB=file SPEF=scaled.spef openroad -exit scripts/update_corner.tcl
source flow/settings.tcl
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
# SPEF, SDC, SPEF again: each port budget counts from the register nearest
# the mean arrival of the extracted tree (scripts/write_views.tcl)
read_spef $::env(SPEF)
read_sdc $sdc_func
read_spef $::env(SPEF)

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set misses 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr misses
}
puts [format "update-corner: setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $wns $tns $misses]
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
