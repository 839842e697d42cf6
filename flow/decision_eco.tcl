# Decision control by functional ECO on the kit-update ECO's layout, in the
# derived kit (stage 13_decision)
# The patch (scripts/decision_diff.py, written as Tcl lists by
# scripts/decision_patch_tcl.py) gives the new cells, registers and clock
# gates of the patched synthesis and the register pins and ports that they
# now drive. With DECISION_EXTRACT=prefix and ODB this only extracts that
# layout, and with DECISION_REPORT=func|shift|capture, CORNER, ODB and SPEF
# it only times it.
source flow/settings.tcl
source flow/names.tcl
source flow/skew.tcl
source flow/wires.tcl
source flow/eco_lib.tcl
source flow/clock_sinks.tcl
source flow/eco_repair.tcl
set eco_stage 13_decision
set eco_label decision-eco
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# derived kit
set kit $build/kit
foreach file {rc.tcl IHP_rcx_patterns.rules sg13g2_stdcell.lef} {
    if {![file exists $kit/$file]} {
        error "decision_eco: no derived kit file $kit/$file"
    }
}
source $kit/rc.tcl
set cell_lef $kit/sg13g2_stdcell.lef
set rcx_rules $kit/IHP_rcx_patterns.rules
foreach corner $corners {
    set cell_lib [lindex $corner_libs($corner) 0]
    set derived $kit/[file tail $cell_lib]
    if {![file exists $derived]} {
        error "decision_eco: no derived Liberty $derived"
    }
    set corner_libs($corner) [lreplace $corner_libs($corner) 0 0 $derived]
}
set sdc_capture constraints/capture.sdc
set ::clock_tree_built 1

if {[info exists ::env(DECISION_EXTRACT)]} {
    read_db $::env(ODB)
    extract_and_scale $::env(DECISION_EXTRACT)
    exit 0
}

# timing report of one mode and corner
if {[info exists ::env(DECISION_REPORT)]} {
    set mode $::env(DECISION_REPORT)
    set corner $::env(CORNER)
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
    read_db $::env(ODB)
    read_sdc [set sdc_$mode]
    read_spef $::env(SPEF)
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "decision-timing %s %s: setup %.3f ns (%d endpoints below zero), hold %.3f ns (%d endpoints below zero)" \
        $mode $corner $setup $setup_misses $hold [llength $hold_ends]]
    if {[info exists ::env(HOLD_LIST)]} {
        set list [open $::env(HOLD_LIST) w]
        foreach path_end $hold_ends {
            puts $list "[get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 4]"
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
read_db $build/12_kit.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc_func
foreach corner $corners {
    read_spef -corner $corner $build/12_kit_$corner.spef
}
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
puts [format "decision-eco start: setup %.3f ns, hold %.3f ns" $setup_start $hold_start]

# Setup slack at each net's driver before the patch, for choosing which net
# of a buffer tree takes new loads
set start_slack [dict create]
set start_arrival [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    dict set start_slack [get_full_name $net] $slack
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]} {
        dict set start_arrival [get_full_name $net] [expr {max($rise, $fall)}]
    }
}

set dont_use_left {}
foreach cell $dont_use_cells {
    if {$cell ni $banned_cells} {
        lappend dont_use_left $cell
    }
}
set_dont_use $dont_use_left
set_flow_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

source $build/13_decision_patch.tcl
set prefix $decision_prefix
set eco_names [list drive ${prefix}_drive_ setup ${prefix}_setup_ capture ${prefix}_capture_hold_]
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        error "decision_eco: [$inst getName] already carries the new prefix $prefix"
    }
}
foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} {
        error "decision_eco: net [$net getName] already carries the new prefix $prefix"
    }
}

# Cells that drive nothing before the patch are not swept after it.
proc idle_cells {} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                set loaded 1
                break
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                    break
                }
            }
            if {$loaded} break
        }
        if {$outputs && !$loaded} {
            lappend idle [$inst getName]
        }
    }
    return $idle
}
remove_fillers
set idle_before [idle_cells]
set masters_start [cell_masters]
set signatures_start [net_signatures]
global_route -start_incremental

# Register names
# Registers are matched without the type suffix that synthesis gives them
# ($_DFF_P_, $_DFFE_PP_), which changes where a register gains or loses an
# enable.
proc base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\\[ \[ \\\] \]} $name] {} base
    return $base
}

# The database keeps the brackets of a name escaped.
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}

# new nets and cells
set new_nets [dict create]
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} {
            error "decision_eco: cannot create net $name"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "decision_eco: no instance $name"
    }
    return $inst
}

# The net that a reference names. A constant takes the net of an existing
# tie cell, the nearest one once the new cells are placed.
proc tie_output {value} {
    global tie_high tie_low
    return [lindex [expr {$value ? $tie_high : $tie_low}] 1]
}

proc tie_cells {value} {
    global tie_high tie_low tie_lists
    if {![info exists tie_lists($value)]} {
        set master [lindex [expr {$value ? $tie_high : $tie_low}] 0]
        set tie_lists($value) {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [[$inst findITerm [tie_output $value]] getNet] ne "NULL"} {
                lappend tie_lists($value) $inst
            }
        }
        if {![llength $tie_lists($value)]} {
            error "decision_eco: no $master in the layout"
        }
    }
    return $tie_lists($value)
}
proc reference_net {reference} {
    global registers
    lassign $reference kind name pin
    switch -- $kind {
        new {
            return [new_net $name]
        }
        register {
            set base [base_name $name]
            if {![dict exists $registers $base]} {
                error "decision_eco: no register $name"
            }
            set net [[[dict get $registers $base] findITerm $pin] getNet]
        }
        instance {
            set net [[[find_inst $name] findITerm $pin] getNet]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} {
                error "decision_eco: no port $name"
            }
            set net [$bterm getNet]
        }
        const {
            set net [[[lindex [tie_cells $name] 0] findITerm [tie_output $name]] getNet]
        }
        default {
            error "decision_eco: reference not understood: $reference"
        }
    }
    if {$net eq "NULL"} {
        error "decision_eco: $reference has no net"
    }
    return $net
}

