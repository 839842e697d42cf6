# Global placement, timing driven
source flow/load.tcl
read_db $build/4_pdn.odb
read_sdc $sdc_func

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Read-data registers at their SRAM pins
# A SRAM's clock-to-output takes 5.2 to 5.4 ns of the 7.407 ns cycle, so
# the register and its hold multiplexer must sit at the pin. Left to the
# placer they follow their loads into the band, up to a millimetre away.
# They are put in the rows just outside the macro's halo, below the pin,
# held there through global placement and then legalized with the rest.
proc read_path_cells {net depth} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match sg13g2_sdf* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend cells $inst
            }
            continue
        }
        if {$depth == 0} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[read_path_cells [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $cells
}

proc row_at {y facing} {
    # nearest row whose cells clear the halo, on the side that the pins face
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$facing eq "down" && [$box yMax] <= $y} {
            if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} {
                set best $row
            }
        } elseif {$facing eq "up" && [$box yMin] >= $y} {
            if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
                set best $row
            }
        }
    }
    return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round(($macro_halo + 1.0) * $dbu)}]
set pinned {}
set skipped 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing [expr {[$macro getOrient] eq "MX" ? "up" : "down"}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set cells [lsort -unique [read_path_cells [$iterm getNet] 2]]
        if {![llength $cells] || [llength $cells] > 4} {
            incr skipped
            continue
        }
        if {$facing eq "down"} {
            set row [row_at [expr {[$box yMin] - $halo_dbu}] down]
        } else {
            set row [row_at [expr {[$box yMax] + $halo_dbu}] up]
        }
        set row_box [$row getBBox]
        foreach inst $cells {
            if {[dict exists $pinned [$inst getName]]} continue
            set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
            set site [[$row getSite] getWidth]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            dict set pinned [$inst getName] $inst
        }
    }
}
puts "read-data cells pinned: [dict size $pinned], pins skipped: $skipped"

# Spare cells stand fixed before the placer spreads the logic (release 2.0).
if {$spare_clusters > 0} {
    source flow/spares.tcl
}

# Keep-outs of partial density (release 1.2). They hold for global
# placement only: detailed placement takes a blockage as full, so it would
# empty the keep-out and pile the port buffers that come later against its
# edge. They are removed once the placer has spread the logic.
set blockages_before [[ord::get_db_block] getBlockages]
foreach keepout $pin_keepouts {
    lassign $keepout x1 y1 x2 y2 density
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
}

global_placement -timing_driven -routability_driven -density $place_density
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[lsearch -exact $blockages_before $blockage] < 0} {
        odb::dbBlockage_destroy $blockage
    }
}
dict for {name inst} $pinned {
    $inst setPlacementStatus PLACED
}
source flow/stitch.tcl
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_design_area
write_db $build/5_gpl.odb
