# Pin list of a floorplan: one line per pin box, "port layer x1 y1 x2 y2" in
# um, ports in name order. flow/pins_1x.txt is this list of the 1.x
# floorplan (make pin-list), which the reimplementations of the block place
# their pins from (pin_list in flow/settings.tcl).
# usage: ODB=file OUT=file openroad -no_init -exit scripts/pin_list.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "# Pins of the 1.x floorplan ($::env(ODB)), written by"
puts $out "# scripts/pin_list.tcl (make pin-list): port layer x1 y1 x2 y2 in um"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set boxes 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            incr boxes
        }
    }
    if {$boxes != 1} {
        error "pin_list: [$bterm getName] has $boxes placed pin boxes, not one"
    }
    incr count
}
close $out
puts "pin_list: $count pins"