proc create_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "decision_eco: no master $master_name for $name"
    }
    if {[[ord::get_db_block] findInst [db_name $name]] ne "NULL"} {
        error "decision_eco: $name exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    lappend ::new_insts $inst
    return $inst
}

# Clock pins are joined later, to leaves and gate copies of their own.
set new_insts {}
set clock_pins {}
foreach cell [concat $patch_cells $patch_gates] {
    lassign $cell name master pins
    set inst [create_cell $name $master]
    dict for {pin reference} $pins {
        if {$pin eq "CLK"} {
            lappend clock_pins [list $inst $reference]
            continue
        }
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# New registers are scan flops, as every register of the block.
set new_registers {}
foreach register $patch_registers {
    lassign $register name master pins
    if {![regsub {^sg13g2_df} $master {sg13g2_sdf} scan_master]} {
        error "decision_eco: $name is a $master, which has no scan twin"
    }
    set inst [create_cell $name $scan_master]
    lappend new_registers $inst
    dict set registers [base_name $name] $inst
    dict for {pin reference} $pins {
        if {$pin eq "CLK"} {
            lappend clock_pins [list $inst $reference]
            continue
        }
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}
puts "decision-eco: [llength $new_insts] cells created, [llength $new_registers] of them registers, [dict size $new_nets] nets"

# Port buffers
# Every port that the frozen block uses has a sg13g2_buf_1 at its pin. An
# input read only by the new logic (FIELD_BIAS on write data bits 16 to 31,
# strobes 2 and 3) and an output that was tied get one too: in trial d1 the
# new loads hung straight on apb_pwdata[29] from its Metal4 pin, and the
# detailed route left 36 shorts against the supply straps on that net.
set port_cell sg13g2_buf_1
set port_anchors [dict create]
proc bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {bterm direction} {
    global port_cell port_anchors prefix
    set name "${prefix}_[expr {$direction eq "input" ? "input" : "output"}]_[llength [dict keys $port_anchors]]"
    set buffer [create_cell $name $port_cell]
    set inner [new_net "${name}_net"]
    set outer [$bterm getNet]
    if {$direction eq "input"} {
        foreach iterm [$outer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        if {$outer ne "NULL"} {
            $bterm disconnect
        }
        set outer [new_net "${name}_port"]
        $bterm connect $outer
        [$buffer findITerm X] connect $outer
    }
    dict set port_anchors [$buffer getName] [bterm_point $bterm]
    return $buffer
}

# changed register pins, instance pins and output ports
foreach drive $patch_drives {
    lassign $drive kind name pin reference
    switch -- $kind {
        register {
            set base [base_name $name]
            if {![dict exists $registers $base]} {
                error "decision_eco: no register $name to drive"
            }
            set iterm [[dict get $registers $base] findITerm $pin]
        }
        instance {
            set iterm [[find_inst $name] findITerm $pin]
        }
        port {
            # An output port is driven through its port buffer, and one
            # that was tied gets a buffer of its own, as every port has.
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "decision_eco: no port $name"
            }
            set net [$bterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set iterm [[$driver getInst] findITerm A]
            } else {
                set iterm [[port_buffer $bterm output] findITerm A]
            }
        }
        default {
            error "decision_eco: drive not understood: $drive"
        }
    }
    if {$iterm eq "NULL"} {
        error "decision_eco: no pin for $drive"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [reference_net $reference]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads {}
    set old_loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend loads $iterm
        } else {
            incr old_loads
        }
    }
    if {[llength $loads] && !$old_loads} {
        port_buffer $bterm input
    }
}
puts "decision-eco: [dict size $port_anchors] port buffers for ports that the new logic uses first"

# placement of the new cells
# Each new cell goes to the mean place of the pins that it connects to,
# the new cells among them taken where they stand, until the places settle.
# Nets of more than 16 pins (resets, scan enable, write data) and tie nets
# pull nothing, since their loads spread over the block.
# Loads of a net as sign-off counts fanout, antenna diodes left out
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list $x $y]
}
set place_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend place_nets [$inst getName] $net
    }
}
set fixed_points [dict create]
foreach inst $new_insts {
    set points {}
    if {[dict exists $place_nets [$inst getName]]} {
        foreach net [dict get $place_nets [$inst getName]] {
            foreach other [$net getITerms] {
                if {[lsearch -exact $new_insts [$other getInst]] < 0 && [[$other getInst] isPlaced]} {
                    lappend points [pin_place $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    dict set fixed_points [$inst getName] $points
}
set all_fixed {}
dict for {name points} $fixed_points {
    lappend all_fixed {*}$points
}
if {![llength $all_fixed]} {
    error "decision_eco: the new cells connect to no placed cell"
}
proc mean_point {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set start_point [mean_point $all_fixed]
foreach inst $new_insts {
    set points [dict get $fixed_points [$inst getName]]
    set place([$inst getName]) [expr {[llength $points] ? [mean_point $points] : $start_point}]
}

# The new registers of one name stand together beside the register of that
# name (the other bits of a widened word), or else beside the existing cells
# that their outputs reach through new logic, or else beside a register of
# their unit, whichever is nearest the centre of those, and pull the logic
# between them. In trial d2 the pair copy seq.decision_control stood with
# the sequencer, far from the compare that it feeds, and that path missed
# by 7.8 ns.
# The centre itself can fall on an SRAM, and registers set there were
# legalized up to 260 um apart.
# A register whose outputs reach only new registers stands beside the
# driver of the net that every bit's input logic reads with the least
# slack, else beside the register of its unit nearest the unit's centre.
# The sequencer's pair copy seq.decision_control, read by the decision
# unit's copy a cycle later, has no such net (ABC builds some bits' load
# enable from the inverse), so it stands by the unit's centre, 400 um from
# the pair-start tree. In d9 it stood beside the decision unit, 800 um
# from that tree, and its load enable missed by 4.3 ns at the first
# extraction. d12, with the copy at the driver of the net that half its
# bits read, read -0.816, -0.279 and -0.064 ns at its first three
# extractions, against d11's -0.843, -0.249 and +0.021 ns.
# The existing cells that the registers' outputs reach through new logic
proc load_points {registers} {
    global new_insts
    set points {}
    set seen {}
    set pending {}
    foreach inst $registers {
        lappend pending [[$inst findITerm Q] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[lsearch -exact $new_insts $inst] < 0} {
                lappend points [pin_place $iterm]
                continue
            }
            if {[lsearch -exact $registers $inst] >= 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $points
}

# Existing nets that a new register's input logic reads
proc input_nets {inst} {
    global new_nets
    set nets {}
    set seen {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        if {![dict exists $new_nets [$net getName]]} {
            lappend nets [$net getName]
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $nets
}

# The root of the buffer tree of the net that every register reads, the
# one of least slack, or NULL
proc shared_input_root {registers} {
    global start_slack
    set shared [input_nets [lindex $registers 0]]
    foreach inst [lrange $registers 1 end] {
        set nets [input_nets $inst]
        set shared [lmap name $shared {expr {$name in $nets ? $name : [continue]}}]
    }
    set keyed {}
    foreach name $shared {
        set net [[ord::get_db_block] findNet $name]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[driver_of $net] eq "NULL"} continue
        set slack [expr {[dict exists $start_slack [$net getName]] ? [dict get $start_slack [$net getName]] : Inf}]
        lappend keyed [list $slack $net]
    }
    if {![llength $keyed]} {
        return NULL
    }
    return [lindex [lsort -real -index 0 $keyed] 0 1]
}

set anchored {}
dict for {name point} $port_anchors {
    set place([db_name $name]) $point
    lappend anchored [db_name $name]
}
set rooted {}
set stems [dict create]
foreach inst $new_registers {
    set base [base_name [$inst getName]]
    regsub {(\[[0-9]+\])+$} $base {} stem
    dict lappend stems $stem $inst
}
dict for {stem members} $stems {
    set unit [string range $stem 0 [expr {[string last . $stem] - 1}]]
    set siblings {}
    set unit_registers {}
    dict for {name other} $registers {
        if {[lsearch -exact $new_registers $other] >= 0} continue
        regsub {(\[[0-9]+\])+$} $name {} other_stem
        if {$other_stem eq $stem} {
            lappend siblings [pin_place [$other findITerm CLK]]
        } elseif {$unit ne "" && [string first $unit. $name] == 0
                  && [string first . [string range $name [string length $unit.] end]] < 0} {
            lappend unit_registers [pin_place [$other findITerm CLK]]
        }
    }
    set candidates [expr {[llength $siblings] ? $siblings : [load_points $members]}]
    if {![llength $candidates]} {
        set root [shared_input_root $members]
        if {$root ne "NULL"} {
            set candidates [list [pin_place [driver_of $root]]]
            lappend rooted {*}$members
        } else {
            set candidates $unit_registers
        }
    }
    if {![llength $candidates]} continue
    lassign [mean_point $candidates] cx cy
    set keyed {}
    foreach point $candidates {
        lassign $point x y
        lappend keyed [list [expr {abs($x - $cx) + abs($y - $cy)}] $point]
    }
    set anchor [lindex [lsort -real -index 0 $keyed] 0 1]
    foreach inst $members {
        set place([$inst getName]) $anchor
        lappend anchored [$inst getName]
    }
}
puts "decision-eco: [dict size $port_anchors] port buffers placed at their pins, [expr {[llength $anchored] - [dict size $port_anchors]}] new registers beside registers of their name or unit"

# The input stage of a register placed at its input's root, the new cells
# up to two deep whose output reaches only that register, stands beside
# it, so that a long wire falls on the stage's inputs and not between the
# stage and the register. In d9 the pair copy's a21oi stood 400 um from
# its register, pulled towards the configuration word, and drove 0.25 pF
# at 3.2 ns of slew. Other registers keep their input logic free: in d10,
# stages anchored at every bit of frame_threshold stretched the carry
# chain of F - B between them, and it missed by 4.8 ns.
set staged 0
foreach inst $rooted {
    if {![info exists place([$inst getName])]} continue
    set pending [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 2 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL" || ![dict exists $new_nets [$net getName]] || [load_count $net] != 1} continue
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[string match sg13g2_sdf* [[$cell getMaster] getName]] || [$cell getName] in $anchored} continue
            set place([$cell getName]) $place([$inst getName])
            lappend anchored [$cell getName]
            incr staged
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set pending $next
    }
}
puts "decision-eco: $staged cells of registers' input stages placed beside their registers"

for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_insts {
        set name [$inst getName]
        if {$name in $anchored} continue
        set points [dict get $fixed_points $name]
        if {[dict exists $place_nets $name]} {
            foreach net [dict get $place_nets $name] {
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name ne $name && [info exists place($other_name)]} {
                        lappend points $place($other_name)
                    }
                }
            }
        }
        if {[llength $points]} {
            set place($name) [mean_point $points]
        }
    }
}
foreach inst $new_insts {
    lassign $place([$inst getName]) x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc legalize_new {} {
    global masters_start
    set locked [lock_unchanged $masters_start]
    detailed_placement
    unlock_cells $locked
}
legalize_new

# Sign-off holds every net to 8 loads (the kit's fanout limit).
set max_fanout 8

# Wide nets reached through buffers, and ties
# New pins on a reset, scan enable, load enable or port net join, in groups
# of at most 7 within 200 um, the net of that buffer tree whose driver is
# nearest among those with a load to spare and at least 0.3 ns of setup
# slack before the patch; a group larger than that net's spare loads takes
# a fanout buffer of its own on it. A tied pin joins the nearest tie cell's
# net with a load to spare. In d8 single pins took the nearest net with a
# load to spare, which put the pair copy's load enable on the sequencer's
# pair-start nets of least slack, and d9 missed by 4.3 ns there.
proc buffer_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && [$iterm getSigType] ne "CLOCK"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[buffer_tree_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}


proc serpentine {iterms} {
    global gate_band dbu
    set keyed {}
    foreach iterm $iterms {
        lassign [pin_place $iterm] x y
        set band [expr {$y / round($gate_band * $dbu)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

# Groups of at most size pins within diameter um: each starts at the first
# pin left in serpentine order and takes the nearest pins left.
proc pin_groups {iterms size diameter} {
    global dbu
    set left [serpentine $iterms]
    set groups {}
    while {[llength $left]} {
        set seed [lindex $left 0]
        lassign [pin_place $seed] sx sy
        set near {}
        foreach iterm [lrange $left 1 end] {
            lassign [pin_place $iterm] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance <= $diameter * $dbu} {
                lappend near [list $distance $iterm]
            }
        }
        set members [list $seed]
        foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$size - 2}]] {
            lappend members [lindex $entry 1]
        }
        lappend groups $members
        set left [lmap iterm $left {expr {$iterm in $members ? [continue] : $iterm}}]
    }
    return $groups
}

proc place_at_centre {inst iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [pin_place $iterm]
    }
    lassign [mean_point $points] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set fanout_buffers 0
proc fanout_buffer {source members} {
    global prefix fanout_buffers
    set buffer [create_cell "${prefix}_fanout_[incr fanout_buffers]" sg13g2_buf_2]
    set out [new_net "[$buffer getName]_net"]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out
    place_at_centre $buffer $members
    return $buffer
}

# A data pin's group takes the net where the signal would arrive first,
# counting the wire to it at 0.5 ns/mm (a buf_2 leg in the slow corner),
# and reset and scan enable pins the nearest net. In d10 the pair copy's
# load enable took the nearest net, a leaf of the pair-start tree 1.4 ns
# later than the tree's buf_8 600 um away, and missed by 0.54 ns.
proc data_pins {iterms} {
    foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] ni {RESET_B SET_B SCE}} {
            return 1
        }
    }
    return 0
}

set slack_floor 0.3
set wire_delay 0.0005
proc tree_target {net x y exclude data} {
    global max_fanout start_slack start_arrival slack_floor prefix wire_delay dbu
    set best $net
    set best_key {2 Inf}
    foreach candidate [buffer_tree_nets $net] {
        if {[load_count $candidate] >= $max_fanout} continue
        set driver [driver_of $candidate]
        if {$driver eq "NULL" || [$driver getInst] in $exclude
            || [string match ${prefix}_fanout_* [[$driver getInst] getName]]} continue
        lassign [pin_place $driver] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set name [$candidate getName]
        set tight [expr {[dict exists $start_slack $name] && [dict get $start_slack $name] < $slack_floor}]
        set cost $distance
        if {$data && [dict exists $start_arrival $name]} {
            set cost [expr {[dict get $start_arrival $name] + $wire_delay * $distance}]
        }
        if {$tight < [lindex $best_key 0] || ($tight == [lindex $best_key 0] && $cost < [lindex $best_key 1])} {
            set best $candidate
            set best_key [list $tight $cost]
        }
    }
    return $best
}

proc nearest_tie_net {value iterm} {
    lassign [pin_place $iterm] x y
    set best_distance Inf
    foreach tie [tie_cells $value] {
        if {[load_count [[$tie findITerm [tie_output $value]] getNet]] >= $::max_fanout} continue
        lassign [pin_place [$tie findITerm [tie_output $value]]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$tie findITerm [tie_output $value]] getNet]
        }
    }
    return $best
}

set tie_nets [dict create]
foreach value {0 1} {
    foreach tie [tie_cells $value] {
        dict set tie_nets [[[$tie findITerm [tie_output $value]] getNet] getName] $value
    }
}
# A port buffer's input stays on its port: in d6 it was moved onto the
# buffer's own output, which left the 18 inputs read first by the new
# logic open (seen in the scan simulation's build of the netlist).
set rehomed 0
set rehome_buffers 0
set tree_pins [dict create]
foreach inst $new_insts {
    if {[dict exists $port_anchors [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $new_nets [$net getName]]} continue
        if {[dict exists $tie_nets [$net getName]]} {
            set nearest [nearest_tie_net [dict get $tie_nets [$net getName]] $iterm]
            if {$nearest ne $net} {
                $iterm disconnect
                $iterm connect $nearest
                incr rehomed
            }
        } else {
            dict lappend tree_pins [$net getName] $iterm
        }
    }
}
proc join_tree {net iterms} {
    global max_fanout rehomed rehome_buffers
    foreach members [pin_groups $iterms [expr {$max_fanout - 1}] 200] {
        foreach iterm $members {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        lassign [mean_point [lmap iterm $members {pin_place $iterm}]] x y
        set target [tree_target $net $x $y [lmap iterm $members {$iterm getInst}] [data_pins $members]]
        if {$max_fanout - [load_count $target] >= [llength $members]} {
            foreach iterm $members {
                $iterm connect $target
            }
        } else {
            fanout_buffer $target $members
            incr rehome_buffers
        }
        if {$target ne $net} {
            incr rehomed [llength $members]
        }
    }
}
dict for {net_name iterms} $tree_pins {
    join_tree [$block findNet $net_name] $iterms
}
puts "decision-eco: $rehomed new pins moved within their buffer tree, $rehome_buffers fanout buffers for groups"
foreach inst $new_insts {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $inputs} {
            error "decision_eco: [$inst getName] drives its own input net [[$iterm getNet] getName]"
        }
    }
}

