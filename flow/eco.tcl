# Closure ECO on the routed layout: timing repair on extracted parasitics,
# incremental route, fill and the final views again
source flow/load.tcl
source flow/capture.tcl
source flow/names.tcl
source flow/skew.tcl
source flow/wires.tcl
source flow/eco_lib.tcl
source flow/diodes.tcl
source flow/clock_split.tcl
source flow/clock_sinks.tcl
source flow/sram_clocks.tcl
read_db $build/10_final.odb
set ::clock_tree_built 1

# The flow's extraction rules are nominal, so the SPEF is scaled to each
# corner's capacitance as sign-off takes it.
proc read_corner_spefs {stage} {
    global build corners cap_scale spef_stage
    set spef_stage $stage
    foreach corner $corners {
        exec python3 scripts/scale_spef.py $cap_scale($corner) \
            $build/$stage.spef $build/${stage}_$corner.spef
        read_spef -corner $corner $build/${stage}_$corner.spef
    }
}
# The extraction comes before the SDC, so that each port budget counts
# from the register nearest the mean arrival of the extracted tree, and
# again after it, since a port load set after a SPEF is not timed until the
# SPEF is read again (scripts/write_views.tcl).
read_corner_spefs 10_final
read_sdc $sdc_func
read_corner_spefs 10_final
set_dont_use $dont_use_cells

# SRAM clock pins to tap later in the first round (eco_sram_clock_target,
# release 2.0), listed on the start's extraction in a session of the slow
# corner alone, as the clock report times them
set sram_clock_buffers 0
if {$eco_sram_clock_target ne ""} {
    exec env ODB=$build/10_final.odb SPEF=$build/10_final_slow.spef CLOCK_LIST=$build/11_eco_sram_clocks.txt \
        openroad -no_init -exit flow/sram_clock_list.tcl > $build/11_eco_sram_clocks.log 2>@ stderr
    puts [exec grep {^kit-clock} $build/11_eco_sram_clocks.log]
}
set_flow_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

set wns_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "before: setup WNS %.3f ns, hold WNS %.3f ns" $wns_before $hold_before]

set block [ord::get_db_block]
remove_fillers
set instances_before [llength [$block getInsts]]

# clock nets over the fanout limit (flow/clock_split.tcl)

# repair
# Setup is repaired by sizing only. Rebuffering on the routed database stops
# with RSZ-0074 where a net's guides do not reach every pin. A pin swap moves
# a net to a pin that its SPEF does not name, so the net is timed without
# part of its wire: on n4's final layout the repair read +0.061 ns after four
# swaps and left 8 drivers partly annotated, and -0.003 ns without swaps
# (pin swaps were the likely reason that n2's rounds each lost 0.35 to
# 0.45 ns on extraction). The setup margin (eco_setup_margin) and the
# bound on useful skew (eco_skew_bound) are settings.
set eco_grt_iterations 50
set eco_skew_guard 0.15
set eco_skew_step 0.15
set eco_drive_cell sg13g2_buf_8
set eco_hold_margin 0.02
# Scan capture hold buffers go where the endpoint's functional setup slack
# keeps at least this much. The capture repair's default of 1.0 ns left
# n5s's one capture miss open (scan_in[0] to apb_reset_sync.first_stage at
# its scan input: -0.051 ns fast, setup 0.957 ns): the two sg13g2_buf_1 that
# it needs cost about 0.1 ns each at the slow corner, so 0.5 ns covers them
# and the 0.15 ns reserve. Functional WNS, TNS and hold are still compared
# before and after the capture repair, and a loss stops the stage.
set eco_capture_setup_reserve 0.5
set eco_rounds 4
set eco_antenna_rounds 3

