# Diodes at the hardened blocks' edges
#
# The SRAMs' abstracts give each pin only a partial metal area and gate
# area, so check_antennas and repair_antennas judge a net across a macro's
# edge without the macro's own wires and gates. On the GDS, with the metal
# and gates inside the macros counted and a driver or diode counted only
# from the metal that joins it, nets into SRAM address pins stood over the
# antenna ratio limit of the technology LEF (200) on Metal2 and Metal3 after
# a clean check_antennas. An SRAM's own wire takes up to 41% of that limit,
# and repair_antennas leaves some of these nets even with -ratio_margin 45.
#
# So each signal input of a macro gets a diode (antenna_cell) beside it, in
# the nearest row outside the macro's halo on the side that the pin faces,
# and each gate input that a macro output drives gets a diode beside its
# cell. A net that a repair splits keeps the diode on one side only, so the
# procedure adds only what is missing and is called again after each step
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

# A diode that stands within this distance (um, centre to pin) serves the
# pin. Legalization takes a diode to the nearest free site: in a trial on
# release 1.2's placement (run r5's 6_dpl) it took the diodes of the north
# banks' data inputs, whose rows below are full, up to 39 um from their
# pins and those of gates up to 30 um from their pins, so the reaches are
# wider than that, lest each call add diodes beside the last ones.
set diode_reach_macro 45.0
set diode_reach_gate 30.0

proc diode_row_at {y facing} {
    # nearest row on the side that the pin faces, clear of y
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

proc diode_new {net x y orient} {
    global antenna_cell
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
    return $inst
}
set macro_diode_index 0

# Adds the missing diodes and returns how many it added; the caller
# legalizes them (detailed_placement) and connects their supplies
# (global_connect).
proc macro_diodes {label} {
    global antenna_cell tie_high tie_low macro_halo diode_reach_macro diode_reach_gate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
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
                if {[diode_nearest $net $px $py] <= $diode_reach_macro} continue
                # the side that the pin faces
                set facing [expr {$py - [$box yMin] < [$box yMax] - $py ? "down" : "up"}]
                set row [expr {$facing eq "down"
                    ? [diode_row_at [expr {[$box yMin] - $halo}] down]
                    : [diode_row_at [expr {[$box yMax] + $halo}] up]}]
                if {$row eq "NULL"} {
                    error "macro_diodes: no row beside [$macro getName]/[[$iterm getMTerm] getName]"
                }
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set x [expr {$px - [[[ord::get_db] findMaster $antenna_cell] getWidth] / 2}]
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
                diode_new $net $x [$row_box yMin] [$row getOrient]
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
                    if {[diode_nearest $net $lx $ly] <= $diode_reach_gate} continue
                    # beside the gate, in its row; legalization finds the site
                    lassign [$inst getLocation] x y
                    diode_new $net [expr {$x + [$master getWidth]}] $y [$inst getOrient]
                    incr at_gates
                }
            }
        }
    }
    puts "macro_diodes $label: $at_inputs at macro inputs, $at_gates at gates that macros drive;\
        left: $tied tied inputs, $clocks clock inputs"
    return [expr {$at_inputs + $at_gates}]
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
