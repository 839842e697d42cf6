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

# A diode on the pin's net within this distance (um, centre to pin), or one
# put there for the pin, serves it. A new one goes to the nearest free site
# within the distance, else within twice it, else beside the pin for
# detailed placement to make room: on run r5's tree stage 29 gate pins had
# no free site within 40 um.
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

# Whether a diode on the net serves the pin: one put there for it
# (property "serves", kept wherever legalization took it), or any within
# reach (um) of (x, y) in dbu.
proc diode_serves {net pin x y reach} {
    global antenna_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        set serves [odb::dbStringProperty_find $inst serves]
        if {$serves ne "NULL" && [$serves getValue] eq $pin} {
            return 1
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {(abs($cx - $x) + abs($cy - $y)) / $dbu <= $reach} {
            return 1
        }
    }
    return 0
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

# Where no site is free within twice the reach: the nearest row segment on
# the pin's side that spans x, for detailed_placement to make room in.
proc diode_row_spot {tx ty side y_limit} {
    global diode_rows
    set best {}
    foreach row $diode_rows {
        lassign $row y0 y1 x0 x1 site orient
        if {$side eq "down" && $y1 > $y_limit} continue
        if {$side eq "up" && $y0 < $y_limit} continue
        if {$tx < $x0 || $tx > $x1} continue
        set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
        if {![llength $best] || $dy < [lindex $best 3]} {
            set x [expr {$x0 + (($tx - $x0) / $site) * $site}]
            set best [list $x $y0 $orient $dy]
        }
    }
    return $best
}

proc diode_new {net pin spot} {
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
    odb::dbStringProperty_create $inst serves $pin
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

# Adds the missing diodes, removes those cut off from their macro, and
# returns how many it added or removed; the caller legalizes the new ones
# (detailed_placement) and connects their supplies (global_connect).
proc macro_diodes {label} {
    global antenna_cell tie_high tie_low diode_reach_macro diode_reach_gate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_macro [expr {round($diode_reach_macro * $dbu)}]
    set reach_gate [expr {round($diode_reach_gate * $dbu)}]
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set removed [diode_orphans]
    diode_sites
    set count(inputs) 0
    set count(gates) 0
    set count(beyond) 0
    set count(legalized) 0
    set tied 0
    set clocks 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin "[$macro getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] ok px py
            if {!$ok} {
                error "macro_diodes: no shape for $pin"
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
                if {[diode_serves $net $pin $px $py $diode_reach_macro]} continue
                # rows on the side that the pin faces
                if {$py - [$box yMin] < [$box yMax] - $py} {
                    set side down
                    set limit [$box yMin]
                } else {
                    set side up
                    set limit [$box yMax]
                }
                diode_place $net $pin $px $py $reach_macro $side $limit [diode_row_spot $px $py $side $limit] count
                incr count(inputs)
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $antenna_cell} continue
                    set pin "[$inst getName]/[[$load getMTerm] getName]"
                    lassign [$load getAvgXY] ok lx ly
                    if {!$ok} {
                        error "macro_diodes: no shape for $pin"
                    }
                    if {[diode_serves $net $pin $lx $ly $diode_reach_gate]} continue
                    # beside the gate in its own row, for legalization
                    lassign [$inst getLocation] x y
                    set fallback [list [expr {$x + [$master getWidth]}] $y [$inst getOrient]]
                    diode_place $net $pin $lx $ly $reach_gate any 0 $fallback count
                    incr count(gates)
                }
            }
        }
    }
    puts "macro_diodes $label: $count(inputs) at macro inputs, $count(gates) at gates that macros drive\
        ($count(beyond) of them beyond the reach, $count(legalized) left to legalization),\
        $removed removed from nets without a macro pin; left: $tied tied inputs, $clocks clock inputs"
    return [expr {$count(inputs) + $count(gates) + $removed}]
}

# A new diode at the nearest free site within reach, else within twice it,
# else at the fallback spot, where detailed_placement makes room.
proc diode_place {net pin tx ty reach side limit fallback count_name} {
    upvar $count_name count
    set spot [diode_spot $tx $ty $reach $side $limit]
    if {![llength $spot]} {
        set spot [diode_spot $tx $ty [expr {2 * $reach}] $side $limit]
        if {[llength $spot]} {
            incr count(beyond)
        }
    }
    if {![llength $spot]} {
        if {![llength $fallback]} {
            error "macro_diodes: no row beside $pin"
        }
        set spot $fallback
        incr count(legalized)
    }
    diode_new $net $pin $spot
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