# Electrical repair by sizing only
# repair_design has no wire model here: the nets that it makes have no
# parasitics in the extraction (EST-0027), so on f6 it put sg13g2_buf_1
# cells on nets of 0.57 to 0.65 pF and setup went from TNS -112 to -367 ns.
# Resizing a driver keeps every net and its extracted wire, so each driver
# of a net over the slew or capacitance limit is stepped up one strength a
# round (electrical_violators and stronger_master in flow/eco_lib.tcl). A
# driver that cannot grow gets one buffer (buffer_at_drivers).
proc size_electrical {rounds} {
    set block [ord::get_db_block]
    set resized 0
    set stuck {}
    set strongest {}
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers {}
        foreach name [electrical_violators] {
            # The report prints names without the database's escapes.
            set slash [string last / $name]
            if {$slash < 0} {
                # An input port over its driving cell's limit drives a long
                # wire itself (w3: mt_wdata[50] at 0.758 pF against 0.6 pF),
                # so it gets a strong buffer at its pin. A port that the
                # block drives is repaired at its driver.
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} {
                    error "eco: no port or instance for $name in the electrical report"
                }
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver [list $name ""]
                    if {$driver ni $stuck} {
                        lappend stuck $driver
                    }
                    continue
                }
                set iterm NULL
                if {[$bterm getNet] ne "NULL"} {
                    foreach other [[$bterm getNet] getITerms] {
                        if {[$other isOutputSignal]} {
                            set iterm $other
                        }
                    }
                }
            } else {
                set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]]
                if {$inst eq "NULL"} {
                    error "eco: no instance for $name in the electrical report"
                }
                set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
                if {![$iterm isOutputSignal]} {
                    set iterm [net_driver $iterm]
                }
            }
            if {$iterm eq "NULL"} continue
            set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {$driver ni $drivers} {
                lappend drivers $driver
            }
        }
        set changed 0
        set seen {}
        foreach driver $drivers {
            lassign $driver name mterm
            set inst [$block findInst $name]
            set stronger [stronger_master [$inst getMaster]]
            if {$stronger eq "NULL"} {
                # A buffer at full strength gains nothing from another one.
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    if {$name ni $strongest} {
                        lappend strongest $name
                        puts "eco: $name is the strongest buffer and stays over a limit"
                    }
                } elseif {$driver ni $stuck} {
                    lappend stuck $driver
                }
                continue
            }
            if {$name in $seen} continue
            lappend seen $name
            $inst swapMaster $stronger
            incr changed
        }
        puts "eco: electrical round $round, [llength $drivers] drivers, $changed resized"
        incr resized $changed
        if {!$changed} break
    }
    puts "eco: $resized drivers resized for slew and capacitance"
    return [list $resized $stuck]
}

# A driver with no stronger cell, an SRAM output among them, gets one
# strong buffer beside it, which then drives the whole extracted wire (the
# old net; the new one between them is a few um). In the session the
# parasitics belong to the driver pin, so until the round's extraction the
# weak driver still reads the whole wire and the buffer reads none (seen in
# a kit ECO trial on n5s); the buffers are therefore placed only in rounds
# that end with an extraction.
proc buffer_at_drivers {drivers cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach driver $drivers {
        # The net before a new buffer keeps its old extracted wire, so a
        # driver buffered once still reads as over the limit.
        if {$driver in $::eco_buffered} continue
        lappend ::eco_buffered $driver
        lassign $driver name mterm
        if {$mterm eq ""} {
            set bterm [$block findBTerm $name]
            set net [$bterm getNet]
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set master port
        } else {
            set inst [$block findInst $name]
            set iterm [$inst findITerm $mterm]
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] ok x y
            set master [[$inst getMaster] getName]
        }
        set buffer_name "eco_drive_[incr ::eco_drive_index]"
        insert_buffer -net [$net getName] -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name $buffer_name
        puts "eco: $buffer_name on [$net getName] after $name/$mterm ($master)"
        incr count
    }
    return $count
}
set eco_drive_index 0
set eco_buffered {}
set eco_congestion_reports {}

