# Signal pins by group, and supply straps
# usage: ODB=file [LIST=1] openroad -no_init -exit scripts/pin_report.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Port groups in the floorplan's order, a bus as name and width. The list is
# typed in rather than read from the database, so that the report fails on a
# port that an earlier stage lost.
set groups {
    clk {clk}
    south {pclk rst_n presetn test_mode scan_en {scan_in 8} {scan_out 8}
        {apb_paddr 12} apb_penable {apb_prdata 32} apb_pready apb_psel
        apb_pslverr {apb_pstrb 4} {apb_pwdata 32} apb_pwrite
        {mt_addr 8} mt_en {mt_rdata 64} mt_ready mt_ren {mt_sel 3}
        {mt_wdata 64} mt_wen}
    west {{w_data 64} w_last w_ready w_valid}
    north {{n_addr 10} {n_data 64} n_last n_ready n_valid}
    east {{e_data 64} e_last e_ready e_valid}
}

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

# Sorted positions as first, last and pitch. A pitch that varies is given
# as its smallest step with the largest beside it.
proc spacing {positions} {
    set positions [lsort -real $positions]
    set steps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
        lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    if {![llength $steps]} {
        set pitch -
    } else {
        set steps [lsort -real $steps]
        set pitch [format %.2f [lindex $steps 0]]
        if {[lindex $steps end] - [lindex $steps 0] > 0.005} {
            append pitch [format " (steps up to %.2f)" [lindex $steps end]]
        }
    }
    return [list [lindex $positions 0] [lindex $positions end] $pitch]
}

set core [$block getCoreArea]
puts [format "die %.2f x %.2f um, core %.2f %.2f to %.2f %.2f um" [um [$die dx]] [um [$die dy]] \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# signal pins
set missing {}
set shapeless {}
set off_edge {}
set listed {}
set pins {}
foreach {group ports} $groups {
    foreach port $ports {
        lassign $port name width
        set names [list $name]
        if {$width ne ""} {
            set names {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$name\[$bit\]"
            }
        }
        foreach pin_name $names {
            lappend listed $pin_name
            set bterm [$block findBTerm $pin_name]
            if {$bterm eq "NULL"} {
                lappend missing $pin_name
                continue
            }
            set boxes {}
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            if {![llength $boxes]} {
                lappend shapeless $pin_name
                continue
            }
            set box [lindex $boxes 0]
            set edge [edge_of $box]
            if {$edge eq "inside"} {
                lappend off_edge $pin_name
                continue
            }
            set layers {}
            foreach shape $boxes {
                lappend layers [[$shape getTechLayer] getName]
            }
            if {$edge in {left right}} {
                set centre [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            } else {
                set centre [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            }
            set size [format "%.2f x %.2f" [um [$box getDX]] [um [$box getDY]]]
            dict lappend pins $group [list $pin_name $edge [join [lsort -unique $layers] +] $centre $size]
        }
    }
}

set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}

set problems {}
foreach {label names} [list "missing from the database" $missing "without a shape" $shapeless \
        "off the die edge" $off_edge "in no group" $unlisted] {
    if {[llength $names]} {
        lappend problems "[llength $names] ports $label ([join [lrange $names 0 7] {, }])"
    }
}
if {[llength $problems]} {
    error "pin_report: [join $problems {; }]"
}

if {[info exists ::env(LIST)] && $::env(LIST)} {
    dict for {group records} $pins {
        foreach record $records {
            puts [format "pin %-6s %-16s %-6s %-13s %9.2f" $group {*}[lrange $record 0 3]]
        }
    }
}

# groups by edge and layer
puts [format "%-6s %-6s %-7s %5s %10s %10s  %s" group edge layer pins first last pitch]
set edge_counts {}
dict for {group records} $pins {
    set by_layer {}
    set edges {}
    set sizes {}
    set centres {}
    foreach record $records {
        lassign $record name edge layer centre size
        dict lappend by_layer "$edge $layer" $centre
        dict incr edge_counts $edge
        lappend edges $edge
        lappend sizes $size
        lappend centres $centre
    }
    dict for {key positions} $by_layer {
        lassign $key edge layer
        lassign [spacing $positions] first last pitch
        puts [format "%-6s %-6s %-7s %5d %10.2f %10.2f  %s" $group $edge $layer [llength $positions] $first $last $pitch]
    }

    # A group keeps the table's order when its centres rise along the list.
    set order "as listed"
    for {set i 1} {$i < [llength $centres]} {incr i} {
        if {[lindex $centres $i] <= [lindex $centres [expr {$i - 1}]]} {
            set order free
            break
        }
    }
    puts [format "%-6s %d pins, edge %s, order %s, pin size %s um" $group [llength $records] \
        [join [lsort -unique $edges] +] $order [join [lsort -unique $sizes] {, }]]
}
puts "signal pins by edge: $edge_counts"

# supply straps
# A piece counts as a strap or rail when it is at least ten times as long as
# it is wide, which leaves out the via landings on Metal5.
proc strap_summary {label boxes} {
    set groups {}
    foreach box $boxes {
        set length [expr {max([$box getDX], [$box getDY])}]
        set width [expr {min([$box getDX], [$box getDY])}]
        if {$length < 10 * $width} continue
        if {[$box getDX] > [$box getDY]} {
            set key "[[$box getTechLayer] getName] horizontal [um [$box getDY]]"
            dict lappend groups $key [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]]
        } else {
            set key "[[$box getTechLayer] getName] vertical [um [$box getDX]]"
            dict lappend groups $key [list [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    dict for {key pieces} $groups {
        lassign $key layer direction width
        set edges {}
        set start {}
        set end {}
        foreach piece $pieces {
            lappend edges [lindex $piece 0]
            lappend start [lindex $piece 1]
            lappend end [lindex $piece 2]
        }
        lassign [spacing [lsort -real -unique $edges]] first last pitch
        set along [expr {$direction eq "horizontal" ? "x" : "y"}]
        set across [expr {$direction eq "horizontal" ? "y" : "x"}]
        puts [format "%-10s %-9s %-10s width %.2f, %d pieces at %d places, lower edges %s = %.2f to %.2f, pitch %s, %s = %.2f to %.2f" \
            $label $layer $direction $width [llength $pieces] [llength [lsort -unique $edges]] \
            $across $first $last $pitch $along [tcl::mathfunc::min {*}$start] [tcl::mathfunc::max {*}$end]]
    }
}

foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "pin_report: supply port $net_name is not in the database"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        error "pin_report: supply port $net_name has no shape"
    }
    strap_summary "$net_name pins" $boxes

    set wires {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend wires $box
            }
        }
    }
    strap_summary "$net_name grid" $wires
}
