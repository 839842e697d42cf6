# Global placement, timing driven
source flow/load.tcl
read_db $build/4_pdn.odb
read_sdc $sdc_func

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -timing_driven -routability_driven -density $place_density
source flow/stitch.tcl
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_design_area
write_db $build/5_gpl.odb