# Only new and resized cells move in legalization; the rest are locked
# meanwhile, so that their nets keep their wires. In a trial on the routed
# f1 layout, free legalization moved neighbours enough that 10,748 nets lost
# their wires, and the incremental global route of those ran for over half
# an hour.
proc legalize_and_reroute {label masters_before before} {
    global build eco_grt_iterations drt_args
    set block [ord::get_db_block]
    set locked [lock_unchanged $masters_before]
    detailed_placement
    unlock_cells $locked
    puts "eco $label: [llength $locked] cells held in legalization"
    check_placement -verbose

    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco $label: $touched nets rerouted"
    # The incremental global route of the touched nets may keep some
    # overflow, which detailed routing resolves: on f7 the first round's
    # ended with 30 at 10 congestion iterations and again at 50, and the
    # second round's with none. Its final congestion report, which covers
    # the whole grid, gives the overflow that the guides keep.
    # The router keeps a pointer to the report's file name, not a copy, so a
    # name made for the call alone is freed once the command returns: in e5
    # it wrote its report under a garbled name in the working directory, and
    # so did the decision ECO in release 1.1's release run. Every name given
    # is therefore kept in a global list for the whole session, since later
    # routes inside the antenna repair may still write to it.
    lappend ::eco_congestion_reports $build/11_eco_congestion_$label.rpt
    file delete [lindex $::eco_congestion_reports end]
    utl::teeStringBegin
    global_route -end_incremental -congestion_iterations $eco_grt_iterations -allow_congestion -verbose \
        -congestion_report_file [lindex $::eco_congestion_reports end]
    set report [utl::teeStringEnd]
    set overflow 0
    set totals [regexp -all -inline -line \
        {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $report]
    if {[llength $totals]} {
        set overflow [lindex $totals end]
        puts "eco $label: incremental global route kept $overflow overflow"
    } elseif {$touched} {
        error "eco $label: no final congestion report from the incremental global route"
    }
    set unwired [llength [unwired_nets]]
    if {$unwired} {
        puts "eco $label: $unwired nets without a wire"
        detailed_route {*}$drt_args
    }
    return [list [expr {max($touched, $unwired)}] $overflow]
}

# Rounds on the ECO's own extraction
# A round's new nets have no extracted wire, so what it inserts is timed
# without one, and a net that gains a buffer keeps its whole old wire in
# the timing. On f7 a hold buffer (sg13g2_buf_1) that the first round had
# put at the driver end of a long net drove 452.9 fF at sign-off (limit
# 300 fF), and in a trial on f7 a buffer that the second round put after
# an o21ai_1 made an SRAM data input 0.124 ns short of hold at the fast
# corner. So each round ends with an extraction, and the next one sizes
# for slew and capacitance, setup and hold on that, until a round changes
# nothing. The last round adds no drive buffer, only sizes.
#
# Antennas: after a round's incremental and detailed route, the
# detailed-route stage's rounds, diodes by repair_antennas and the router
# again, so that the next round's extraction times the diodes and the new
# routes too. In a trial on f8 with the antenna rounds only at the end,
# setup and hold read -1.315 and +0.019 ns on the second round's
# extraction, and hold -0.199 ns at the end (an SRAM data input behind a
# drive buffer of the first round).
#
# The antenna rounds never follow a global route that kept overflow: in run
# f6 and in a trial on f7, repair_antennas after such a route left guides
# that detailed_route refused (DRT-0352). After a second round whose
# incremental route ended with no overflow, one antenna round cleared all
# 11 nets of f7. A round whose route keeps overflow therefore skips them,
# and the next round's route has to clear it, as it did on f7 and f8. If
# the last route keeps overflow, the ECO stops rather than run the antenna
# rounds and the final checks on it.
proc eco_antenna_repair {} {
    global build drt_args antenna_cell antenna_margin eco_antenna_rounds antenna_round
    while {[check_antennas -report_file $build/11_eco_antenna.rpt] && $antenna_round < $eco_antenna_rounds} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        global_connect
        detailed_route {*}$drt_args
        incr antenna_round
    }
}