# Clock leaves and gate copies
# A leaf of the tree takes at most 8 sinks and a gate copy at most 5
# registers within 40 um, so no new group hangs on an existing leaf. Each
# group gets leaf buffers of its own on the node that feeds the nearest
# existing leaf of its clock, of that leaf's size, and placed at the
# group's centre; a gate with more registers than a copy takes is copied.

# The root of a clock net (the clk port's net or the APB clock mux's
# output) and whether a gate lies on the way
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $net $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $net $gated]
        }
        if {$net eq "NULL"} {
            error "decision_eco: clock path of [$inst getName] is open"
        }
    }
    error "decision_eco: no clock root within 64 stages"
}

set gate_sinks 5
set gate_diameter 40
set gate_copies 0
set gated_pins [dict create]
set free_pins [dict create]
foreach entry $clock_pins {
    lassign $entry inst reference
    set iterm [$inst findITerm CLK]
    if {[lindex $reference 0] eq "new"} {
        dict lappend gated_pins [lindex $reference 1] $iterm
    } else {
        set root [lindex [clock_root [reference_net $reference]] 0]
        dict lappend free_pins [$root getName] $iterm
    }
}

# gate copies
dict for {gate_net iterms} $gated_pins {
    set net [new_net $gate_net]
    set gate [[driver_of $net] getInst]
    set groups [pin_groups $iterms $gate_sinks $gate_diameter]
    set index 0
    foreach members $groups {
        if {$index == 0} {
            set driver $gate
            set driver_net $net
        } else {
            set driver [create_cell "${prefix}_gate_copy_[incr gate_copies]" [[$gate getMaster] getName]]
            set driver_net [new_net "[$driver getName]_clock"]
            foreach pin {GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$driver findITerm GCLK] connect $driver_net
            foreach entry $clock_pins {
                if {[lindex $entry 0] eq $gate} {
                    set root [lindex [clock_root [reference_net [lindex $entry 1]]] 0]
                    dict lappend free_pins [$root getName] [$driver findITerm CLK]
                }
            }
        }
        $driver_net setSigType CLOCK
        foreach iterm $members {
            $iterm connect $driver_net
        }
        place_at_centre $driver $members
        incr index
    }
}

