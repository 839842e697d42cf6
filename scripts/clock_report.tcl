# Clock insertion and skew over every sink with OCV, one corner and mode a session
# usage: ODB=file MODE=func|shift CORNER=slow|fast [SPEF=file] [CLOCK_BREAK=late-sink|early-sink|unclocked]
#        openroad -exit scripts/clock_report.tcl
source flow/settings.tcl
source flow/clock_sinks.tcl
set odb $::env(ODB)
set mode $::env(MODE)
set corner $::env(CORNER)

set insertion_limit 2.7
set insertion_target 2.6
set skew_limit 0.6

# One corner alone, so that no arrival mixes the two.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_flow_rc 1.0 $corner
    estimate_parasitics -placement
}
report_worst_slack -max

# Bad inputs of make clock-report-bad, made in memory on the median register
# of clk: a chain of buffers before its clock pin, its clock pin moved onto
# the clk port net, or its clock pin left open. The median register is named
# in no item of the layout as it stands, so its name in a failed item shows
# that the break made the failure.
set clock_break [expr {[info exists ::env(CLOCK_BREAK)] ? $::env(CLOCK_BREAK) : ""}]
if {$clock_break ne ""} {
    set block [ord::get_db_block]
    set registers [lsort -real -index 0 [lmap entry [clock_sinks clk] {
        expr {[lindex $entry 2] eq "register" ? $entry : [continue]}
    }]]
    set victim [lindex $registers [expr {[llength $registers] / 2}]]
    set inst [$block findInst [lindex $victim 3]]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    switch $clock_break {
        late-sink {
            set master [[ord::get_db] findMaster sg13g2_buf_1]
            lassign [$inst getLocation] x y
            set net $leaf
            for {set stage 0} {$stage < 16} {incr stage} {
                set buffer [odb::dbInst_create $block $master clock_break_buffer_$stage]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block clock_break_net_$stage]
                [$buffer findITerm X] connect $net
            }
            $clock_pin disconnect
            $clock_pin connect $net
        }
        early-sink {
            $clock_pin disconnect
            $clock_pin connect [[$block findBTerm clk] getNet]
        }
        unclocked {
            $clock_pin disconnect
        }
        default {
            error "clock_report: unknown CLOCK_BREAK $clock_break"
        }
    }
    if {![info exists ::env(SPEF)]} {
        estimate_parasitics -placement
    }
    report_worst_slack -max
    puts "break $clock_break at [lindex $victim 1] (leaf [$leaf getName])"
}

