# Kit update ECO on the frozen routed layout, in the derived kit
# With KIT_EXTRACT=prefix and ODB it only extracts that layout, and with
# KIT_REPORT=func|shift|capture, CORNER, ODB and SPEF it only times it
# (with CLOCK_LIST=file also listing the SRAM clock pins to tap later).
source flow/settings.tcl
source flow/names.tcl
source flow/skew.tcl
source flow/wires.tcl
source flow/eco_lib.tcl
source flow/diodes.tcl
source flow/clock_sinks.tcl
source flow/eco_repair.tcl
set eco_stage 12_kit
set eco_label kit-eco
set eco_names {drive kit_drive_ setup kit_setup_ capture capture_hold_}
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# derived kit
set kit $build/kit
foreach file {rc.tcl IHP_rcx_patterns.rules sg13g2_stdcell.lef} {
    if {![file exists $kit/$file]} {
        error "kit_eco: no derived kit file $kit/$file"
    }
}
source $kit/rc.tcl
set cell_lef $kit/sg13g2_stdcell.lef
set rcx_rules $kit/IHP_rcx_patterns.rules
foreach corner $corners {
    set cell_lib [lindex $corner_libs($corner) 0]
    set derived $kit/[file tail $cell_lib]
    if {![file exists $derived]} {
        error "kit_eco: no derived Liberty $derived"
    }
    set corner_libs($corner) [lreplace $corner_libs($corner) 0 0 $derived]
}
set sdc_capture constraints/capture.sdc
set ::clock_tree_built 1

# A clock sink later than this (ns, late, slow corner) has the balance
# buffer nearest its tap taken out (flow/skew.tcl); empty: none (1.x). Make
# writes it to a file of the build folder (KIT_TRIM_AIM, mk/kit.mk), which
# the stage's stamp includes.
set kit_trim_aim ""
if {[info exists ::env(KIT_TRIM_FILE)]} {
    set stream [open $::env(KIT_TRIM_FILE)]
    set kit_trim_aim [string trim [read $stream]]
    close $stream
    if {$kit_trim_aim ne "" && ![string is double -strict $kit_trim_aim]} {
        error "kit_eco: cannot read the trim aim '$kit_trim_aim' in $::env(KIT_TRIM_FILE)"
    }
}

# SRAM clock taps: write_sram_clock_list and delay_sram_clocks, shared with
# release 2.0's closure ECO (flow/sram_clocks.tcl). The target leaves 30 ps
# under the 0.6 ns skew limit for the difference between the ECO's
# extraction and sign-off's.
source flow/sram_clocks.tcl
set sram_clock_target 0.57

# Extraction changes the wires in memory: a detailed route after it on the
# f8 layout stopped with DRT-1010 (non-orthogonal wires) on 53 nets that
# the ECO had not touched. So the start is extracted in a session of its own.
if {[info exists ::env(KIT_EXTRACT)]} {
    read_db $::env(ODB)
    extract_and_scale $::env(KIT_EXTRACT)
    exit 0
}

# timing report of one mode and corner
if {[info exists ::env(KIT_REPORT)]} {
    set mode $::env(KIT_REPORT)
    set corner $::env(CORNER)
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
    read_db $::env(ODB)
    # SPEF, SDC, SPEF again: each port budget counts from the register
    # nearest the mean arrival of the extracted tree (scripts/write_views.tcl)
    read_spef $::env(SPEF)
    read_sdc [set sdc_$mode]
    read_spef $::env(SPEF)
    if {[info exists ::env(CLOCK_LIST)]} {
        write_sram_clock_list $::env(CLOCK_LIST) $sram_clock_target
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "kit-timing %s %s: setup %.3f ns (%d endpoints below zero), hold %.3f ns (%d endpoints below zero)" \
        $mode $corner $setup $setup_misses $hold [llength $hold_ends]]
    # Hold endpoints below the capture pad margin (flow/eco_repair.tcl), for
    # the ECO to pad in modes other than func. Sign-off has read such an
    # endpoint 10 ps below the ECO's own timing (r5: -0.016 against
    # -0.006 ns), so endpoints a little above zero are padded too.
    if {[info exists ::env(HOLD_LIST)]} {
        set list [open $::env(HOLD_LIST) w]
        foreach path_end [find_timing_paths -path_delay min -slack_max $capture_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [$path_end pin]]
            puts $list "$pin [sta::format_time [$path_end slack] 4]"
        }
        close $list
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
    exit 0
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set start [expr {[info exists ::env(KIT_START)] ? $::env(KIT_START) : "$build/11_eco.odb"}]
read_db $start
set block [ord::get_db_block]

# The banned masters leave the database's library too, so that nothing can
# place them and the layout matches the derived cell LEF.
foreach name $banned_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            error "kit_eco: [$inst getName] is a banned $name"
        }
    }
    odb::dbMaster_destroy $master
}
# The start extraction comes before the SDC, so that each port budget
# counts from the register nearest the mean arrival of the extracted tree,
# and again after it, since a port load set after a SPEF is not timed until
# the SPEF is read again. Read before any parasitics, the SDC takes its
# reference registers on arrivals without wire delay, as the hand-off views
# once did (scripts/write_views.tcl).
proc read_start_extraction {} {
    global build corners
    foreach corner $corners {
        set spef $build/12_kit_start_$corner.spef
        if {![file exists $spef]} {
            error "kit_eco: no start extraction $spef"
        }
        read_spef -corner $corner $spef
    }
}
read_start_extraction
read_sdc $sdc_func
read_start_extraction
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
puts [format "kit-eco start: setup %.3f ns, hold %.3f ns" $setup_start $hold_start]