# existing leaves of each clock, ungated, with their node
proc existing_leaves {root_name} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdf* $master] || [string match $::prefix* [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        set driver [driver_of $clock]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [clock_root $clock] root gated
        if {$gated || [$root getName] ne $root_name} continue
        lappend leaves [list [$inst findITerm CLK] [$driver getInst]]
    }
    return $leaves
}

# A node of the tree keeps to the fanout limit too. Where the node that
# feeds the nearest leaf has no load to spare, the groups beyond its spare
# hang on copies of that node's buffer, on the same input and placed at
# their centre, so their insertion keeps the node's number of stages. In
# d6 the new leaves took the nodes up to 15 loads (the APB clock's two
# splits were full already), which sign-off's electrical group failed.
# Where that input is full as well, a group takes the nearest node beside
# the full one that has a load to spare.
proc clock_leaf {node neighbour members root_name distance} {
    global prefix clock_leaves dbu
    set buffer [create_cell "${prefix}_clock_leaf_[expr {[llength $clock_leaves] + 1}]" [[$neighbour getMaster] getName]]
    set leaf_net [new_net "[$buffer getName]_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $node
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $members {
        $iterm connect $leaf_net
    }
    place_at_centre $buffer $members
    lappend clock_leaves [list [$buffer getName] [$neighbour getName] [llength $members]]
    puts [format "decision-eco: %s drives %d sinks on %s beside %s (%.1f um)" [$buffer getName] [llength $members] \
        $root_name [$neighbour getName] [expr {$distance / double($dbu)}]]
}

set clock_leaves {}
set clock_nodes 0
dict for {root_name iterms} $free_pins {
    set leaves [existing_leaves $root_name]
    if {![llength $leaves]} {
        error "decision_eco: no existing leaf on $root_name"
    }
    set node_groups [dict create]
    foreach members [pin_groups $iterms $cts_cluster_size $cts_cluster_diameter] {
        lassign [mean_point [lmap iterm $members {pin_place $iterm}]] x y
        set best_distance Inf
        foreach leaf $leaves {
            lassign [pin_place [lindex $leaf 0]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set neighbour [lindex $leaf 1]
            }
        }
        set node [[$neighbour findITerm A] getNet]
        lassign [pin_place [driver_of $node]] nx ny
        dict lappend node_groups [$node getName] \
            [list [expr {abs($nx - $x) + abs($ny - $y)}] $neighbour $members $best_distance]
    }
    dict for {node_name entries} $node_groups {
        set node [$block findNet $node_name]
        set entries [lsort -real -index 0 $entries]
        set spare [expr {$max_fanout - [load_count $node]}]
        if {$spare < 0} {
            set spare 0
        }
        foreach entry [lrange $entries 0 [expr {$spare - 1}]] {
            lassign $entry - neighbour members distance
            clock_leaf $node $neighbour $members $root_name $distance
        }
        set rest [lrange $entries $spare end]
        if {![llength $rest]} continue
        set node_buffer [[driver_of $node] getInst]
        if {![string match sg13g2_buf_* [[$node_buffer getMaster] getName]]} {
            error "decision_eco: clock node $node_name is full and driven by [[$node_buffer getMaster] getName]"
        }
        set input [[$node_buffer findITerm A] getNet]
        set siblings {}
        foreach iterm [$input getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$sibling getMaster] getName]]
                && ![string match ${prefix}_* [$sibling getName]]} {
                lappend siblings [[$sibling findITerm X] getNet]
            }
        }
        while {[llength $rest] && [load_count $input] >= $max_fanout} {
            set entry [lindex $rest 0]
            set rest [lrange $rest 1 end]
            lassign $entry - neighbour members distance
            lassign [mean_point [lmap iterm $members {pin_place $iterm}]] x y
            set best_distance Inf
            foreach sibling $siblings {
                if {[load_count $sibling] >= $max_fanout} continue
                lassign [pin_place [driver_of $sibling]] sx sy
                set sibling_distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$sibling_distance < $best_distance} {
                    set best_distance $sibling_distance
                    set best $sibling
                }
            }
            if {$best_distance == Inf} {
                error "decision_eco: clock node $node_name, its input [$input getName] and every node beside it are full"
            }
            puts "decision-eco: clock node $node_name and its input are full, a leaf goes on [$best getName]"
            clock_leaf $best $neighbour $members $root_name $distance
        }
        for {set first 0} {$first < [llength $rest]} {incr first $max_fanout} {
            set chunk [lrange $rest $first [expr {$first + $max_fanout - 1}]]
            if {[load_count $input] >= $max_fanout} {
                error "decision_eco: clock node $node_name and its input [$input getName] are both full"
            }
            set copy [create_cell "${prefix}_clock_node_[incr clock_nodes]" [[$node_buffer getMaster] getName]]
            set copy_net [new_net "[$copy getName]_net"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            set sinks {}
            foreach entry $chunk {
                lappend sinks {*}[lindex $entry 2]
            }
            place_at_centre $copy $sinks
            puts "decision-eco: [$copy getName] copies [$node_buffer getName] for [llength $chunk] leaves"
            foreach entry $chunk {
                lassign $entry - neighbour members distance
                clock_leaf $copy_net $neighbour $members $root_name $distance
            }
        }
    }
}
puts "decision-eco: $gate_copies gate copies, $clock_nodes clock node copies, [llength $clock_leaves] clock leaves"
foreach entry $clock_pins {
    if {[[[lindex $entry 0] findITerm CLK] getNet] eq "NULL"} {
        error "decision_eco: [[lindex $entry 0] getName] has no clock"
    }
}

