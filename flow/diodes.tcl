# Diodes at the hardened blocks' edges
#
# The SRAMs' abstracts give each pin only a partial metal area and gate
# area, so check_antennas and repair_antennas judge a net across a macro's
# edge without the macro's own wires and gates. On the GDS, with the metal
# and gates inside the macros counted and a driver or diode counted only
# from the metal that joins it, nets into SRAM address pins stood over the
# antenna ratio limit of the technology LEF (200) on Metal2 and Metal3 after
# a clean check_antennas. An SRAM's own wire takes up to 41% of that limit,
# which repair_antennas does not see, so a margin on its ratio does not
# cover it.
#
# So each signal input of a macro gets a diode (antenna_cell) beside it, at
# the nearest free site on the side that the pin faces, and each gate input
# that a macro output drives gets a diode at the free site nearest to it. A
# net that a repair splits keeps the diode on one side only, so the
# procedure adds only what is missing, removes a diode whose net has lost
# its macro pin, and is called again after each step
# that may move loads between nets: in the global-route stage before the
# first route and after the repairs, and in each round of the closure and
# kit-update ECOs ahead of legalization (their reroute takes every net whose
# pins changed).
#
# Left without a diode, each with its reason:
# - inputs tied by a tie cell: the tie cells are shared within 20 um bins
#   (flow/place_detail.tcl), so their driver stands beside the pins;
# - clock inputs (A_CLK, nets of signal type CLOCK): each is a leaf of the
#   clock tree, and a diode there would be a load on the tree that the
#   clock reports and sign-off's clock group count as a sink.
# The kit's antenna deck in its strict form on the final GDS (make
# antenna-strict) is the check of what this leaves.

# A diode on the pin's net within this distance (um, centre to pin) serves
# the pin, and a new one goes to the nearest free site within it. Where no
# site is free that near, a diode within twice the distance serves, and a
# new one goes within twice it: on run r5's placement three gate pins had no
# free site within 20 um.
set diode_reach_macro 40.0
set diode_reach_gate 20.0

proc diode_net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# distance in um from (x, y) in dbu to the nearest diode on the net
proc diode_nearest {net x y} {
    global antenna_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best 1e9
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best [expr {min($best, (abs($cx - $x) + abs($cy - $y)) / $dbu)}]
    }
    return $best
}

# Free sites: the row segments, and for each row height the cells' spans
# in it, sorted. A diode put only near its pin is moved by legalization: on
# release 1.2's global route the hold buffers beside the SRAM data pins
# filled the rows there, and each later call found the last diodes out of
# reach and added more (run r5's first start). So a diode goes straight to
# a free site.
proc diode_sites {} {
    global diode_rows diode_spans
    set block [ord::get_db_block]
    set diode_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend diode_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
            [[$row getSite] getWidth] [$row getOrient]]
    }
    array unset diode_spans
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        lappend diode_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach y [array names diode_spans] {
        set diode_spans($y) [lsort -integer -index 0 $diode_spans($y)]
    }
}

# The free site nearest (tx, ty) within reach (dbu, centre to target) in
# the rows below y_limit (side down), above it (up) or anywhere (any).
# Returns {x y orient distance}, or {} when no site is free.
proc diode_spot {tx ty reach side y_limit} {
    global diode_rows diode_spans antenna_cell
    set width [[[ord::get_db] findMaster $antenna_cell] getWidth]
    set best {}
    foreach row $diode_rows {
        lassign $row y0 y1 x0 x1 site orient
        if {$side eq "down" && $y1 > $y_limit} continue
        if {$side eq "up" && $y0 < $y_limit} continue
        set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
        if {$dy > $reach || $x1 < $tx - $reach || $x0 > $tx + $reach} continue
        if {[llength $best] && $dy >= [lindex $best 3]} continue
        set spans [expr {[info exists diode_spans($y0)] ? $diode_spans($y0) : {}}]
        set free $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span s0 s1
            if {$s1 <= $free} continue
            set g0 $free
            set g1 [expr {min($s0, $x1)}]
            set free [expr {max($free, $s1)}]
            if {$g1 < $tx - $reach - $width} continue
            if {$g0 > $tx + $reach} break
            if {$g1 - $g0 < $width} continue
            set x [expr {min(max($tx - $width / 2, $g0), $g1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            if {$x < $g0} {
                incr x $site
            }
            if {$x + $width > $g1} continue
            set distance [expr {abs($x + $width / 2.0 - $tx) + $dy}]
            if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 3])} {
                set best [list $x $y0 $orient $distance]
            }
        }
    }
    return $best
}

