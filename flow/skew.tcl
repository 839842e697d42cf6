# Useful skew at setup endpoints
# A register that still misses setup after sizing gets its clock later by
# one sg13g2_buf_1 at its clock pin at a time, while the paths that it
# launches and its hold keep their guard. The interpolator's diagonal
# filters end at registers clocked about 0.24 ns before the registers that
# launch them (n5's global route), and on n4's closure ECO they kept 4.9 ns
# on the paths that they launch and 0.46 ns of hold.
#
# Scan shift is not timed in the functional session, and a later clock at
# a flop shortens the hold of its scan input by the same amount. Each step
# therefore also puts one more sg13g2_buf_1 than the clock has on the flop's
# SCD pin, since shift has over 20 ns of setup to spare.
proc delay_capture_clocks {margin guard step max_steps {bound_latest 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # With bound_latest no register is clocked after the latest clock sink of
    # clk at the start, so that insertion and skew do not grow. Without it the
    # kit ECO on n5s took the latest sink from 2.491 to 2.680 ns and the skew
    # from 0.574 to 0.715 ns at the slow corner. Arrivals are late ones, rise
    # or fall at the sink, as the clock report judges insertion: bounded on
    # the rise alone, a register below the latest rise can end about 40 ps
    # later at its fall.
    set latest inf
    if {$bound_latest} {
        set latest [latest_clock_sink]
        puts [format "skew: latest clock sink %.3f ns" $latest]
    }

    # The path list is freed by the next timing query, so only names are kept.
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set endpoints {}
    foreach name $names {
        if {![regexp {^(.+)/D$} $name -> inst_name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} continue
        lappend endpoints [list $inst_name $inst]
    }

    set delayed 0
    set buffers 0
    foreach endpoint $endpoints {
        lassign $endpoint name inst
        set steps 0
        while {$steps < $max_steps} {
            set setup [get_property [get_pins $name/D] slack_max]
            set launched [get_property [get_pins $name/Q] slack_max]
            set hold [get_property [get_pins $name/D] slack_min]
            set arrival [expr {$bound_latest ? [lindex [clock_arrival [get_pins $name/CLK] clk max] 0] : 0.0}]
            if {$setup >= $margin || $launched - $step < $guard || $hold - $step < $guard
                || ![finite $arrival] || $arrival + $step > $latest} break
            lassign [[$inst findITerm CLK] getAvgXY] ok x y
            set buffer "skew_clock_[incr ::skew_index]"
            insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell sg13g2_buf_1 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr steps
            incr buffers
        }
        if {!$steps} continue
        incr delayed
        lassign [[$inst findITerm SCD] getAvgXY] ok x y
        for {set index 0} {$index <= $steps} {incr index} {
            set buffer "skew_scan_[incr ::skew_index]"
            insert_buffer -load_pins [get_pins $name/SCD] -buffer_cell sg13g2_buf_1 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr buffers
        }
    }
    # With buffers on clock nets the incremental worst slack kept a stale
    # -3.094 ns on n4's closure ECO result, where a new session read
    # -0.177 ns, so every arrival is found again.
    if {$buffers} {
        sta::arrivals_invalid
    }
    puts "skew: [llength $endpoints] register endpoints below $margin ns, $delayed clocked later, $buffers buffers"
    return $buffers
}
set skew_index 0

# Early leaves lifted (the kit ECO's kit_lift_target; not in 1.x)
# The kit update's wire capacitance takes the latest sinks later by more
# than the earliest: r4's extraction before the closure ECO, at 1.1 times
# the wire capacitance, read 2.649 ns and 0.613 ns of skew with OCV against
# 2.584 and 0.585 ns. Every leaf of clk's tree, a tree buffer or gate copy
# whose loads are register clock pins, that reaches a register more than
# target before the latest register clock (late arrivals, slow corner) gets
# one buffer (cell) ahead of it at its place, where its latest register
# stays guard below the latest after 1.05 times the step, and every register
# below it keeps step and guard of setup on the paths that it launches.
# Leaves of SRAM clock pins are left to delay_sram_clocks. On a scratch
# copy of r4's 10_final with the wire capacitance at 1.1 times (target
# 0.41 ns, sg13g2_buf_8, step 0.1 ns, guard 0.05 ns) it lifted 184 leaves
# and the clock report read 0.589 ns, the new nets unextracted.
proc lift_early_leaves {target cell step guard} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set latest 0.0
    set sinks {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late]} continue
        set latest [expr {max($latest, $late)}]
        lappend sinks [list [get_full_name $pin] $late]
    }
    set bound [expr {$latest - $target}]
    set leaves [dict create]
    foreach sink $sinks {
        lassign $sink name late
        set net [get_nets -of_objects [get_pins $name]]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        dict lappend leaves [get_full_name [get_cells -of_objects [lindex $drivers 0]]] $sink
    }
    set lifted 0
    set candidates 0
    dict for {driver members} $leaves {
        set ref [get_property [get_cells $driver] ref_name]
        if {[string match sg13g2_buf_* $ref]} {
            set input A
        } elseif {$ref eq $::clock_gate_cell} {
            set input CLK
        } else {
            continue
        }
        set late_min inf
        set late_max 0.0
        set launched inf
        set sram 0
        foreach member $members {
            lassign $member name late
            set late_min [expr {min($late_min, $late)}]
            set late_max [expr {max($late_max, $late)}]
            regexp {^(.*)/[^/]+$} $name -> reg
            set outputs [get_pins -quiet $reg/Q]
            if {![llength $outputs]} {
                set sram 1
                break
            }
            set slack [get_property $outputs slack_max]
            if {[string is double -strict $slack]} {
                set launched [expr {min($launched, $slack)}]
            }
        }
        if {$sram || $late_min >= $bound} continue
        incr candidates
        if {$late_max + 1.05 * $step + $guard > $latest || $launched < $step + $guard} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $driver]]
        if {$inst eq "NULL"} {
            error "lift_early_leaves: no instance $driver"
        }
        lassign [$inst getLocation] x y
        set buffer "kit_lift_[incr ::kit_lift_index]"
        insert_buffer -load_pins [get_pins $driver/$input] -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr lifted
    }
    puts [format "skew: latest register clock %.3f ns; %d leaves reach a register before %.3f ns, %d lifted" $latest $candidates $bound $lifted]
    return $lifted
}

