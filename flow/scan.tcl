# Scan flop swap, ahead of the power grid
source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top
set_dont_use $dont_use_cells

# ABC's buffers go now, and repair buffers what placement needs.
remove_buffers

# Chains are stitched after global placement, by location.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Until the chains are stitched, each scan flop shifts its own output back
# in, so every scan pin is driven and no endpoint is left unconstrained.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    }
}

# cell count and area, SRAMs and ABC buffers left out
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr flops
    }
}
set report [open $build/2_scan.txt w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $flops"
close $report
report_design_area

write_db $build/2_scan.odb