# Scan
# The chains are consecutive runs of one serpentine from the southwest
# corner. Each new flop joins it after the nearest flop on it, and the
# chain boundaries then move along it until the eight chains are equal
# within one flop. Only the scan inputs at the boundaries and around the new
# flops, and the scan ports' nets, are joined anew.
proc scan_order {} {
    global scan_chains
    set block [ord::get_db_block]
    set order {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        set end_net [$scan_out getNet]
        set length 0
        while {1} {
            set reach [buffer_tree_nets $net]
            if {$end_net in $reach} break
            set next NULL
            foreach candidate $reach {
                foreach iterm [$candidate getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                        set next [$iterm getInst]
                        break
                    }
                }
                if {$next ne "NULL"} break
            }
            if {$next eq "NULL" || $length > 4000} {
                error "decision_eco: chain $chain is broken after $length flops"
            }
            lappend order [list $chain $next]
            set net [[$next findITerm Q] getNet]
            incr length
        }
    }
    return $order
}

set scan_enable_nets [buffer_tree_nets [$block findNet scan_en]]
set old_order [scan_order]
set chain_of [dict create]
foreach entry $old_order {
    dict set chain_of [[lindex $entry 1] getName] [lindex $entry 0]
}

# The net that feeds each chain's first flop, and the first buffer input on
# the way from its last flop to scan_out. A new last flop drives that path
# through a buffer of its own beside it: in trial d2 the port buffer went
# straight onto the new last flops, and in d3 their outputs took over the
# old path, so each drove the wire to the south pins itself (0.48 pF on
# luma_interp.window[3][50]) and scan_out and the flops' own loads lost up
# to 2.4 ns.
set scan_out_cell sg13g2_buf_1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [lindex [lsearch -inline -index 0 -integer $old_order $chain] 1]
    set chain_in($chain) [[$first findITerm SCD] getNet]
    set object [$block findBTerm "scan_out\[$chain\]"]
    set net [$object getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "decision_eco: scan_out\[$chain\] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_sdf* $master]} break
        if {![string match sg13g2_buf_* $master]} {
            error "decision_eco: scan_out\[$chain\] is reached through $master"
        }
        set object [[$driver getInst] findITerm A]
        set net [$object getNet]
    }
    set chain_out($chain) $object
}

