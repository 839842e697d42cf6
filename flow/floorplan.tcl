# Floorplan: outline, SRAM placement, keep-outs and pins
source flow/load.tcl
read_db $build/2_scan.odb
set block [ord::get_db_block]

# outline
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site

# Track pitches follow the cells' pin grid rather than the LEF defaults.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# core grid in microns
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set row_height 0
set core_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set core_top [expr {max($core_top, [$box yMax] / double($dbu))}]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

# Macros are found by master and instance path, so a renamed or lost
# wrapper stops the floorplan here instead of leaving a bank unplaced.
proc find_macros {block master pattern count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master under $pattern, found [llength $found]"
    }
    set numbered {}
    foreach inst $found {
        if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: no bank index in [$inst getName]"
        }
        if {[dict exists $numbered $index]} {
            error "floorplan: bank $index appears twice ([$inst getName])"
        }
        dict set numbered $index $inst
    }
    return $numbered
}

# reference banks
set ref_insts [find_macros $block $ref_master $ref_pattern [dict size $ref_banks]]
set ref_lib_master [[ord::get_db] findMaster $ref_master]
set ref_w [expr {[$ref_lib_master getWidth] / double($dbu)}]
set ref_h [expr {[$ref_lib_master getHeight] / double($dbu)}]
set core_uy $core_top

# Slots are counted from the row's west or east end and rounded away from
# that end onto the site grid, so neighbours keep at least the bank spacing.
proc slot_x {end slot} {
    global core_lx core_ux ref_w site_width ref_bank_spacing
    if {$end eq "west"} {
        set x $core_lx
        for {set i 0} {$i < $slot} {incr i} {
            set x [expr {$core_lx + ceil(($x + $ref_w + $ref_bank_spacing - $core_lx) / $site_width) * $site_width}]
        }
    } else {
        # place_macro moves a macro by up to a site to put its pins on the
        # tracks, so the east end keeps a site in hand.
        set x [snap [expr {$core_ux - $ref_w - $site_width}] $core_lx $site_width]
        for {set i 0} {$i < $slot} {incr i} {
            set x [snap [expr {$x - $ref_w - $ref_bank_spacing}] $core_lx $site_width]
        }
    }
    return $x
}
set row_y(north) [snap [expr {$core_uy - $ref_h}] $core_ly $row_height]
set row_y(south) $core_ly

dict for {index place} $ref_banks {
    lassign $place row slot orient
    if {![dict exists $ref_insts $index]} {
        error "floorplan: reference bank $index not found"
    }
    set x [slot_x {*}$slot]
    set bank_x($index) $x
    set name [[dict get $ref_insts $index] getName]
    place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $orient
}

# The gaps are what the two rows leave open: north between the west pair and
# the east bank, south between the west edge and the first bank.
set north_gap_lx $core_lx
set north_gap_ux $core_ux
set south_gap_ux $core_ux
dict for {index place} $ref_banks {
    lassign $place row slot
    if {$row eq "north"} {
        if {[lindex $slot 0] eq "west"} {
            set north_gap_lx [expr {max($north_gap_lx, $bank_x($index) + $ref_w)}]
        } else {
            set north_gap_ux [expr {min($north_gap_ux, $bank_x($index))}]
        }
    } else {
        set south_gap_ux [expr {min($south_gap_ux, $bank_x($index))}]
    }
}
puts [format "north gap %.2f to %.2f um, south gap %.2f to %.2f um" \
    $north_gap_lx $north_gap_ux $core_lx $south_gap_ux]

# source pair, midway up the band between the rows
set src_insts [find_macros $block $src_master $src_pattern [dict size $src_slots]]
set src_lib_master [[ord::get_db] findMaster $src_master]
set src_h [expr {[$src_lib_master getHeight] / double($dbu)}]
set band_bottom [expr {$row_y(south) + $ref_h + $macro_halo_pins}]
set band_top [expr {$row_y(north) - $macro_halo_pins}]
set pair_center [expr {$band_bottom + $src_center_fraction * ($band_top - $band_bottom)}]
set src_y(upper) [snap [expr {$pair_center + $src_channel / 2}] $core_ly $row_height]
set src_y(lower) [snap [expr {$pair_center - $src_channel / 2 - $src_h}] $core_ly $row_height]
set src_x [snap $core_lx $core_lx $site_width]

dict for {index place} $src_slots {
    lassign $place level orient
    if {![dict exists $src_insts $index]} {
        error "floorplan: source SRAM $index not found"
    }
    set name [[dict get $src_insts $index] getName]
    place_macro -macro_name $name -location [list $src_x $src_y($level)] -orientation $orient
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by edge
proc ports_matching {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set west_ports [ports_matching $block {w_*}]
set north_ports [ports_matching $block {n_*}]
set east_ports [ports_matching $block {e_*}]
set south_ports [ports_matching $block {pclk rst_n presetn test_mode scan_* apb_* mt_*}]

# The west pins sit just above the source pair. Beside a source SRAM a pin
# could leave only along the 11 um strip between the die edge and the
# macro, and in the channel between the pair the bus would share the
# channel's one open end with every SRAM pin.
set west_bottom [expr {$src_y(upper) + $src_h + $macro_halo}]
set west_top [expr {$west_bottom + 2 * [llength $west_ports] * $pin_spacing_um}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_bottom-$west_top -group -order
set north_lx [expr {$north_gap_lx + $macro_halo}]
set north_ux [expr {$north_gap_ux - $macro_halo}]
set_io_pin_constraint -pin_names $north_ports -region top:$north_lx-$north_ux -group -order
set_io_pin_constraint -pin_names $east_ports -region right:$band_bottom-$band_top -group -order

# The clock enters at the southwest corner, beside the clock generator.
set clk_x [expr {$core_lx + $clk_pin_offset}]

# South pins fill the south gap east of clk, on both layers, so they form
# no ordered group (a group keeps to one layer).
set south_lx [expr {$clk_x + 5.0}]
set south_ux [expr {$south_gap_ux - $macro_halo}]

# The pin placer places the south pins by the netlist, so a block built
# again from other sources (releases 1.2 and 2.0) takes every pin box from
# the 1.x floorplan's list instead (pin_list), as the frozen table of its
# sign-off asks.
proc place_pins_from_list {block file} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $file]
    set count 0
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} {
            error "floorplan: unparsed line in $file: $line"
        }
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "floorplan: $file names $name on $layer_name, which the design does not have"
        }
        if {[llength [$bterm getBPins]]} {
            error "floorplan: $name is placed twice"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr count
    }
    close $stream
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} {
            error "floorplan: $file does not place [$bterm getName]"
        }
    }
    puts "floorplan: $count pins from $file"
}

if {$pin_list ne ""} {
    place_pins_from_list $block $pin_list
} else {
    place_pin -pin_name clk -layer $pin_ver_layer -location [list $clk_x 0] -pin_size {0.3 1.0} -force_to_die_boundary
    set_io_pin_constraint -pin_names $south_ports -region bottom:$south_lx-$south_ux
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers -min_distance $pin_spacing_um
}

report_design_area
write_db $build/3_floorplan.odb