set dont_use_left {}
foreach cell $dont_use_cells {
    if {$cell ni $banned_cells} {
        lappend dont_use_left $cell
    }
}
set_dont_use $dont_use_left
set_flow_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

tighten_cap_limits $cap_margin

# repair
# Setup is repaired by sizing only, so no net is split or moved to another
# pin and every repaired path keeps its extracted wire (a pin swap leaves
# the net timed without part of its wire, as in the closure ECO).
#
# Rounds on the ECO's own extraction: k2 had one round, timed on the start
# extraction, and its result read worse once extracted: slew 0.616 ns at
# two SRAM data inputs and 304.6 fF on an input buffer (limits 0.595 ns and
# 300 fF), which no report in the round had shown, and setup -0.037 ns where
# the round ended at -0.035 ns. So each round but the last ends with an
# extraction in a session of its own, and the next round repairs on it. The
# rounds stop when the extraction shows setup at the margin, hold met and no
# slew or capacitance over a limit. Setup aims at a small margin above zero,
# since the extraction of the rerouted nets has read a few ps worse.
set setup_margin_eco 0.02
set hold_margin_eco 0.05
set kit_rounds 3
set kit_drive_cell sg13g2_buf_8
set kit_setup_cell sg13g2_buf_4
set drt_args [list -output_drc $build/12_kit_drc.rpt -verbose 1]

proc kit_round {round} {
    global build setup_margin_eco hold_margin_eco kit_drive_cell
    global resized_electrical buffered_electrical buffered_setup antenna_rounds overflow kit_setup_cell
    global sram_clock_buffers lifted_leaves trimmed_taps
    set before [net_signatures]
    set masters [cell_masters]
    file delete $build/12_kit_congestion_r$round.rpt
    global_route -start_incremental

    incr resized_electrical [size_electrical]
    repair_timing -setup -setup_margin $setup_margin_eco -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    # Inside the incremental route each clock buffer below is legalized
    # with the whole block, and in run r2 that moved 21 unchanged cells, so
    # the unchanged cells are locked from here to the end of the hold repair.
    set locked [lock_unchanged $masters]
    # late taps (kit_trim_aim, flow/skew.tcl; none in 1.x)
    if {$round == 1 && $::kit_trim_aim ne ""} {
        incr trimmed_taps [trim_late_taps $::kit_trim_aim 0.03]
    }
    delay_capture_clocks $setup_margin_eco 0.1 0.15 3 1
    if {$round == 1 && [info exists ::env(CLOCK_LIST)]} {
        incr sram_clock_buffers [delay_sram_clocks $::env(CLOCK_LIST) 0.3 3]
    }
    # early leaves (kit_lift_target, flow/skew.tcl; none in 1.x)
    if {$round == 1 && $::kit_lift_target ne ""} {
        incr lifted_leaves [lift_early_leaves $::kit_lift_target $::cts_root_cell 0.1 0.05]
    }
    repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent 2
    if {$::eco_hold_at_loads} {
        puts "kit r$round: [move_hold_buffers_to_loads $masters] hold buffers beside their loads"
    }
    unlock_cells $locked
    # capture and shift hold: the start extraction's list in the first
    # round, the last round's extraction's in each later one
    if {$round == 1 && [info exists ::env(HOLD_LIST)]} {
        pad_capture_hold $::env(HOLD_LIST)
    } elseif {$round > 1} {
        pad_capture_hold [capture_lists [expr {$round - 1}]]
    }
    incr resized_electrical [size_electrical]
    # Buffers at drivers come last in the round. The session's parasitics
    # belong to the driver pin, so after such a buffer the weak driver still
    # reads the whole extracted wire and the buffer reads none: a trial on
    # n5s read lane[1].scorer.half_total[13] at -0.211 ns after one buffer,
    # from -0.035 ns, and the repairs that followed in that round acted on
    # those figures. The next round's extraction times them as routed.
    incr buffered_setup [buffer_weak_setup_drivers $setup_margin_eco $kit_setup_cell 0.3]
    incr buffered_electrical [buffer_stuck_drivers $kit_drive_cell]
    # diodes that the round's splits left missing at the SRAMs' edges
    if {[macro_diodes kit_r$round]} {
        global_connect
    }
    set touched [legalize_and_reroute r$round $masters $before]

    # antennas
    # After an incremental route that kept some overflow, repair_antennas
    # left guides that detailed_route refused (DRT-0352) in the closure
    # ECO's trials, so the diodes wait for a route without overflow.
    set report $build/12_kit_congestion_r$round.rpt
    set overflow [expr {[file exists $report] && [file size $report] > 0}]
    if {$overflow} {
        puts "kit-eco r$round: global route kept overflow, antennas left to the report"
    } elseif {[catch {incr antenna_rounds [repair_antennas_routed]} message]} {
        puts "kit-eco r$round: antenna repair stopped: $message"
    }
    return $touched
}