# Late taps trimmed (the kit ECO's kit_trim_aim; not in 1.x)
# The tree stage balances each tap's mean arrival to the latest tap's with
# buffers ahead of the tap (clk_tap_balance*), and the kit update's wire
# capacitance then takes every sink later. In run r5 the kit ECO ended at
# 2.721 ns of insertion with OCV at the slow corner (limit 2.7 ns), at a
# register below the source channel's tap, which four balance buffers
# feed, where its closure ECO had read 2.651 ns. Where a sink's late arrival
# (rise or fall at the sink, as the clock report judges it) is over the
# aim, the balance buffer nearest the sink on its path (the tree stage's
# clk_tap_balance* ahead of a tap or clk_balance* within it) is taken out, when
# the tap's sinks keep their earliest arrival, less the buffer's delay and
# guard, above the earliest sink of the clock, and each register below the
# tap keeps setup of the buffer's delay and guard on the paths that it
# captures. Where setup does not allow that, the buffer takes the largest
# buffer cell instead, and keeps it only if the clock's latest sink comes
# earlier by more than 5 ps and the tap's registers keep setup of the gain
# and guard. Early arrivals are the earliest over the corners loaded.
# Returns the count of buffers taken out or resized.
proc tap_subtree_sinks {iterm} {
    set sinks {}
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                    || [string match sg13g2_*lgcp* $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
                if {![string match sg13g2_*lgcp* $master]} continue
            }
            # STA names carry the brackets that the database escapes
            lappend sinks "[string map {\\\[ \[ \\\] \]} [$inst getName]]/[[$load getMTerm] getName]"
        }
    }
    return $sinks
}

proc latest_clock_sink {} {
    set latest 0.0
    foreach entry [clock_sinks clk] {
        set late [lindex [clock_arrival [get_pins [lindex $entry 1]] clk max] 0]
        if {[finite $late]} {
            set latest [expr {max($latest, $late)}]
        }
    }
    return $latest
}

