# SRAM clock taps, for the kit-update ECO (flow/kit_eco.tcl) and release
# 2.0's closure ECO (flow/eco.tcl, eco_sram_clock_target). Each sources
# flow/clock_sinks.tcl first.
#
# The own clock report judges skew at one corner as the late arrival of the
# latest sink less the early arrival of the earliest, less the pessimism of
# their common clock path. The SRAM clock pins are tapped early on purpose
# (their read paths bind), so they are the earliest sinks. Each SRAM clock
# pin whose skew to the latest register or SRAM clock pin, taken that way,
# is above the target is listed, in a session with the slow corner alone as
# in the clock report, with the move of its midpoint that closes the gap: a
# stage that moves the midpoint by its delay moves the early arrival by 0.95
# times it (the early derate). The ECO taps the pin later
# (delay_sram_clocks). The target leaves 30 ps under the limit for the
# difference between the ECO's extraction and sign-off's.
proc write_sram_clock_list {file target} {
    set clock_name clk
    set latest ""
    set srams {}
    foreach candidate [clock_sink_candidates] {
        lassign $candidate pin kind inst
        if {$kind eq "gate" || ![pin_on_clock $pin $clock_name]} continue
        set late [lindex [clock_arrival $pin $clock_name max rise rise] 0]
        if {![finite $late]} {
            error "sram_clocks: [get_full_name $pin] has no late arrival of $clock_name"
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $pin]
        }
        if {$kind eq "sram"} {
            lappend srams [list $inst $pin]
        }
    }
    if {![llength $srams]} {
        error "sram_clocks: no SRAM clock pin on $clock_name"
    }
    lassign $latest late latest_pin
    set latest_trace [lindex [clock_arrival $latest_pin $clock_name max rise rise 1] 3]
    set list [open $file w]
    set count 0
    foreach sram $srams {
        lassign $sram name pin
        lassign [clock_arrival $pin $clock_name min rise rise 1] early - - trace
        if {![finite $early]} {
            error "sram_clocks: $name has no early arrival of $clock_name"
        }
        set common ""
        foreach a [lreverse $latest_trace] b [lreverse $trace] {
            if {$a ne $b} break
            set common $a
        }
        if {$common eq ""} {
            error "sram_clocks: $name shares no clock path with [get_full_name $latest_pin]"
        }
        set skew [expr {$late - $early - [node_pessimism $common $clock_name rise]}]
        set needed [expr {($skew - $target) / 0.95}]
        puts [format "kit-clock: %s skew %.3f ns to the latest sink" $name $skew]
        if {$needed > 0} {
            puts $list [list $name [format %.4f $needed] [format %.4f $skew]]
            incr count
        }
    }
    close $list
    puts [format "kit-clock: latest sink %s at %.3f ns late, %d SRAM clock pins more than %.3f ns of skew below it" \
        [get_full_name $latest_pin] $late $count $target]
}

# Each listed SRAM clock pin gets sg13g2_buf_1 stages at the pin, one at a
# time, until the mean of its early and late arrival has moved by the
# listed amount. In this session of both corners the pin's late arrival is
# the slow corner's, which a new stage moves by 1.05 times its delay (the
# late derate) where the mean moves by its delay. A stage is added only
# while the SRAM's outputs keep the guard of setup after it, taking the
# last stage's move as the next one's (0.1 ns before the first). Hold at
# the SRAM's inputs, which the later tap shortens, is repaired next in the
# round. The new stage has no extracted wire in this session (it sits at
# the pin); the round's extraction times it as routed.
proc delay_sram_clocks {file guard max_steps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set buffers 0
    foreach line $lines {
        if {$line eq ""} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
            error "kit_eco: unparsed line in $file: $line"
        }
        lassign $line name needed
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "kit_eco: no SRAM $name"
        }
        set clock [get_pins "$name/A_CLK"]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        set start [get_property $clock arrival_max_rise]
        set step 0.1
        set moved 0.0
        set steps 0
        while {$steps < $max_steps && $moved < $needed} {
            set setup inf
            foreach pin $outputs {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && $slack < $setup} {
                    set setup $slack
                }
            }
            if {$setup - 1.05 * $step < $guard} {
                puts [format "kit-clock: %s stops at %.3f ns of output setup" $name $setup]
                break
            }
            lassign [[$inst findITerm A_CLK] getAvgXY] ok x y
            set buffer "kit_sram_clock_[incr ::kit_sram_clock_index]"
            insert_buffer -load_pins $clock -buffer_cell sg13g2_buf_1 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            sta::arrivals_invalid
            incr steps
            incr buffers
            set previous $moved
            set moved [expr {([get_property $clock arrival_max_rise] - $start) / 1.05}]
            set step [expr {$moved - $previous}]
        }
        puts [format "kit-clock: %s A_CLK later by %.3f ns in %d stages (%.3f ns asked)" $name $moved $steps $needed]
    }
    return $buffers
}
set kit_sram_clock_index 0
