# Clock tree: own trunk from the southwest pin, tree builder below the taps
source flow/load.tcl
source flow/repair.tcl
read_db $build/6_dpl.odb
read_sdc $sdc_func

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# insert_buffer appends a number to the names that it is given.
proc add_buffer {args} {
    set buffer [insert_buffer {*}$args]
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers are chained from the driver of net along the points; the last one
# drives what the net drove, and its output net is returned.
proc lay_trunk {net points cell prefix} {
    set index 0
    foreach point $points {
        set name ${prefix}_$index
        set buffer [add_buffer -net [$net getName] -buffer_cell $cell -location $point \
            -buffer_name $name -net_name $name]
        set net [output_net $buffer]
        incr index
    }
    return $net
}

proc points_along {from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / $count}]
        lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    return $points
}

set clk_net [$block findNet clk]
proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]}]
}

# The logic region ends a halo below the chroma row, and the spine ends in
# the channel between the two luma rows.
set bank_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ref_master} {
        lappend bank_bottoms [[$inst getBBox] yMin]
    }
}
set bank_bottoms [lsort -integer -unique $bank_bottoms]
set bank_height [[[ord::get_db] findMaster $ref_master] getHeight]
set logic_top [expr {[lindex $bank_bottoms 0] / double($dbu) - $macro_halo_pins}]
set logic_top_dbu [expr {round($logic_top * $dbu)}]
set spine_top [expr {([lindex $bank_bottoms 1] + $bank_height + [lindex $bank_bottoms 2]) / 2.0 / $dbu}]
set core [$block getCoreArea]

# Clock gate copies
# Each gate on clk is copied so that every copy drives at most one leaf of
# sinks beside it. A gate whose registers spread over the die would
# otherwise need a second tree of its own below it, which doubles the
# insertion and leaves the gated registers a gate and a tree behind the rest.
# A copy drives at most 5 sinks within 40 um. The gate cell has only one
# strength, and at 8 sinks and 60 um its output slew at the typical corner
# was about 200 ps, over the 150 ps that sign-off allows at a clock pin.
set gate_sinks 5
set gate_diameter 40
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set copies 0
foreach iterm [$clk_net getITerms] {
    set gate [$iterm getInst]
    if {[$gate getMaster] ne $gate_master} continue
    set gated [output_net $gate]
    set sinks {}
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] ok x y
        set band [expr {$y / round($gate_band * $dbu)}]
        lappend sinks [list $band [expr {$band % 2 ? -$x : $x}] $load]
    }
    set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]

    # Sinks are taken in serpentine order, and a group closes at the fanout
    # limit or where the next sink lies beyond the cluster diameter.
    set groups {}
    set members {}
    foreach sink $sinks {
        lassign [[lindex $sink 2] getAvgXY] ok x y
        if {[llength $members]} {
            lassign [[lindex $members 0 2] getAvgXY] ok first_x first_y
            if {[llength $members] >= $gate_sinks
                || abs($x - $first_x) + abs($y - $first_y) > $gate_diameter * $dbu} {
                lappend groups $members
                set members {}
            }
        }
        lappend members $sink
    }
    lappend groups $members

    set index 0
    foreach members $groups {
        if {$index == 0} {
            set driver $gate
        } else {
            set name "[$gate getName]_copy$index"
            set driver [odb::dbInst_create $block $gate_master $name]
            set net [odb::dbNet_create $block "${name}_clock"]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$driver findITerm GCLK] connect $net
            foreach member $members {
                set load [lindex $member 2]
                $load disconnect
                $load connect $net
            }
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [[lindex $member 2] getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $driver setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: $copies copies added"

# Below the APB clock mux the builder makes trees of their own.
set mux_nets {}
set pending [list $clk_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_sink $inst]
            && !($net eq $clk_net && [$inst getMaster] eq $gate_master)} {
            set below [output_net $inst]
            if {$below ne "NULL" && $below ni $mux_nets} {
                lappend mux_nets $below
                lappend pending $below
            }
        }
    }
}

# clk loads by kind
set logic_pins {}
set north_pins {}
set mux_pins {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![is_sink $inst] && [$inst getMaster] ne $gate_master} {
        lappend mux_pins [pin_name $iterm]
        lassign [$iterm getAvgXY] ok mux_x mux_y
    } elseif {[lindex [$iterm getAvgXY] 2] > $logic_top_dbu} {
        lappend north_pins [pin_name $iterm]
    } else {
        lappend logic_pins [pin_name $iterm]
    }
}
puts "clk loads: [llength $logic_pins] logic, [llength $north_pins] north of the logic region, [llength $mux_pins] clock mux"