proc trim_late_taps {aim guard {largest sg13g2_buf_16}} {
    set block [ord::get_db_block]
    set late_of [dict create]
    set early_min inf
    set latest 0.0
    foreach entry [clock_sinks clk] {
        lassign $entry mid name kind
        set pin [get_pins $name]
        set late [lindex [clock_arrival $pin clk max] 0]
        set early [lindex [clock_arrival $pin clk min] 0]
        if {![finite $late] || ![finite $early]} continue
        dict set late_of $name [list $late $early]
        set early_min [expr {min($early_min, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    set first_latest $latest
    set trimmed 0
    set over 0
    set balance_seen {}
    # sinks below a buffer already taken out or resized, whose figures here
    # no longer hold: one change for each
    set changed [dict create]
    dict for {name figures} $late_of {
        lassign $figures late early
        if {$late <= $aim} continue
        incr over
        if {[dict exists $changed $name]} continue
        # the balance buffer nearest the sink on the sink's late path
        set path [lindex [clock_arrival [get_pins $name] clk max {rise fall} {rise fall} 1] 3]
        set balance ""
        foreach path_pin $path {
            if {[regexp {^(clk_(?:tap_)?balance[^/]*)/} [get_full_name $path_pin] -> cell]} {
                set balance $cell
                break
            }
        }
        if {$balance eq "" || $balance in $balance_seen} continue
        lappend balance_seen $balance
        set inst [$block findInst $balance]
        set input [$inst findITerm A]
        set output [$inst getFirstOutput]
        set step [expr {[get_property [get_pins $balance/X] arrival_max_rise] - [get_property [get_pins $balance/A] arrival_max_rise]}]
        set sinks [tap_subtree_sinks $output]
        set tap_early inf
        set tap_late 0.0
        set setup inf
        foreach sink $sinks {
            if {![dict exists $late_of $sink]} continue
            lassign [dict get $late_of $sink] sink_late sink_early
            set tap_early [expr {min($tap_early, $sink_early)}]
            set tap_late [expr {max($tap_late, $sink_late)}]
            regexp {^(.*)/[^/]+$} $sink -> reg
            foreach data [get_pins -quiet -of_objects [get_cells -quiet $reg] -filter "direction==input"] {
                set slack [get_property $data slack_max]
                if {[string is double -strict $slack]} {
                    set setup [expr {min($setup, $slack)}]
                }
            }
        }
        set keep [expr {$tap_early - $step - $guard >= $early_min && $setup >= $step + $guard}]
        puts [format "skew: %s ahead of %d sinks, %.3f ns; sinks %.3f to %.3f ns, capture setup %.3f ns, earliest sink %.3f ns: %s" \
            $balance [llength $sinks] $step $tap_early $tap_late $setup $early_min [expr {$keep ? "taken out" : "kept"}]]
        if {!$keep} {
            set master [[$inst getMaster] getName]
            if {$master eq $largest} continue
            replace_cell $balance $largest
            set now [latest_clock_sink]
            set gain [expr {$latest - $now}]
            if {$gain > 0.005 && $setup >= $gain + $guard && $tap_early - $gain - $guard >= $early_min} {
                puts [format "skew: %s resized to %s, latest clock sink %.3f ns" $balance $largest $now]
                set latest $now
                incr trimmed
                foreach sink $sinks {
                    dict set changed $sink 1
                }
            } else {
                replace_cell $balance $master
                puts [format "skew: %s resized to %s gives the latest clock sink %.3f ns; kept %s" $balance $largest $now $master]
            }
            continue
        }
        set source [$input getNet]
        set loads [$output getNet]
        $input disconnect
        foreach load [$loads getITerms] {
            if {[$load isOutputSignal]} continue
            $load disconnect
            $load connect $source
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $loads
        incr trimmed
        foreach sink $sinks {
            dict set changed $sink 1
        }
        sta::arrivals_invalid
        set latest [latest_clock_sink]
    }
    puts [format "skew: latest clock sink %.3f ns (rise or fall, late), %d sinks over %.3f ns, %d balance buffers taken out or resized, latest now %.3f ns" \
        $first_latest $over $aim $trimmed $latest]
    return $trimmed
}