# Capture hold after a round, timed on its extraction in a session of its
# own for each corner (this session holds func alone). In run r5 the
# first round lifted early leaves and tapped an SRAM clock later, and a shift
# and capture endpoint that the start extraction had above zero ended at
# -0.006 ns (-0.016 ns at sign-off), which no later round saw. Returns the
# list files; each lists the endpoints below the pad margin.
proc capture_lists {round} {
    global build corners
    set prefix $build/12_kit_r$round
    set lists {}
    foreach corner $corners {
        set list ${prefix}_capture_$corner.txt
        file delete $list
        exec env KIT_REPORT=capture CORNER=$corner ODB=$prefix.odb SPEF=${prefix}_$corner.spef HOLD_LIST=$list \
            openroad -no_init -threads $::env(THREADS) -exit flow/kit_eco.tcl > ${prefix}_capture_$corner.log 2>@ stderr
        if {![file exists $list]} {
            error "kit_eco: no capture list $list"
        }
        lappend lists $list
    }
    return $lists
}

proc listed_endpoints {lists} {
    set count 0
    foreach list $lists {
        set stream [open $list]
        foreach line [split [read $stream] "\n"] {
            if {$line ne ""} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

remove_fillers
set resized_electrical 0
set buffered_electrical 0
set buffered_setup 0
set sram_clock_buffers 0
set lifted_leaves 0
set trimmed_taps 0
set antenna_rounds 0
set overflow 0
set rerouted 0
for {set kit_round 1} {$kit_round <= $kit_rounds} {incr kit_round} {
    incr rerouted [kit_round $kit_round]
    if {$kit_round == $kit_rounds || $overflow} break
    extract_round $kit_round
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set electrical [llength [electrical_violators]]
    set capture [listed_endpoints [capture_lists $kit_round]]
    puts [format "kit-eco r%d extracted: setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit, %d capture endpoints below %.3f ns" \
        $kit_round $setup $hold $electrical $capture $capture_margin]
    if {$setup >= 0 && $hold >= 0 && !$electrical && !$capture} break
}
puts "kit-eco: [expr {min($kit_round, $kit_rounds)}] rounds"

require_all_wired kit_eco
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/12_kit_antenna.rpt]
set banned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        incr banned
    }
}

# fill and views
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "kit_eco: [rename_nets_apart] nets renamed apart from instances"
write_db $build/12_kit.odb
write_def $build/12_kit.def
write_verilog -remove_cells $fill_cells $build/12_kit.v

# The extraction comes after the database and DEF, since it drops the
# router's patches in memory.
extract_and_scale $build/12_kit
foreach corner $corners {
    read_spef -corner $corner $build/12_kit_$corner.spef
}

set summary [open $build/12_kit.txt w]
puts $summary "setup_wns_start_ns [format %.3f $setup_start]"
puts $summary "hold_wns_start_ns [format %.3f $hold_start]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "electrical_resized $resized_electrical"
puts $summary "electrical_buffered $buffered_electrical"
puts $summary "setup_buffered $buffered_setup"
puts $summary "sram_clock_buffers $sram_clock_buffers"
puts $summary "lifted_leaves $lifted_leaves"
if {$kit_trim_aim ne ""} {
    puts $summary "trimmed_taps $trimmed_taps"
}
puts $summary "rounds [expr {min($kit_round, $kit_rounds)}]"
puts $summary "capture_hold_buffers $capture_index"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_overflow $overflow"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "banned_cells $banned"
close $summary
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

exec $::env(PYTHON_EXE) scripts/def_to_gds.py $klayout_tech $build/12_kit.def $build/12_kit.gds \
    $tech_lef $cell_lef {*}$sram_lefs -- $cell_gds {*}$sram_gds >@ stdout 2>@ stderr
if {$banned} {
    error "kit_eco: $banned banned cells in the result"
}
