# Hold buffer area as a share of the standard-cell area
# usage: ODB=file openroad -exit scripts/hold_buffers.tcl
set limit_percent 8.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The resizer names every buffer that it adds for hold hold<N>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters [$master getName]
    }
}
if {$cell_area == 0} {
    puts "FAIL hold-buffers: no cells in $::env(ODB)"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d (%s), %.0f um2 of %.0f um2 cell area" $hold_count $masters $hold_area $cell_area]
if {$share >= $limit_percent} {
    puts [format "FAIL hold-buffers: %.2f%% of cell area, limit %.1f%%" $share $limit_percent]
    exit 1
}
puts [format "PASS hold-buffers: %.2f%% of cell area, limit %.1f%%" $share $limit_percent]
exit 0
