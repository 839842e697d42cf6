# Repair procedures of the ECO stages on a routed layout in the derived kit,
# the kit-update ECO (flow/kit_eco.tcl) and the decision ECO
# (flow/decision_eco.tcl). Each stage sets eco_stage (the stem of its files),
# eco_label (the prefix of its log lines) and eco_names (the name stems of
# the buffers that it inserts, by kind) before it calls them.

# Each corner reads the extraction scaled to its capacitance, as sign-off does.
proc extract_and_scale {prefix} {
    global corners cap_scale rcx_rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $prefix.spef
    foreach corner $corners {
        exec python3 scripts/scale_spef.py $cap_scale($corner) $prefix.spef ${prefix}_$corner.spef
    }
}

# Capacitance margin
# The ECO's extraction and sign-off's differ a little: in the kit trial k3
# the input buffer input27674 (sg13g2_buf_1, limit 300 fF) met its limit on
# the ECO's own extraction and read 300.8 fF at sign-off. So each output pin
# with a Liberty capacitance limit is held to 97% of it in this session, and
# the sizing and each round's check work to that margin. The limits come
# from the derived slow Liberty (scripts/cap_limits.py, which stops on a
# line it cannot read).
set cap_margin 0.97
proc tighten_cap_limits {factor} {
    global corner_libs
    set lib [lindex $corner_libs(slow) 0]
    set limits [dict create]
    foreach line [split [exec python3 scripts/cap_limits.py $lib] "\n"] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            error "$::eco_label: unparsed capacitance limit: $line"
        }
        lassign $line cell pin limit
        dict set limits $cell/$pin $limit
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set key $master/[[$iterm getMTerm] getName]
            if {![dict exists $limits $key]} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "$::eco_label: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            sta::set_pin_capacitance_limit $pin max [sta::capacitance_ui_sta [expr {$factor * [dict get $limits $key]}]]
            incr count
        }
    }
    puts "$::eco_label: $count output pins held to [expr {round($factor * 100)}]% of their capacitance limit"
}

# electrical repair by sizing
# A driver of a net over the slew or capacitance limit steps up one
# strength a round. Sizing keeps the net and its extracted wire, where a new
# buffer's nets would be timed with no wire at all.
proc electrical_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach name [electrical_violators] {
        set slash [string last / $name]
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            # a port
            continue
        }
        set driver [net_driver [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
        if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

proc size_electrical {} {
    global eco_stuck
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach inst [electrical_drivers] {
            set stronger [stronger_master [$inst getMaster]]
            if {$stronger eq "NULL"} {
                puts "$::eco_label: [$inst getName] ([[$inst getMaster] getName]) cannot grow"
                if {$inst ni $eco_stuck} {
                    lappend eco_stuck $inst
                }
                continue
            }
            $inst swapMaster $stronger
            incr changed
        }
        incr resized $changed
        if {!$changed} break
    }
    puts "$::eco_label: $resized drivers resized for slew and capacitance"
    return $resized
}

# A driver that cannot grow gets one strong buffer at its output, which then
# drives the net's whole extracted wire; the short net between them has next
# to no load. In k2 an sg13g2_o21ai_1 (no stronger o21ai) drove the write
# data A_DIN[6] of both source-store SRAMs with 0.616 ns of slew against
# their 0.595 ns limit. A full-strength buffer gains nothing from another,
# and an SRAM output is the closure ECO's case, not the kit's: both are
# listed and left.
set eco_stuck {}
set eco_buffered {}
set eco_drive_index 0
proc buffer_stuck_drivers {cell} {
    global eco_stuck eco_buffered
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst $eco_stuck {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $master] || $name in $eco_buffered} {
            puts "$::eco_label: $name ($master) left over a limit"
            continue
        }
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
                break
            }
        }
        if {$output eq "NULL"} continue
        lappend eco_buffered $name
        set net [$output getNet]
        lassign [$output getAvgXY] ok x y
        set buffer "[dict get $::eco_names drive][incr ::eco_drive_index]"
        insert_buffer -net [$net getName] -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name $buffer
        puts "$::eco_label: $buffer on [$net getName] after $name ($master)"
        incr count
    }
    set eco_stuck {}
    return $count
}