proc kind_range {sinks kind key} {
    set times [lmap sink $sinks {expr {[dict get $sink kind] eq $kind ? [dict get $sink $key] : [continue]}}]
    if {![llength $times]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

set failures 0
set started [clock milliseconds]
set candidates [clock_sink_candidates]
set clocks [get_clocks -quiet *]

# Every register, SRAM and gate must be on a clock in this mode but the
# spare cells, whose gates have their enables tied low.
set unclocked {}
set spare_unclocked 0
foreach candidate $candidates {
    lassign $candidate pin kind inst
    if {[llength [get_property $pin clocks]]} continue
    if {[string match spare_* $inst]} {
        incr spare_unclocked
    } else {
        lappend unclocked "[get_full_name $pin] ($kind)"
    }
}
if {![llength $clocks]} {
    puts "FAIL sinks-$mode-$corner: no clock defined"
    incr failures
} elseif {[llength $unclocked]} {
    puts [format "FAIL sinks-%s-%s: %d clock pins on no clock, first %s" $mode $corner [llength $unclocked] [lindex $unclocked 0]]
    incr failures
} else {
    puts [format "PASS sinks-%s-%s: %d clock pins on a clock, %d spare clock pins on none" $mode $corner \
        [expr {[llength $candidates] - $spare_unclocked}] $spare_unclocked]
}

foreach clock $clocks {
    set name [get_name $clock]
    set label "$name-$mode-$corner"
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]

    # arrivals and traces of every sink
    set sinks {}
    set gates {}
    set spares {}
    set untimed {}
    set lost {}
    foreach candidate $candidates {
        lassign $candidate pin kind inst
        if {![pin_on_clock $pin $name]} continue
        set trace [expr {$kind ne "gate"}]
        set late [clock_arrival $pin $name max rise {rise fall} $trace]
        set early [clock_arrival $pin $name min rise {rise fall} $trace]
        if {![llength $late] || ![llength $early] || ![finite [lindex $late 0]] || ![finite [lindex $early 0]]} {
            if {[string match spare_* $inst]} {
                lappend spares $inst
            } else {
                lappend untimed [get_full_name $pin]
            }
            continue
        }
        set sink [dict create pin $pin name [get_full_name $pin] kind $kind \
            late [lindex $late 0] early [lindex $early 0] edge [lindex $late 2] early_edge [lindex $early 2] \
            late_trace [lindex $late 3] early_trace [lindex $early 3] midpoint [clock_sink_latency $pin]]
        if {$kind eq "gate"} {
            lappend gates $sink
            continue
        }
        set fall [clock_arrival $pin $name max fall]
        dict set sink fall [expr {[llength $fall] ? [lindex $fall 0] : "none"}]
        if {[get_full_name [lindex $late 3 end]] ni $sources || [get_full_name [lindex $early 3 end]] ni $sources} {
            lappend lost [dict get $sink name]
        }
        lappend sinks $sink
    }

    set counts {}
    foreach sink $sinks {
        dict incr counts [dict get $sink kind]
    }
    puts [format "clock %s, mode %s, corner %s: %s, %d gates listed apart, %d spare flops without an arrival left out" \
        $name $mode $corner $counts [llength $gates] [llength $spares]]
    set incomplete {}
    if {[llength $untimed]} {
        puts [format "FAIL sinks-%s: %d sinks without an arrival, first %s" $label [llength $untimed] [lindex $untimed 0]]
        incr failures
        lappend incomplete "[llength $untimed] sinks without an arrival"
    }
    if {[llength $lost]} {
        puts [format "FAIL sinks-%s: %d clock paths do not reach %s, first at %s" $label [llength $lost] $sources [lindex $lost 0]]
        incr failures
        lappend incomplete "[llength $lost] sinks not traced to $sources"
    }
    if {![llength $sinks]} {
        foreach item {insertion skew} {
            puts "FAIL $item-$label: no sink found"
            incr failures
        }
        continue
    }
    if {![llength $incomplete]} {
        puts [format "PASS sinks-%s: %d sinks timed and traced to %s" $label [llength $sinks] $sources]
    }

    # insertion: the latest late arrival
    set latest [lindex $sinks 0]
    set latest_fall {}
    set earliest [lindex $sinks 0]
    set mid_latest [lindex $sinks 0]
    set mid_earliest [lindex $sinks 0]
    foreach sink $sinks {
        if {[dict get $sink late] > [dict get $latest late]} { set latest $sink }
        if {[dict get $sink early] < [dict get $earliest early]} { set earliest $sink }
        if {[dict get $sink midpoint] >= [dict get $mid_latest midpoint]} { set mid_latest $sink }
        if {[dict get $sink midpoint] < [dict get $mid_earliest midpoint]} { set mid_earliest $sink }
        if {[dict get $sink fall] ne "none" && (![llength $latest_fall] || [dict get $sink fall] > [dict get $latest_fall fall])} {
            set latest_fall $sink
        }
    }
    set insertion [dict get $latest late]
    set insertion_pin [dict get $latest name]
    set insertion_edge rise
    if {[llength $latest_fall] && [dict get $latest_fall fall] > $insertion} {
        set insertion [dict get $latest_fall fall]
        set insertion_pin [dict get $latest_fall name]
        set insertion_edge fall
    }
    puts [format "  insertion late      %.3f ns (%s at the sink) at %s" $insertion $insertion_edge $insertion_pin]
    puts [format "    rise %.3f ns at %s" [dict get $latest late] [dict get $latest name]]
    if {[llength $latest_fall]} {
        puts [format "    fall %.3f ns at %s" [dict get $latest_fall fall] [dict get $latest_fall name]]
    }
    puts [format "  insertion midpoint  %.3f ns at %s (for reference, not judged)" \
        [dict get $mid_latest midpoint] [dict get $mid_latest name]]
    puts [format "  skew midpoint       %.3f ns, from %.3f ns at %s (for reference, not judged)" \
        [expr {[dict get $mid_latest midpoint] - [dict get $mid_earliest midpoint]}] \
        [dict get $mid_earliest midpoint] [dict get $mid_earliest name]]

    # skew of the latest and the earliest sink, less their common pessimism
    set pair_common ""
    set pair_pessimism 0.0
    if {[dict get $latest pin] ne [dict get $earliest pin] && [dict get $latest edge] eq [dict get $earliest early_edge]} {
        foreach a [lreverse [dict get $latest late_trace]] b [lreverse [dict get $earliest early_trace]] {
            if {$a ne $b} break
            set pair_common $a
        }
        if {$pair_common ne ""} {
            set pair_pessimism [node_pessimism $pair_common $name [dict get $latest edge]]
        }
    }
    set pair_skew [expr {[dict get $latest late] - [dict get $earliest early] - $pair_pessimism}]
    puts [format "  skew pair           %.3f ns = late %.3f ns at %s" $pair_skew [dict get $latest late] [dict get $latest name]]
    puts [format "                      less early %.3f ns at %s" [dict get $earliest early] [dict get $earliest name]]
    puts [format "                      less pessimism %.3f ns at %s" $pair_pessimism \
        [expr {$pair_common eq "" ? "no common pin" : [get_full_name $pair_common]}]]

    # Skew over all pairs: the clock paths form a tree from the source, and
    # at each branching pin the latest late arrival of one branch less the
    # earliest early arrival of another, less that pin's pessimism.
    set tree_fault ""
    set parent {}
    set depth {}
    set children {}
    set best {}
    foreach sink $sinks {
        set pin [dict get $sink pin]
        set path [dict get $sink late_trace]
        if {[dict get $sink name] in $lost} continue
        if {$path ne [dict get $sink early_trace]} {
            set tree_fault "the early and late clock paths of [dict get $sink name] differ"
            break
        }
        if {[dict get $sink edge] ne [dict get $latest edge] || [dict get $sink early_edge] ne [dict get $latest edge]} {
            set tree_fault "[dict get $sink name] is clocked from the other source edge"
            break
        }
        set count [llength $path]
        for {set step 0} {$step < $count - 1} {incr step} {
            set child [lindex $path $step]
            set above [lindex $path $step+1]
            if {[dict exists $parent $child] && [dict get $parent $child] ne $above} {
                set tree_fault "[get_full_name $child] has two clock paths"
                break
            }
            dict set parent $child $above
            dict set depth $above [expr {$count - $step - 2}]
            dict set children $above $child 1
        }
        if {$tree_fault ne ""} break
        dict set best $pin [list [dict get $sink late] [dict get $sink name] [dict get $sink early] [dict get $sink name]]
    }
    set all_skew ""
    if {$tree_fault eq ""} {
        set order [lsort -integer -decreasing -stride 2 -index 1 $depth]
        set branches 0
        foreach {node level} $order {
            set kids [dict keys [dict get $children $node]]
            set lates [lsort -real -decreasing -index 0 [lmap kid $kids {list {*}[lrange [dict get $best $kid] 0 1] $kid}]]
            set earlies [lsort -real -increasing -index 0 [lmap kid $kids {list {*}[lrange [dict get $best $kid] 2 3] $kid}]]
            dict set best $node [concat [lrange [lindex $lates 0] 0 1] [lrange [lindex $earlies 0] 0 1]]
            if {[llength $kids] < 2} continue
            incr branches
            lassign [lindex $lates 0] late late_name late_kid
            lassign [lindex $earlies 0] early early_name early_kid
            if {$late_kid eq $early_kid} {
                lassign [lindex $lates 1] other_late other_late_name
                lassign [lindex $earlies 1] other_early other_early_name
                if {$other_late - $early >= $late - $other_early} {
                    lassign [list $other_late $other_late_name] late late_name
                } else {
                    lassign [list $other_early $other_early_name] early early_name
                }
            }
            set pessimism [node_pessimism $node $name [dict get $latest edge]]
            set skew [expr {$late - $early - $pessimism}]
            if {$all_skew eq "" || $skew > $all_skew} {
                set all_skew $skew
                set all_pair [list $late $late_name $early $early_name $pessimism [get_full_name $node]]
            }
        }
        if {$all_skew eq ""} {
            set all_skew 0.0
            set all_pair {0 - 0 - 0 -}
        }
        lassign $all_pair late late_name early early_name pessimism node_name
        puts [format "  skew all pairs      %.3f ns = late %.3f ns at %s" $all_skew $late $late_name]
        puts [format "                      less early %.3f ns at %s" $early $early_name]
        puts [format "                      less pessimism %.3f ns at %s (%d branching pins)" $pessimism $node_name $branches]
    } else {
        puts "  skew all pairs      not computed: $tree_fault, so skew is judged on the pair alone"
    }
    if {$all_skew ne "" && $all_skew >= $pair_skew} {
        set skew $all_skew
        set skew_basis "all pairs"
        lassign $all_pair - skew_late_name - skew_early_name
    } else {
        set skew $pair_skew
        set skew_basis [expr {$all_skew eq "" ? "pair alone" : "pair"}]
        set skew_late_name [dict get $latest name]
        set skew_early_name [dict get $earliest name]
    }
    puts [format "  skew judged         %.3f ns (%s)" $skew $skew_basis]

    foreach kind {register sram} {
        set range [kind_range $sinks $kind midpoint]
        if {![llength $range]} continue
        lassign $range low high mean
        lassign [kind_range $sinks $kind early] early_low early_high
        lassign [kind_range $sinks $kind late] late_low late_high
        puts [format "  %-8s midpoint %.3f to %.3f ns, mean %.3f ns; early %.3f to %.3f ns; late %.3f to %.3f ns" \
            $kind $low $high $mean $early_low $early_high $late_low $late_high]
    }
    if {[llength $gates]} {
        lassign [kind_range $gates gate early] early_low early_high
        lassign [kind_range $gates gate late] late_low late_high
        puts [format "  gates    early %.3f to %.3f ns, late %.3f to %.3f ns at the gate clock pins, %d gates" \
            $early_low $early_high $late_low $late_high [llength $gates]]
    }

    set note [expr {[llength $incomplete] ? ", incomplete: [join $incomplete {, }]" : ""}]
    set insertion_ok [expr {![llength $incomplete] && $insertion <= $insertion_limit}]
    if {!$insertion_ok} {
        puts [format "FAIL insertion-%s: %.3f ns late at %s, limit %.1f ns%s" $label $insertion $insertion_pin $insertion_limit $note]
        incr failures
    } elseif {$insertion > $insertion_target} {
        puts [format "WARN insertion-%s: %.3f ns late, above the frozen target %.1f ns" $label $insertion $insertion_target]
    } else {
        puts [format "PASS insertion-%s: %.3f ns late, target %.1f ns" $label $insertion $insertion_target]
    }
    set skew_ok [expr {![llength $incomplete] && $skew <= $skew_limit}]
    if {$skew_ok} {
        puts [format "PASS skew-%s: %.3f ns (%s) over %d sinks, limit %.1f ns" $label $skew $skew_basis [llength $sinks] $skew_limit]
    } else {
        puts [format "FAIL skew-%s: %.3f ns (%s) over %d sinks from %s to %s, limit %.1f ns%s" $label $skew $skew_basis \
            [llength $sinks] $skew_early_name $skew_late_name $skew_limit $note]
        incr failures
    }
    # the own aims of a release that sets them (2.0), judged the same way
    if {$clock_insertion_aim ne ""} {
        set ok [expr {![llength $incomplete] && $insertion <= $clock_insertion_aim}]
        puts [format "%s aim-insertion-%s: %.3f ns late, aim %.2f ns%s" [expr {$ok ? "PASS" : "FAIL"}] \
            $label $insertion $clock_insertion_aim $note]
        incr failures [expr {!$ok}]
    }
    if {$clock_skew_aim ne ""} {
        set ok [expr {![llength $incomplete] && $skew <= $clock_skew_aim}]
        puts [format "%s aim-skew-%s: %.3f ns (%s) over %d sinks, aim %.2f ns%s" [expr {$ok ? "PASS" : "FAIL"}] \
            $label $skew $skew_basis [llength $sinks] $clock_skew_aim $note]
        incr failures [expr {!$ok}]
    }
}

puts [format "clock report (%s, %s): %.0f s after timing" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "clock report ($mode, $corner): $failures failed"
exit [expr {$failures ? 1 : 0}]
