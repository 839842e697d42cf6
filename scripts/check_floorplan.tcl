# Placed design against the floorplan and scan targets
# usage: openroad -exit scripts/check_floorplan.tcl   (BUILD and THREADS from make; ODB optional)
source flow/load.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_dpl.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# targets: outline from 53% starting utilization, and a placed ceiling for
# routing on Metal2 to Metal5
set start_utilization 53.0
set max_utilization 68.0
# Release 2.0 raises the ceiling by its spare cells' share (flow/settings_v2.tcl).
if {[info exists utilization_ceiling]} {
    set max_utilization $utilization_ceiling
}
# Release 1.2 raises it by make's UTILIZATION_CEILING (mk/r12.mk, with its
# reason there), since its settings overlay is an input of every stage.
if {[info exists ::env(UTILIZATION_CEILING)] && $::env(UTILIZATION_CEILING) ne ""} {
    if {![string is double -strict $::env(UTILIZATION_CEILING)]} {
        error "check_floorplan: UTILIZATION_CEILING '$::env(UTILIZATION_CEILING)' is no number"
    }
    set max_utilization $::env(UTILIZATION_CEILING)
}

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.6) < 0.005}] outline "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $ratio]"

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $max_utilization}] utilization \
    "[format %.1f $utilization]% placed (cells [format %.0f $cell_area] um2, SRAM [format %.0f $macro_area] um2), at most $max_utilization%"

# The outline is set from the synthesized cells (ABC buffers left out) and the
# SRAMs, so read the synthesis report rather than the placed cells.
proc synthesized_area {file} {
    set area_sum 0.0
    set report [open $file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s+\d+\s+([0-9.eE+]+)\s+sg13g2_} $line -> area]} {
            set area_sum [expr {$area_sum + $area}]
        }
    }
    close $report
    return $area_sum
}
set synth_area [synthesized_area $build/synth_stat_nobuf.txt]
set start [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
# A release whose RTL grows after freeze keeps the frozen outline (release
# 1.2), so OUTLINE_SYNTHESIS names the frozen synthesis that set it: that
# one is judged, and the release's own start is reported beside it.
if {[info exists ::env(OUTLINE_SYNTHESIS)]} {
    set outline_area [synthesized_area $::env(OUTLINE_SYNTHESIS)]
    set outline_start [expr {100.0 * ($outline_area + $macro_area) / $core_area}]
    verdict [expr {$synth_area > 0 && $outline_area > 0 && abs($outline_start - $start_utilization) <= 1.0}] start-utilization \
        "[format %.1f $outline_start]% for the synthesis that set the outline ([format %.0f $outline_area] um2 and SRAM), target $start_utilization%; this synthesis [format %.1f $start]% ([format %.0f $synth_area] um2), reported"
} else {
    verdict [expr {$synth_area > 0 && abs($start - $start_utilization) <= 1.0}] start-utilization \
        "[format %.1f $start]% (synthesized cells [format %.0f $synth_area] um2 and SRAM), target $start_utilization%"
}

# macros: legal, on the grid, apart
set grid [$tech getManufacturingGrid]
set legal 1
set detail "[llength $macros] macros inside the core, on the grid, apart"
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        set legal 0
        set detail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set legal 0
        set detail "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        set legal 0
        set detail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
            && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            set legal 0
            set detail "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict [expr {$legal && [llength $macros] == 8}] macros $detail

# macro orientation and arrangement
proc macro_by_index {masters pattern index} {
    global macros
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $masters && [string match $pattern [$inst getName]]
            && [regexp {\\?\[(\d+)\\?\]} [$inst getName] -> found] && $found == $index} {
            return $inst
        }
    }
    return NULL
}

set problems {}
set ref_w [[[ord::get_db] findMaster $ref_master] getWidth]
set north_gap_lx [$core xMin]
set north_gap_ux [$core xMax]
set south_gap_ux [$core xMax]
dict for {index place} $ref_banks {
    lassign $place row slot orient
    lassign $slot end position
    set inst [macro_by_index $ref_master $ref_pattern $index]
    if {$inst eq "NULL"} {
        lappend problems "reference bank $index missing"
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend problems "bank $index is [$inst getOrient], expected $orient"
    }
    if {$row eq "north" && [um [expr {[$core yMax] - [$box yMax]}]] > 5.0} {
        lappend problems "bank $index is not against the north edge"
    }
    if {$row eq "south" && [um [expr {[$box yMin] - [$core yMin]}]] > 5.0} {
        lappend problems "bank $index is not against the south edge"
    }
    if {$end eq "west"} {
        set offset [expr {[$box xMin] - [$core xMin]}]
    } else {
        set offset [expr {[$core xMax] - [$box xMax]}]
    }
    if {abs([um $offset] - $position * ([um $ref_w] + $ref_bank_spacing)) > 2.0} {
        lappend problems "bank $index is not in slot $position from the $end end"
    }
    if {$row eq "north" && $end eq "west"} {
        set north_gap_lx [expr {max($north_gap_lx, [$box xMax])}]
    } elseif {$row eq "north"} {
        set north_gap_ux [expr {min($north_gap_ux, [$box xMin])}]
    } else {
        set south_gap_ux [expr {min($south_gap_ux, [$box xMin])}]
    }
}
set src_levels {}
dict for {index place} $src_slots {
    lassign $place level orient
    set inst [macro_by_index $src_master $src_pattern $index]
    if {$inst eq "NULL"} {
        lappend problems "source SRAM $index missing"
        continue
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "source SRAM $index is [$inst getOrient], expected $orient"
    }
    if {[um [expr {[[$inst getBBox] xMin] - [$core xMin]}]] > 5.0} {
        lappend problems "source SRAM $index is not at the west edge"
    }
    dict set src_levels $level [[$inst getBBox] yMin]
}
if {[dict size $src_levels] == 2 && [dict get $src_levels upper] <= [dict get $src_levels lower]} {
    lappend problems "source pair is upside down"
}
set arranged [expr {![llength $problems]}]
set detail [expr {$arranged ? "reference banks and source pair as planned" : [join [lrange $problems 0 3] ", "]}]
verdict $arranged arrangement $detail