# Setup paths through weak drivers
# Sizing stops where a path's slow stage is a cell with no stronger size:
# in k2 the last miss of a lane (lane[1].scorer.half_total[13], -0.035 ns)
# ended in an sg13g2_xnor2_1 driving 55 fF with 0.735 ns of slew, which cost
# 0.624 ns there and raised the register's setup time to 0.518 ns, and the
# diagonal filters' misses passed sg13g2_o21ai_1 and sg13g2_xnor2_1 stages at
# 0.36 to 0.49 ns of slew. Each such driver on a path below the margin gets
# one buffer at its output, which then drives the net's extracted wire (the
# old net; the new one between them is a few um). Only names are kept from
# the path list, which the next timing query frees. With weak_only 0 every
# slow driver but a buffer gets one, as new logic needs on its long nets.
proc buffer_weak_setup_drivers {margin cell min_slew {weak_only 1}} {
    global eco_buffered
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew < $min_slew} continue
            set name [get_full_name $pin]
            if {$name ni $drivers} {
                lappend drivers $name
            }
        }
    }
    set count 0
    foreach name $drivers {
        set slash [string last / $name]
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "$::eco_label: no instance for the driver $name"
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]
            || ($weak_only && [stronger_master $master] ne "NULL") || [$inst getName] in $eco_buffered} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend eco_buffered [$inst getName]
        lassign [$iterm getAvgXY] ok x y
        set buffer "[dict get $::eco_names setup][incr ::eco_drive_index]"
        insert_buffer -net [$net getName] -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name $buffer
        puts "$::eco_label: $buffer on [$net getName] after $name ([$master getName])"
        incr count
    }
    puts "$::eco_label: [llength $drivers] slow drivers on setup paths below $margin ns, $count buffered"
    return $count
}

# Hold in scan capture, which this session does not time: each endpoint
# that the capture report found below zero gets buffers at its pin, about
# 40 ps each at the fast corner. A buffer there only adds delay to paths
# that end at that pin.
set capture_step 0.04
set capture_margin 0.03
proc pad_capture_hold {list_files} {
    global capture_step capture_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst [dict create]
    foreach list_file $list_files {
        set list [open $list_file]
        foreach line [split [read $list] "\n"] {
            if {$line eq ""} continue
            lassign $line name slack
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        close $list
    }
    set added 0
    dict for {name slack} $worst {
        set count [expr {int(ceil((-$slack + $capture_margin) / $capture_step))}]
        set slash [string last / $name]
        if {$slash < 0} {
            # An output port is padded at the input of its port buffer.
            set iterm [port_buffer_input $name]
            if {$iterm eq "NULL"} {
                puts "$::eco_label: output $name left [expr {-$slack}] ns short of capture hold"
                continue
            }
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]]
            if {$inst eq "NULL"} {
                error "$::eco_label: no instance for $name in the capture hold list"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        }
        if {[[$inst getMaster] isBlock]} {
            # SRAM inputs are repaired in func, where they miss too.
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set pin [get_pins $name]
        for {set index 0} {$index < $count} {incr index} {
            set buffer "[dict get $::eco_names capture][incr ::capture_index]"
            insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -location $location \
                -buffer_name $buffer -net_name $buffer
            incr added
        }
    }
    puts "$::eco_label: $added buffers for capture hold at [dict size $worst] endpoints"
    return $added
}
set capture_index 0

proc port_buffer_input {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    return $input
                }
            }
        }
    }
    return NULL
}

# Only new and resized cells move in legalization, and only nets whose
# pins changed or moved lose their wires. Unchanged cells are locked
# wherever a step legalizes (lock_unchanged): the hold repair legalizes the
# whole block around its buffers, and in k4 two unchanged cells moved in the
# second round (a row up, and 1.92 um aside). A cell whose master changed
# since the round began stays free, so that it can be legalized after its
# resize.
proc legalize_and_reroute {label masters before} {
    global build drt_args
    set block [ord::get_db_block]
    set locked [lock_unchanged $masters]
    detailed_placement
    unlock_cells $locked
    check_placement -verbose

    set touched 0
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "$::eco_label $label: $touched nets rerouted"
    global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $build/${::eco_stage}_congestion_$label.rpt
    set unwired [llength [unwired_nets]]
    if {$unwired} {
        puts "$::eco_label $label: $unwired nets without a wire"
        detailed_route {*}$drt_args
    }
    return $touched
}

proc repair_antennas_routed {} {
    global build drt_args antenna_cell antenna_margin
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas -report_file $build/${::eco_stage}_antenna.rpt]} break
        # Without -allow_congestion the antenna step's own global route
        # marked the guides congested, and the detailed route stopped with
        # DRT-0352 and left 6 nets without a wire (kit ECO trial on n5).
        # Every cell is locked while the diodes are legalized.
        set locked [lock_unchanged [cell_masters]]
        repair_antennas $antenna_cell -ratio_margin $antenna_margin -allow_congestion
        unlock_cells $locked
        check_placement -verbose
        global_connect
        detailed_route {*}$drt_args
    }
    return $round
}

# The round's layout is extracted in a session of its own (see the start)
# and each corner reads it at its capacitance.
proc extract_round {round} {
    global build corners cap_scale rcx_rules
    puts "$::eco_label r$round: [rename_nets_apart] nets renamed apart from instances"
    set prefix $build/${::eco_stage}_r$round
    write_db $prefix.odb
    exec env ODB=$prefix.odb SPEF=$prefix.spef RCX_RULES=$rcx_rules \
        openroad -no_init -threads $::env(THREADS) -exit flow/extract.tcl > ${prefix}_extract.log 2>@ stderr
    foreach corner $corners {
        exec python3 scripts/scale_spef.py $cap_scale($corner) $prefix.spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