# trunk, pin to the middle of the logic region
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_start [list [expr {[$clk_box xMin] / double($dbu) + $trunk_pin_offset}] [expr {[$core yMin] / double($dbu) + $trunk_pin_offset}]]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] / double($dbu) + $logic_top) / 2.0}]
set center [list $center_x $center_y]
set trunk_points [concat [list $trunk_start] [points_along $trunk_start $center $trunk_step]]
set trunk_net [lay_trunk $clk_net $trunk_points $trunk_cell clk_trunk]

# tap at the middle of the logic region
set logic_tap [add_buffer -load_pins $logic_pins -buffer_cell $trunk_cell -location $center \
    -buffer_name clk_tap_logic -net_name clk_tap_logic]

# APB clock mux
# In test mode the APB flops sit a mux and a small tree of their own below
# the mux input, so that input is fed back from the middle by a wire of its
# own rather than from a leaf, which would clock them about 0.7 ns late.
set mux_root [add_buffer -load_pins $mux_pins -buffer_cell $trunk_cell -location $center \
    -buffer_name clk_mux_feed -net_name clk_mux_feed]
set mux_location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
lay_trunk [output_net $mux_root] [points_along $center $mux_location $trunk_step] $trunk_cell clk_mux_feed

# spine, up to the channel between the luma rows
set spine_root [add_buffer -load_pins $north_pins -buffer_cell $trunk_cell -location $center \
    -buffer_name clk_spine -net_name clk_spine]
set spine_net [output_net $spine_root]
set spine_points [points_along $center [list $center_x $spine_top] $trunk_step]
set north_net [lay_trunk $spine_net $spine_points $trunk_cell clk_spine]

set tap_nets [list [output_net $logic_tap] $north_net]

# With -clk_nets the builder follows no cell on the clock, so the nets
# below the mux are listed too.
set tree_nets {}
foreach net $tap_nets {
    lappend tree_nets [$net getName]
}
foreach net $mux_nets {
    lappend tree_nets [$net getName]
}
# The names go over as one plain string, since a Tcl list would brace the
# escaped brackets in them.
puts "tree roots: [llength $tree_nets]"

# The Liberty fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_cell -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none
detailed_placement

# propagated clocks from here on
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Clock pins of the registers and SRAMs below a net, through buffers and,
# with gates set, through clock gates as well.
proc sinks_below {net gates} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[is_sink $inst]} {
            lappend pins [get_pins [pin_name $iterm]]
        } elseif {[string match sg13g2_buf_* $cell] || ($gates && $cell eq $::clock_gate_cell)} {
            # dummy loads of the tree builder drive nothing
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend pins {*}[sinks_below $below $gates]
            }
        }
    }
    return $pins
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [latency $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register trees against the gated registers
# The tree builder hangs the ungated registers of each tap on a tree of
# their own, about a gate delay ahead of the registers behind the clock
# gate copies. Buffers at the root of that tree bring its mean arrival to
# the gated mean of the same tap.
foreach tap $tap_nets {
    set ungated [sinks_below $tap 0]
    set gated {}
    foreach pin [sinks_below $tap 1] {
        if {$pin ni $ungated} {
            lappend gated $pin
        }
    }
    set target [mean_latency $gated]
    foreach iterm [$tap getITerms] {
        set root [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_regs_* [$root getName]]} continue
        set root_net [output_net $root]
        set pins [sinks_below $root_net 0]
        set added 0
        while {[mean_latency $pins] < $target - $balance_tolerance && $added < $balance_max_buffers} {
            add_buffer -net [$root_net getName] -buffer_cell $cts_root_cell \
                -buffer_name clk_balance -net_name clk_balance
            estimate_parasitics -placement
            incr added
        }
        puts [format "balance %s: %d buffers, ungated mean %.3f ns, gated mean %.3f ns" \
            [$root getName] $added [mean_latency $pins] $target]
    }
}
write_db $build/7_cts_tree.odb

# repair
# The scan controls are held by case analysis, which the repair tools leave
# alone, and the gate copies load scan_en further. Lift it for the repair.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# run summary
lassign [cell_summary] cell_area hold_area banned
set summary [open $build/7_cts.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $summary "clock_gate_copies $copies"
puts $summary "banned_cells $banned"
close $summary

write_db $build/7_cts.odb