proc diode_new {net spot} {
    global antenna_cell diode_spans
    lassign $spot x y orient
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_cell]
    while {[$block findInst "macro_diode_$::macro_diode_index"] ne "NULL"} {
        incr ::macro_diode_index
    }
    set inst [odb::dbInst_create $block $master "macro_diode_$::macro_diode_index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set box [$inst getBBox]
    lappend diode_spans($y) [list [$box xMin] [$box xMax]]
    set diode_spans($y) [lsort -integer -index 0 $diode_spans($y)]
    return $inst
}
set macro_diode_index 0

# A diode of this procedure whose net has lost its macro pin (a repair put a
# buffer between them) serves nothing, and is removed.
proc diode_orphans {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match macro_diode_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        set serves 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set serves 1
                    break
                }
            }
        }
        if {!$serves} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Adds the missing diodes and returns how many it added; the caller
# legalizes them (detailed_placement) and connects their supplies
# (global_connect).
proc macro_diodes {label} {
    global antenna_cell tie_high tie_low diode_reach_macro diode_reach_gate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_macro [expr {round($diode_reach_macro * $dbu)}]
    set reach_gate [expr {round($diode_reach_gate * $dbu)}]
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set removed [diode_orphans]
    diode_sites
    set full {}
    set beyond 0
    set at_inputs 0
    set at_gates 0
    set tied 0
    set clocks 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok px py
            if {!$ok} {
                error "macro_diodes: no shape for [$macro getName]/[[$iterm getMTerm] getName]"
            }
            if {[$iterm isInputSignal]} {
                if {[diode_net_driver_master $net] in $ties} {
                    incr tied
                    continue
                }
                if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A_CLK"} {
                    incr clocks
                    continue
                }
                set nearest [diode_nearest $net $px $py]
                if {$nearest <= $diode_reach_macro} continue
                # rows on the side that the pin faces
                if {$py - [$box yMin] < [$box yMax] - $py} {
                    set side down
                    set limit [$box yMin]
                } else {
                    set side up
                    set limit [$box yMax]
                }
                set spot [diode_spot $px $py $reach_macro $side $limit]
                if {![llength $spot]} {
                    if {$nearest <= 2 * $diode_reach_macro} continue
                    set spot [diode_spot $px $py [expr {2 * $reach_macro}] $side $limit]
                    incr beyond [expr {[llength $spot] > 0}]
                }
                if {![llength $spot]} {
                    lappend full "[$macro getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                diode_new $net $spot
                incr at_inputs
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $antenna_cell} continue
                    lassign [$load getAvgXY] ok lx ly
                    if {!$ok} {
                        error "macro_diodes: no shape for [$inst getName]/[[$load getMTerm] getName]"
                    }
                    set nearest [diode_nearest $net $lx $ly]
                    if {$nearest <= $diode_reach_gate} continue
                    set spot [diode_spot $lx $ly $reach_gate any 0]
                    if {![llength $spot]} {
                        if {$nearest <= 2 * $diode_reach_gate} continue
                        set spot [diode_spot $lx $ly [expr {2 * $reach_gate}] any 0]
                        incr beyond [expr {[llength $spot] > 0}]
                    }
                    if {![llength $spot]} {
                        lappend full "[$inst getName]/[[$load getMTerm] getName]"
                        continue
                    }
                    diode_new $net $spot
                    incr at_gates
                }
            }
        }
    }
    puts "macro_diodes $label: $at_inputs at macro inputs, $at_gates at gates that macros drive,\
        $removed removed from nets without a macro pin, $beyond of them beyond reach;\
        left: $tied tied inputs, $clocks clock inputs"
    # A pin with no free site within reach is an error, not a skip.
    if {[llength $full]} {
        error "macro_diodes $label: no free site within twice the reach for [llength $full] pins: [lrange $full 0 9]"
    }
    return [expr {$at_inputs + $at_gates + $removed}]
}

# diodes of this procedure in the block
proc macro_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_diode_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}