proc eco_repair_round {round} {
    global build eco_rounds eco_drive_cell eco_setup_margin eco_hold_margin hold_buffer_percent rcx_rules spef_stage
    global eco_skew_guard eco_skew_step eco_capture_setup_reserve eco_skew_bound eco_sram_clock_target eco_hold_at_loads
    global electrical_resized electrical_buffered capture_buffers nets_rerouted route_label route_overflow
    set block [ord::get_db_block]
    set last [expr {$round == $eco_rounds}]
    set before [net_signatures]
    set masters_before [cell_masters]
    global_route -start_incremental

    split_clock_fanout
    lassign [size_electrical 4] resized stuck
    incr electrical_resized $resized
    if {!$last} {
        incr electrical_buffered [buffer_at_drivers $stuck $eco_drive_cell]
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    if {!$last} {
        delay_capture_clocks $eco_setup_margin $eco_skew_guard $eco_skew_step 2 $eco_skew_bound
    }
    # SRAM outputs keep 0.3 ns of setup, and hold at their inputs, which the
    # later tap shortens, is repaired next.
    if {$round == 1 && $eco_sram_clock_target ne ""} {
        global sram_clock_buffers
        incr sram_clock_buffers [delay_sram_clocks $build/11_eco_sram_clocks.txt 0.3 3]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    if {$eco_hold_at_loads} {
        puts "eco r$round: [move_hold_buffers_to_loads $masters_before] hold buffers beside their loads"
    }
    incr capture_buffers [repair_capture_hold -margin $eco_hold_margin -parasitics $build/$spef_stage \
        -setup_reserve $eco_capture_setup_reserve]
    # The setup repair's larger cells load their drivers more. On the f6 layout
    # an o21ai_1 drove 2.47 ns of slew into a buf_4 (limit 2.51 ns) and 4.24 ns
    # once the repair had made that a buf_8, so the electrical pass runs again.
    lassign [size_electrical 4] resized stuck
    incr electrical_resized $resized
    if {!$last} {
        incr electrical_buffered [buffer_at_drivers $stuck $eco_drive_cell]
    }

    # diodes that the round's splits left missing at the SRAMs' edges
    if {[macro_diodes eco_r$round]} {
        global_connect
    }

    lassign [legalize_and_reroute r$round $masters_before $before] touched overflow
    if {!$touched} {
        return 0
    }
    incr nets_rerouted $touched
    set route_label r$round
    set route_overflow $overflow
    if {$overflow} {
        puts "eco r$round: no antenna round on a global route with overflow"
    } else {
        eco_antenna_repair
    }

    if {!$last} {
        puts "eco r$round: [rename_nets_apart] nets renamed apart from instances"
        # Extraction changes the wires in memory: the kit ECO's detailed
        # route after it stopped with DRT-1010 (non-orthogonal wires) on f8,
        # as did the ECO of a trial on n4 whose start was written after an
        # extraction. So the round's layout is extracted in a session of its
        # own.
        write_db $build/11_eco_r$round.odb
        exec env ODB=$build/11_eco_r$round.odb SPEF=$build/11_eco_r$round.spef RCX_RULES=$rcx_rules \
            openroad -no_init -exit flow/extract.tcl > $build/11_eco_r${round}_extract.log 2>@ stderr
        read_corner_spefs 11_eco_r$round
        puts [format "eco r%d: setup WNS %.3f ns, hold WNS %.3f ns" $round \
            [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    return $touched
}

set drt_args [list -output_drc $build/11_eco_drc.rpt -verbose 1]
if {$rcx_rules eq "" || ![file exists $rcx_rules]} {
    error "eco: no extraction rules '$rcx_rules' (FLOW_HOME unset?)"
}
define_process_corner -ext_model_index 0 nominal
set electrical_resized 0
set electrical_buffered 0
set capture_buffers 0
set nets_rerouted 0
set antenna_round 0
set route_label none
set route_overflow 0
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    if {![eco_repair_round $eco_round]} break
}
set eco_round [expr {min($eco_round, $eco_rounds)}]
if {$route_overflow} {
    puts "eco: the last incremental global route ($route_label) kept $route_overflow overflow"
    error "eco: stopped before the antenna rounds and final checks, which must not run on that route"
}
puts "eco: $eco_round rounds, $antenna_round antenna rounds, [expr {[llength [$block getInsts]] - $instances_before}] instances added"
require_all_wired eco
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/11_eco_antenna.rpt]

# cell area without fill
lassign [cell_summary] cell_area hold_area banned
filler_placement $fill_cells
global_connect
check_placement -verbose

puts "eco: [rename_nets_apart] nets renamed apart from instances"

write_db $build/11_eco.odb
write_def $build/11_eco.def
write_verilog -remove_cells $fill_cells $build/11_eco.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/11_eco.spef

# run summary, timing on the new extraction
read_corner_spefs 11_eco
set summary [open $build/11_eco.txt w]
puts $summary "setup_wns_before_ns [format %.3f $wns_before]"
puts $summary "hold_wns_before_ns [format %.3f $hold_before]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "electrical_resized $electrical_resized"
puts $summary "electrical_buffered $electrical_buffered"
puts $summary "capture_hold_buffers $capture_buffers"
if {$eco_sram_clock_target ne ""} {
    puts $summary "sram_clock_buffers $sram_clock_buffers"
}
puts $summary "nets_rerouted $nets_rerouted"
puts $summary "antenna_rounds $antenna_round"
puts $summary "eco_rounds $eco_round"
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $summary "banned_cells $banned"
close $summary
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

exec $::env(PYTHON_EXE) scripts/def_to_gds.py $klayout_tech $build/11_eco.def $build/11_eco.gds \
    $tech_lef $cell_lef {*}$sram_lefs -- $cell_gds {*}$sram_gds >@ stdout 2>@ stderr
