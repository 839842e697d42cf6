# Detailed route and antennas
source flow/load.tcl
read_db $build/8_grt.odb

if {![grt::have_routes]} {
    error "drt: 8_grt.odb holds no global routes"
}

set drt_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build/9_drt_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$drt_args

# antennas
# Each repair reroutes from the first passes, so the rounds are few.
set round 0
while {[check_antennas -report_file $build/9_drt_antenna.rpt] && $round < $drt_antenna_rounds} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$drt_args
    incr round
}
check_placement -verbose

set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/9_drt_antenna.rpt]
report_design_area

# run summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wire_length [$wire getLength]
    }
}
set summary [open $build/9_drt.txt w]
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_rounds $round"
puts $summary "wire_length_um [expr {$wire_length / $dbu}]"
close $summary

write_db $build/9_drt.odb
