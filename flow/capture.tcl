# Hold in scan capture, repaired from the functional session
#
# In capture the APB flops run on clk through the clock mux, and their
# clock arrives early. The paths between them and the clk flops (scan data
# inputs, synchronizer inputs) and the APB outputs are crossings or pclk
# paths in func, so the functional hold repair never sees them. On f8 they
# were 41 of the 42 capture misses at the fast corner. Shift gives the same
# hold timing here (scan_en moves no clock), so it gains from this as well.
#
# A session cannot hold two modes: the port-budget helper behind the
# constraints refuses a second input delay with a reference pin on a port,
# because OpenSTA crashes once one is replaced. So a second openroad process
# reads a copy of the database with the capture constraints and lists the
# endpoints below the margin, and the repair itself stays in the functional
# session. Each listed endpoint gets buffers just before its pin, and only
# where its functional setup slack can pay for them. Functional setup and
# hold are measured before and after, and a loss stops the stage.

# Capture endpoints below the margin, as {pin slack} pairs. parasitics is
# placement, global_routing or the prefix of the corner SPEF files.
proc capture_hold_misses {margin parasitics} {
    global build
    set database $build/capture_hold.odb
    set listing $build/capture_hold.txt
    file delete -force $listing
    write_db $database
    exec env CAPTURE_DB=$database CAPTURE_LIST=$listing CAPTURE_MARGIN=$margin \
        CAPTURE_PARASITICS=$parasitics openroad -no_init -threads $::env(THREADS) -exit flow/capture.tcl \
        >& $build/capture_hold.log
    file delete $database

    set misses {}
    set stream [open $listing]
    set worst [gets $stream]
    if {![regexp {^worst (\S+)$} $worst -> worst]} {
        error "capture: no worst slack in $listing"
    }
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+) (.+)$} $line -> slack pin]} {
            error "capture: unparsed line in $listing: $line"
        }
        lappend misses [list $pin $slack]
    }
    close $stream
    puts [format "capture: worst hold %.3f ns, %d endpoints below %.3f ns" $worst [llength $misses] $margin]
    return $misses
}

proc functional_figures {} {
    return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Options: -margin (ns), -parasitics (as above), -passes, -buffer_cell,
# -buffer_delay (the cell's hold delay at the fast corner, ns, to size the
# first try) and -setup_reserve (the functional setup slack, ns, that an
# endpoint must keep before it gets buffers).
proc repair_capture_hold {args} {
    set defaults {-margin 0.02 -parasitics placement -passes 3 -buffer_cell sg13g2_buf_1
        -buffer_delay 0.04 -setup_reserve 1.0}
    foreach {key value} [dict merge $defaults $args] {
        if {![dict exists $defaults $key]} {
            error "repair_capture_hold: unknown option $key"
        }
        set [string range $key 1 end] $value
    }
    lassign [functional_figures] wns_before tns_before hold_before

    set inserted 0
    set skipped {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set misses [capture_hold_misses $margin $parasitics]
        if {![llength $misses]} break
        set added 0
        foreach miss $misses {
            lassign $miss name slack
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "capture: no pin $name in the functional session"
            }
            # Functional setup slack at the pin, worst over corners
            set setup [get_property $pin slack_max]
            if {[string is double -strict $setup] && $setup < $setup_reserve} {
                if {$name ni $skipped} {
                    lappend skipped $name
                    puts [format "capture: %s left alone, capture hold %.3f ns, func setup %.3f ns" $name $slack $setup]
                }
                continue
            }
            set count [expr {max(1, int(ceil(($margin - $slack) / $buffer_delay)))}]
            set location [pin_location $pin]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell -location $location \
                    -buffer_name hold_capture -net_name hold_capture_net
            }
            incr added $count
        }
        puts "capture: pass $pass, $added buffers"
        incr inserted $added
        if {!$added} break
    }
    if {$pass > $passes} {
        set misses [capture_hold_misses $margin $parasitics]
    }

    lassign [functional_figures] wns tns hold
    puts [format "capture: %d buffers, func setup WNS %.3f -> %.3f ns, TNS %.3f -> %.3f ns, hold WNS %.3f -> %.3f ns" \
        $inserted $wns_before $wns $tns_before $tns $hold_before $hold]
    if {$wns < $wns_before - 0.001 || $tns < $tns_before - 0.001 || $hold < $hold_before - 0.001} {
        error "capture: the capture hold repair cost functional timing"
    }
    if {[llength $misses]} {
        puts "capture: [llength $misses] endpoints still below [format %.3f $margin] ns"
    }
    return $inserted
}

# The listing process: capture constraints on a copy of the database
if {[info exists ::env(CAPTURE_DB)]} {
    source flow/load.tcl
    read_db $::env(CAPTURE_DB)
    set ::clock_tree_built 1
    set parasitics $::env(CAPTURE_PARASITICS)
    if {$parasitics in {placement global_routing}} {
        read_sdc constraints/capture.sdc
        set_flow_rc
        estimate_parasitics -$parasitics
    } else {
        # an extraction before the SDC and again after it, so that each port
        # budget counts from the extracted tree (scripts/write_views.tcl)
        foreach pass {before after} {
            foreach corner $corners {
                read_spef -corner $corner ${parasitics}_$corner.spef
            }
            if {$pass eq "before"} {
                read_sdc constraints/capture.sdc
            }
        }
    }

    set listing [open $::env(CAPTURE_LIST) w]
    puts $listing [format "worst %.4f" [sta::worst_slack -min]]
    foreach path_end [find_timing_paths -path_delay min -slack_max $::env(CAPTURE_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1] {
        puts $listing [format "%.4f %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    }
    close $listing
}