set order [lmap entry $old_order {lindex $entry 1}]
foreach inst $new_registers {
    lassign [pin_place [$inst findITerm CLK]] x y
    set best_distance Inf
    set best_index 0
    set index 0
    foreach other $order {
        if {[lsearch -exact $new_registers $other] < 0} {
            lassign [pin_place [$other findITerm CLK]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
        }
        incr index
    }
    set order [linsert $order [expr {$best_index + 1}] $inst]
}
join_tree [$block findNet scan_en] [lmap inst $new_registers {$inst findITerm SCE}]

# equal runs, none ending on a synchronizer's first stage
set total [llength $order]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match $scan_end_excluded [[lindex $members $last] getName]]} {
        set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
    }
    lappend chains $members
    incr start $length
}

set rejoined 0
set report [open $build/13_decision_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous $chain_in($chain)
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        set current [$scan_data getNet]
        # A scan input fed through hold buffers from the flop before it is
        # left as it stands.
        set fed 0
        if {$current ne "NULL"} {
            if {$current eq $previous || $current in [buffer_tree_nets $previous]} {
                set fed 1
            }
        }
        if {!$fed} {
            if {$current ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            incr rejoined
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "${prefix}_scan_[$inst getId]"]
        }
        set previous [$output getNet]
    }
    set object $chain_out($chain)
    if {[$object getNet] ne $previous && !([$object getNet] in [buffer_tree_nets $previous])} {
        set last [lindex $members end]
        set buffer [create_cell "${prefix}_scan_out_$chain" $scan_out_cell]
        set tap [new_net "[$buffer getName]_net"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $tap
        $object disconnect
        $object connect $tap
        place_at_centre $buffer [list [$last findITerm Q]]
        incr rejoined
    }
    puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "decision-eco: [llength $new_registers] flops joined the chains, $rejoined scan inputs and outputs joined anew"

# old logic
# A cell is removed only when nothing that it drives is left: after the new
# cones took over, the old cones' cells that fed only changed pins drive
# nothing. Logic that an unchanged cone shares keeps a load and stays.
set removed {}
while {1} {
    set sweep {}
    foreach name [idle_cells] {
        if {$name ni $idle_before} {
            lappend sweep $name
        }
    }
    if {![llength $sweep]} break
    foreach name $sweep {
        set inst [$block findInst $name]
        if {[string match $prefix* $name]} {
            error "decision_eco: the new cell $name drives nothing"
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
}
set dangling 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr dangling
    }
}
puts "decision-eco: [llength $removed] old cells removed, $dangling nets left without pins removed"

# Fanout of the nets that new pins joined
# Where a net is still over the limit, its new loads go to buffers of
# their own, at most 7 each and placed at their centre, driven from the
# net of the existing tree that the rehoming would choose. A fanout
# buffer's own net is not a source: in d8 each buffer hung on the one
# before, in chains of up to six buf_2. A new cell that
# drives more than 8 loads, as ABC's netlist does behind buffers that the
# difference reads as wires, drives such buffers itself. This follows the
# sweep, so that loads of removed cells do not count. In d6, joining
# without counting gave 41 nets over the limit (43 loads on one scan
# enable buffer), which sign-off's electrical group failed.

set overfull {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"
            || [$iterm getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || $net in $overfull} continue
        if {[load_count $net] > $max_fanout} {
            lappend overfull $net
        }
    }
}
foreach net $overfull {
    set driver [driver_of $net]
    set new_driver [expr {$driver ne "NULL" && [lsearch -exact $new_insts [$driver getInst]] >= 0}]
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$new_driver || [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend moved $iterm
        }
    }
    set groups [pin_groups $moved [expr {$max_fanout - 1}] 200]
    foreach members $groups {
        set source $net
        if {!$new_driver} {
            lassign [mean_point [lmap iterm $members {pin_place $iterm}]] cx cy
            set source [tree_target $net $cx $cy [lmap iterm $members {$iterm getInst}] [data_pins $members]]
        }
        fanout_buffer $source $members
    }
}
# A tree with no load to spare takes the last buffer on the net itself,
# so loads move onto that buffer until the net is within the limit.
set still_over 0
foreach net $overfull {
    set excess [expr {[load_count $net] - $max_fanout}]
    if {$excess <= 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"
            && ![string match ${prefix}_fanout_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$excess + 1 > $max_fanout - 1 || [llength $loads] < $excess + 1} {
        incr still_over
        puts "decision-eco: [$net getName] keeps [load_count $net] loads"
        continue
    }
    fanout_buffer $net [lrange [serpentine $loads] 0 $excess]
}
puts "decision-eco: [llength $overfull] nets over the fanout limit, $fanout_buffers buffers, $still_over left over"

legalize_new
check_placement -verbose

# repair and routing
set drt_args [list -output_drc $build/13_decision_drc.rpt -verbose 1]
set setup_margin_eco 0.02
set hold_margin_eco 0.05
set decision_drive_cell sg13g2_buf_8
set decision_setup_cell sg13g2_buf_4

# Hold in scan capture, which this session does not time, is listed on the
# round's extraction in sessions of its own, one corner each.
proc capture_lists {round} {
    global build
    set files {}
    foreach corner {slow fast} {
        set prefix $build/13_decision_r$round
        set list ${prefix}_capture_$corner.txt
        exec env DECISION_REPORT=capture CORNER=$corner ODB=$prefix.odb SPEF=${prefix}_$corner.spef HOLD_LIST=$list \
            openroad -no_init -threads $::env(THREADS) -exit flow/decision_eco.tcl > ${prefix}_capture_$corner.log 2>@ stderr
        puts [exec grep -h {^decision-timing} ${prefix}_capture_$corner.log]
        lappend files $list
    }
    return $files
}

proc decision_round {round capture_files} {
    global build setup_margin_eco hold_margin_eco decision_drive_cell overflow antenna_rounds
    global resized_electrical buffered_electrical buffered_setup decision_setup_cell
    set before [net_signatures]
    set masters [cell_masters]
    file delete $build/13_decision_congestion_r$round.rpt
    global_route -start_incremental

    # Setup is sized by repair_timing, and every slow driver left on a path
    # below the margin then gets a buffer (buffer_weak_setup_drivers with
    # weak_only 0), which the new logic's long nets need. repair_timing's
    # own buffering failed here: on d3's first round it stopped with
    # RSZ-0074 (no global route for a net) and, outside the incremental
    # route, with a segmentation fault.
    incr resized_electrical [size_electrical]
    repair_timing -setup -setup_margin $setup_margin_eco -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    # The new registers hang on leaves beside their neighbours, which can be
    # earlier than the registers that launch into them: on d5's first round
    # decision.frame_threshold[19] was clocked 0.316 ns before the frame sum
    # and missed by 0.318 ns. Such an endpoint is clocked later while its
    # hold and the paths that it launches keep their guard.
    delay_capture_clocks $setup_margin_eco 0.1 0.15 3 1
    set locked [lock_unchanged $masters]
    repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent 2
    unlock_cells $locked
    if {[llength $capture_files]} {
        pad_capture_hold $capture_files
    }
    incr resized_electrical [size_electrical]
    incr buffered_setup [buffer_weak_setup_drivers $setup_margin_eco $decision_setup_cell 0.3 0]
    incr buffered_electrical [buffer_stuck_drivers $decision_drive_cell]
    set touched [legalize_and_reroute r$round $masters $before]

    set report $build/13_decision_congestion_r$round.rpt
    set overflow [expr {[file exists $report] && [file size $report] > 0}]
    if {$overflow} {
        puts "decision-eco r$round: global route kept overflow, antennas left to the report"
    } elseif {[catch {incr antenna_rounds [repair_antennas_routed]} message]} {
        puts "decision-eco r$round: antenna repair stopped: $message"
    }
    return $touched
}

tighten_cap_limits $cap_margin
set resized_electrical 0
set buffered_electrical 0
set buffered_setup 0
set antenna_rounds 0
set overflow 0

# The patch is routed first, with every unchanged cell locked.
set rerouted [legalize_and_reroute r0 $masters_start $signatures_start]
set report $build/13_decision_congestion_r0.rpt
if {[file exists $report] && [file size $report] > 0} {
    puts "decision-eco r0: global route kept overflow"
}
extract_round 0
puts [format "decision-eco r0 extracted: setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit" \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength [electrical_violators]]]

