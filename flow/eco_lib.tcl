# Procedures that the closure ECO (flow/eco.tcl) and the kit-update ECO
# (flow/kit_eco.tcl) share: net and cell signatures, locks around
# legalization, the electrical report and sizing up by one strength.

# Each signal net's pins and their places, so that only the nets that a
# repair touches lose their wires.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# each cell's master, by name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that kept their master since `masters` was taken are LOCKED while a
# step legalizes, so that only new and resized cells move and the other
# nets keep their wires. unlock_cells sets them PLACED again.
proc lock_unchanged {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Pins over the slew or capacitance limit, as the report names them (without
# the database's escapes). A line that names a violation but cannot be read
# stops the ECO.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unparsed line in the electrical report: $line"
        }
    }
    return [lsort -unique $pins]
}

# the output pin that drives an instance pin's net, or NULL
proc net_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return NULL
}

# The next stronger size of a cell (sg13g2_<function>_<strength>), leaving
# out the cells not to use and any master without a timing view (the kit
# update removes the banned cells from the Liberty), or NULL.
proc stronger_master {master} {
    global dont_use_cells
    if {[$master isBlock] || ![regexp {^(sg13g2_.+_)(\d+)$} [$master getName] -> stem strength]} {
        return NULL
    }
    set best NULL
    set best_strength 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {$name in $dont_use_cells || ![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other]} continue
            if {[get_lib_cells -quiet */$name] eq ""} continue
            if {$other > $strength && ($best eq "NULL" || $other < $best_strength)} {
                set best $candidate
                set best_strength $other
            }
        }
    }
    return $best
}

# Hold buffers beside their loads (eco_hold_at_loads; off in 1.x)
# repair_timing -hold places its buffers at the driver. At an input port
# that is the port buffer in the south gap, and the hold buffer's output then
# carries the port's wire to its register: in r3's closure ECO 76 hold
# buffers on the SRAM test port's inputs rerouted those nets through the
# chimney above the south pins, where the incremental global route kept 422
# of overflow and detailed routing did not converge (384 violations after
# some 40 passes of the second round). Each buffer that the repair added
# moves to the centre of its loads, the last of a chain first, so that the
# wire stays on the net that carried it; legalization places it after.
# On r3's third start of the closure ECO this alone did not cure it: the
# round's incremental global route still kept 404 of overflow there.
# masters is the round's cell_masters, taken before the hold repair, so a
# hold buffer that it does not name is new.
proc move_hold_buffers_to_loads {masters} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && ![dict exists $masters [$inst getName]]} {
            lappend added $inst
        }
    }
    # A chain of hold buffers settles over as many passes as it is long.
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $added {
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                error "hold buffers: [$inst getName] drives no net"
            }
            set sum_x 0.0
            set sum_y 0.0
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr loads
            }
            if {!$loads} {
                error "hold buffers: [$inst getName] has no load"
            }
            $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
            $inst setPlacementStatus PLACED
        }
    }
    return [llength $added]
}