# keep-outs: no cell within the halo of a macro
set intruders 0
set example ""
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            set example "[$inst getName] near [$macro getName]"
        }
    }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro $example"

# pin sides
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set sides {w_* left n_* top e_* right apb_* bottom mt_* bottom scan_* bottom
    test_mode bottom rst_n bottom presetn bottom pclk bottom clk bottom}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq "" || [llength [$bterm getBPins]] == 0 || [edge_of $bterm] ne $expected} {
        lappend misplaced $name
    }
}
verdict [expr {![llength $misplaced]}] pin-sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Every port is still there. On run n2 the shared-tie step destroyed the
# nets of eight constant outputs and their ports with them.
set port_counts {left 67 top 77 right 67 bottom 250}
set found_counts {left 0 top 0 right 0 bottom 0 inside 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    dict incr found_counts [edge_of $bterm]
}
set counts_ok 1
dict for {side count} $port_counts {
    if {[dict get $found_counts $side] != $count} {
        set counts_ok 0
    }
}
verdict $counts_ok ports "signal pins by edge $found_counts, expected $port_counts"

set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set west_end [expr {[$core xMin] + round(50 * $dbu)}]
verdict [expr {[$clk_box xMax] <= $west_end}] clock-pin "clk at x = [um [$clk_box xMin]] um on the south edge"

set north_off 0
set south_off 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match n_* $name] && ([$box xMin] < $north_gap_lx || [$box xMax] > $north_gap_ux)} {
        incr north_off
    }
    if {[edge_of $bterm] eq "bottom" && [$box xMax] > $south_gap_ux} {
        incr south_off
    }
}
verdict [expr {$north_off == 0}] north-pins "$north_off north pins outside the north gap ([um $north_gap_lx] to [um $north_gap_ux] um)"
verdict [expr {$south_off == 0}] south-pins "$south_off south pins east of the south gap (ends at [um $south_gap_ux] um)"

# routing layers: signals up to Metal5, supplies only on the top metals
set top_signal [[$tech findLayer $max_route_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_pins
            }
        }
    }
}
set signal_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
        incr signal_straps
    }
}
verdict [expr {$max_route_layer eq "Metal5" && $high_pins == 0 && $signal_straps == 0}] routing-layers \
    "signals $min_route_layer to $max_route_layer, $high_pins pins above, $signal_straps signal nets with straps"

# supplies
set loose 0
set example ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {$loose == 0}] supply-pins "$loose supply pins unconnected $example"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                        incr pins
                    }
                }
            }
        }
    }
    set grid_ok [expr {$net ne "NULL" && ![catch {check_power_grid -net $name}]}]
    verdict [expr {$grid_ok && $pins > 0}] grid-$name "$pins block pins on TopMetal2, grid [expr {$grid_ok ? "connected" : "broken"}]"
}

# scan: every flop swapped and on one of the chains
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # Spare flops stay out of the chains; the spare check counts them.
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* $name]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] scan-swap "[dict size $scan_flops] scan flops, $plain plain"

# Port buffers may stand at either end of a chain, so the walk passes through them.
proc through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[through_buffers [$output getNet]]
                }
            }
        }
    }
    return $nets
}

set lengths {}
set chain_ok 1
set detail ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        set chain_ok 0
        set detail "chain $chain has no ports"
        lappend lengths 0
        continue
    }
    set net [$scan_in getNet]
    set end_net [$scan_out getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set reach [through_buffers $net]
        if {$end_net in $reach} {
            set ended 1
            break
        }
        set next "NULL"
        foreach candidate $reach {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] ne "SCD"} continue
                set inst [$iterm getInst]
                if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]] == 0} {
                    dict set scan_flops [$inst getName] 1
                    set next [[$inst findITerm Q] getNet]
                    set last [$inst getName]
                    incr length
                    break
                }
            }
            if {$next ne "NULL"} break
        }
        set net $next
    }
    if {!$ended || $length == 0} {
        set chain_ok 0
        set detail "chain $chain is broken after $length flops"
    } elseif {[string match $scan_end_excluded $last]} {
        set chain_ok 0
        set detail "chain $chain ends on $last"
    }
    lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$chain_ok && $unchained} {
    set chain_ok 0
    set detail "$unchained scan flops on no chain"
}
if {$chain_ok && $longest > 1.02 * $shortest} {
    set chain_ok 0
    set detail "lengths $shortest to $longest differ by more than 2%"
}
verdict $chain_ok scan-chains "lengths $lengths $detail"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