# Each new leaf against the leaf beside which it hangs: the mean latency of
# their sinks, midway between the early and late arrival of this session
# of both corners (the clock report judges each corner alone)
proc leaf_latency {net} {
    set latencies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            lappend latencies [clock_sink_latency $pin]
        }
    }
    return [expr {[llength $latencies] ? [tcl::mathop::+ {*}$latencies] / [llength $latencies] : "nan"}]
}
set leaf_spread 0.0
foreach leaf $clock_leaves {
    lassign $leaf name neighbour
    set new_latency [leaf_latency [[[$block findInst $name] findITerm X] getNet]]
    set old_latency [leaf_latency [[[$block findInst $neighbour] findITerm X] getNet]]
    set leaf_spread [expr {max($leaf_spread, abs($new_latency - $old_latency))}]
    puts [format "decision-eco r0: leaf %s %.3f ns, beside %s %.3f ns" $name $new_latency $neighbour $old_latency]
}

set decision_rounds 4
set capture_files [capture_lists 0]
for {set decision_round 1} {$decision_round <= $decision_rounds} {incr decision_round} {
    incr rerouted [decision_round $decision_round $capture_files]
    if {$decision_round == $decision_rounds || $overflow} break
    extract_round $decision_round
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set electrical [llength [electrical_violators]]
    puts [format "decision-eco r%d extracted: setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit" \
        $decision_round $setup $hold $electrical]
    set capture_files [capture_lists $decision_round]
    set capture_left 0
    foreach file $capture_files {
        if {[file size $file] > 0} {
            set capture_left 1
        }
    }
    if {$setup >= 0 && $hold >= 0 && !$electrical && !$capture_left} break
}
set rounds [expr {min($decision_round, $decision_rounds)}]
puts "decision-eco: $rounds repair rounds"

require_all_wired decision_eco
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/13_decision_antenna.rpt]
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
puts "decision_eco: [rename_nets_apart] nets renamed apart from instances"
write_db $build/13_decision.odb
write_def $build/13_decision.def
write_verilog -remove_cells $fill_cells $build/13_decision.v

extract_and_scale $build/13_decision
foreach corner $corners {
    read_spef -corner $corner $build/13_decision_$corner.spef
}

set summary [open $build/13_decision.txt w]
puts $summary "setup_wns_start_ns [format %.3f $setup_start]"
puts $summary "hold_wns_start_ns [format %.3f $hold_start]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "patch_cells [llength $new_insts]"
puts $summary "patch_registers [llength $new_registers]"
puts $summary "old_cells_removed [llength $removed]"
puts $summary "gate_copies $gate_copies"
puts $summary "clock_leaves [llength $clock_leaves]"
puts $summary "clock_node_copies $clock_nodes"
puts $summary "clock_leaf_spread_r0_ns [format %.3f $leaf_spread]"
puts $summary "scan_joins $rejoined"
puts $summary "fanout_buffers $fanout_buffers"
puts $summary "electrical_resized $resized_electrical"
puts $summary "electrical_buffered $buffered_electrical"
puts $summary "setup_buffered $buffered_setup"
puts $summary "rounds $rounds"
puts $summary "capture_hold_buffers $capture_index"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_overflow $overflow"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "route_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "banned_cells $banned"

# fanout as sign-off counts it, clock nets included and tie nets left out
# (k7's SRAM test inputs hang 9 to 11 on one tie cell each)
set fanout_over 0
foreach net [$block getNets] {
    if {[load_count $net] > $max_fanout && ![dict exists $tie_nets [$net getName]]} {
        incr fanout_over
        puts "decision-eco: [$net getName] drives [load_count $net] loads"
    }
}
puts $summary "fanout_over $fanout_over"
close $summary
set removed_list [open $build/13_decision_removed.txt w]
foreach entry $removed {
    puts $removed_list [join $entry "\t"]
}
close $removed_list
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

exec $::env(PYTHON_EXE) scripts/def_to_gds.py $klayout_tech $build/13_decision.def $build/13_decision.gds \
    $tech_lef $cell_lef {*}$sram_lefs -- $cell_gds {*}$sram_gds >@ stdout 2>@ stderr
if {$banned} {
    error "decision_eco: $banned banned cells in the result"
}
