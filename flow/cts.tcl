# Clock tree: own trunk from the southwest pin, tree builder below the taps
source flow/load.tcl
source flow/repair.tcl
source flow/clock_split.tcl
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

# insert_buffer appends a number to the names that it is given, from one
# counter for buffers and nets, so a net named like its buffer can end up
# with another buffer's name. Net names therefore end in _net.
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
            -buffer_name $name -net_name ${name}_net]
        set net [output_net $buffer]
        incr index
    }
    return $net
}

# Points at equal steps along a path of straight segments, ending at its end
proc points_on_path {path step} {
    set length 0.0
    for {set k 1} {$k < [llength $path]} {incr k} {
        lassign [lindex $path [expr {$k - 1}]] x0 y0
        lassign [lindex $path $k] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set n 1} {$n <= $count} {incr n} {
        set left [expr {$length * $n / $count}]
        for {set k 1} {$k < [llength $path]} {incr k} {
            lassign [lindex $path [expr {$k - 1}]] x0 y0
            lassign [lindex $path $k] x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $piece + 1e-6 || $k == [llength $path] - 1} {
                set fraction [expr {$piece > 0 ? min(1.0, $left / $piece) : 1.0}]
                lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
                break
            }
            set left [expr {$left - $piece}]
        }
    }
    return $points
}

set clk_net [$block findNet clk]
proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]}]
}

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
    # A spare cluster's gate stays fixed where its cluster stands.
    if {[string match spare_* [$gate getName]]} continue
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
set sram_pins {}
set mux_pins {}
set sink_pins {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
    } elseif {![is_sink $inst] && [$inst getMaster] ne $gate_master} {
        lappend mux_pins $iterm
    } else {
        lappend sink_pins $iterm
    }
}
puts "clk loads: [llength $sink_pins] registers and gates, [llength $sram_pins] SRAM, [llength $mux_pins] clock mux"

# H-tree over the box of the sinks
# Tap (i, j) sits at the middle of region (i, j) of a 4 x 4 split of the box,
# which is where an H-tree of four levels ends, and takes every register and
# gate copy in its region.
set box_lx Inf
set box_ly Inf
set box_ux -Inf
set box_uy -Inf
foreach iterm [concat $sink_pins $sram_pins] {
    lassign [$iterm getAvgXY] ok x y
    set box_lx [expr {min($box_lx, $x / double($dbu))}]
    set box_ly [expr {min($box_ly, $y / double($dbu))}]
    set box_ux [expr {max($box_ux, $x / double($dbu))}]
    set box_uy [expr {max($box_uy, $y / double($dbu))}]
}
set box_w [expr {$box_ux - $box_lx}]
set box_h [expr {$box_uy - $box_ly}]
set side [expr {1 << ($htree_levels / 2)}]
puts [format "sink box %.1f %.1f %.1f %.1f um, %d x %d taps" $box_lx $box_ly $box_ux $box_uy $side $side]

proc region_of {iterm} {
    global box_lx box_ly box_w box_h side dbu
    lassign [$iterm getAvgXY] ok x y
    set i [expr {int(($x / double($dbu) - $box_lx) / $box_w * $side)}]
    set j [expr {int(($y / double($dbu) - $box_ly) / $box_h * $side)}]
    return [list [expr {min($side - 1, max(0, $i))}] [expr {min($side - 1, max(0, $j))}]]
}

# Channels (cts_channel_gap; none in 1.x)
# A channel lies between two macros stacked one above the other, over the x
# range that both cover, where the gap between them is at most
# cts_channel_gap. Its sinks take a tap of their own at their centre, fed
# beside the taps of the region that holds that centre. In a region's tap
# the tree builder clustered them with sinks on the far side of a macro, and
# their leaf nets ran round it (run r2, the source pair).
set channels {}
if {$cts_channel_gap > 0} {
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach lower $macro_boxes {
        lassign $lower l_lx l_ly l_ux l_uy
        foreach upper $macro_boxes {
            lassign $upper u_lx u_ly u_ux u_uy
            set lx [expr {max($l_lx, $u_lx)}]
            set ux [expr {min($l_ux, $u_ux)}]
            set gap [expr {$u_ly - $l_uy}]
            if {$ux > $lx && $gap > 0 && $gap <= $cts_channel_gap * $dbu} {
                lappend channels [list $lx $l_uy $ux $u_ly]
            }
        }
    }
}
proc channel_of {iterm} {
    global channels
    lassign [$iterm getAvgXY] ok x y
    set k 0
    foreach channel $channels {
        lassign $channel lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return $k
        }
        incr k
    }
    return -1
}

set region_sinks {}
set region_srams {}
set region_muxes {}
set region_extra {}
set channel_sinks {}
foreach iterm $sink_pins {
    set k [channel_of $iterm]
    if {$k >= 0} {
        dict lappend channel_sinks $k $iterm
    } else {
        dict lappend region_sinks [region_of $iterm] [pin_name $iterm]
    }
}
foreach iterm $sram_pins {
    dict lappend region_srams [region_of $iterm] $iterm
}
foreach iterm $mux_pins {
    dict lappend region_muxes [region_of $iterm] [pin_name $iterm]
}

# taps
set tap_nets {}
set tap_regions {}
for {set i 0} {$i < $side} {incr i} {
    for {set j 0} {$j < $side} {incr j} {
        set x [expr {$box_lx + ($i + 0.5) * $box_w / $side}]
        set y [expr {$box_ly + ($j + 0.5) * $box_h / $side}]
        set tap_point($i,$j) [list $x $y]
        if {![dict exists $region_sinks [list $i $j]]} {
            error "clock tree: region $i $j has no sinks"
        }
        set tap [add_buffer -load_pins [dict get $region_sinks [list $i $j]] -buffer_cell $trunk_cell \
            -location [list $x $y] -buffer_name clk_tap_${i}_$j -net_name clk_tap_${i}_${j}_net]
        set node($i,$j) $tap
        lappend tap_nets [output_net $tap]
        lappend tap_regions [list $i $j]
    }
}

# channel taps, fed beside the taps of their centre's region
dict for {k iterms} $channel_sinks {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [pin_name $iterm]
    }
    set x [expr {$sum_x / [llength $iterms] / double($dbu)}]
    set y [expr {$sum_y / [llength $iterms] / double($dbu)}]
    set tap [add_buffer -load_pins $pins -buffer_cell $trunk_cell -location [list $x $y] \
        -buffer_name clk_tap_channel_$k -net_name clk_tap_channel_${k}_net]
    lappend tap_nets [output_net $tap]
    lappend tap_regions [list channel $k]
    set region [region_of [$tap findITerm A]]
    dict lappend region_extra $region "[$tap getName]/A"
    puts [format "channel %d: %d sinks, tap at (%.1f, %.1f) um beside region %s" $k [llength $pins] $x $y $region]
}

# The SRAM clock pins and the APB clock mux hang beside the taps, on the
# net that feeds them, so that they skip the tree below the tap. The SRAM
# feeds are delayed later to sit a stated amount ahead of their region.
set sram_feeds {}
set feed_insts {}
dict for {region iterms} $region_srams {
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set pin [pin_name $iterm]
        set name clk_sram_[llength $sram_feeds]
        set feed [add_buffer -load_pins [list $pin] -buffer_cell $cts_root_cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net]
        lappend sram_feeds [list $region $feed $pin]
        lappend feed_insts $feed
        dict lappend region_extra $region "[$feed getName]/A"
    }
}
set mux_feeds {}
dict for {region pins} $region_muxes {
    lassign $region i j
    set mux_feed [add_buffer -load_pins $pins -buffer_cell $trunk_cell -location $tap_point($i,$j) \
        -buffer_name clk_mux_feed -net_name clk_mux_feed_net]
    lappend feed_insts $mux_feed
    lappend mux_feeds $mux_feed
    dict lappend region_extra $region "[$mux_feed getName]/A"
}

# Nodes are built from the taps upwards. Each level pairs neighbours across
# the split that the level below made, alternately in x and y, and its
# buffer sits midway between the pair. Without buffers at the last level a
# node of the level above drives its four taps directly.
set step_x 1
set step_y 1
set level $htree_levels
foreach key [array names node] {
    set node_pins($key) [list "[$node($key) getName]/A"]
    lassign [$node($key) getLocation] x y
    set node_xy($key) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
while {$level > 0} {
    set along_x [expr {$level % 2 == 0}]
    array unset next_pins
    array unset next_xy
    foreach key [lsort [array names node_pins]] {
        lassign [split $key ,] i j
        if {$along_x ? ($i % (2 * $step_x)) : ($j % (2 * $step_y))} continue
        if {$along_x} {
            set partner "[expr {$i + $step_x}],$j"
        } else {
            set partner "$i,[expr {$j + $step_y}]"
        }
        set loads [concat $node_pins($key) $node_pins($partner)]
        foreach member [list $key $partner] {
            if {$level == $htree_levels && [dict exists $region_extra [split $member ,]]} {
                lappend loads {*}[dict get $region_extra [split $member ,]]
            }
        }
        lassign $node_xy($key) x0 y0
        lassign $node_xy($partner) x1 y1
        set point [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        if {$level == $htree_levels && !$htree_last_level_buffered} {
            set next_pins($key) $loads
        } else {
            set name clk_htree_${level}_[string map {, _} $key]
            set buffer [add_buffer -load_pins $loads -buffer_cell $trunk_cell -location $point \
                -buffer_name $name -net_name ${name}_net]
            set next_pins($key) [list "[$buffer getName]/A"]
            set root $buffer
        }
        set next_xy($key) $point
    }
    array unset node_pins
    array unset node_xy
    array set node_pins [array get next_pins]
    array set node_xy [array get next_xy]
    if {$along_x} {
        set step_x [expr {$step_x * 2}]
    } else {
        set step_y [expr {$step_y * 2}]
    }
    incr level -1
}
lassign [$root getLocation] root_x root_y
set center [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Feeds beside their node (cts_feeds_at_node; at their loads in 1.x)
# Each SRAM and clock-mux feed moves to the buffer that drives its input, so
# that the H-tree net carries a stub to it and the feed's own net the wire
# to its load. The SRAM balance buffers below are placed at the feed, and
# detailed placement legalizes them all after the tree builder.
if {$cts_feeds_at_node} {
    foreach feed $feed_insts {
        set driver [[[$feed findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock tree: feed [$feed getName] has no driver"
        }
        lassign [[$driver getInst] getLocation] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        puts [format "feed %s beside %s at (%.1f, %.1f) um" [$feed getName] [[$driver getInst] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# trunk
# From the pin it climbs the south row's west gap to the band, then runs
# east along the band's foot and north to the root, clear of the source pair.
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
        error "clock tree: [pin_name $iterm] still on clk below the trunk"
    }
}
set core [$block getCoreArea]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_start [list [expr {[$clk_box xMin] / double($dbu) + $trunk_pin_offset}] [expr {[$core yMin] / double($dbu) + $trunk_pin_offset}]]
set band_foot [list [lindex $trunk_start 0] [expr {$box_ly + $trunk_step / 4}]]
set corner [list [lindex $center 0] [lindex $band_foot 1]]
set trunk_points [concat [list $trunk_start] [points_on_path [list $trunk_start $band_foot $corner $center] $trunk_step]]
lay_trunk $clk_net $trunk_points $trunk_cell clk_trunk

# The trunk and H-tree take no non-default rule. With a 2W 2S rule on
# Metal4 and Metal5 (run n2) the detailed router left 12 of their 21 nets in
# pieces and 16 minimum-area violations on them, and reported neither; the
# sign-off's LVS and routing checks found them. They keep the clock layers.
# clock_ndr names the layers of a rule at twice their minimum width and
# spacing (none in 1.x; release 2.0 tries Metal4 and Metal5 in a trial of its
# own, flow/settings_v2_ndr.tcl); it goes on every net that a
# trunk or H-tree buffer drives and on clk, once the taps are balanced.
proc assign_clock_ndr {layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "clock tree: no layer $name for the non-default rule"
        }
        lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
        lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set nets {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getName] eq "clk"
            || ($driver ne "NULL" && [regexp {^clk_(trunk|htree|tap_balance)} [[$driver getInst] getName]])} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            lappend nets [$net getName]
        }
    }
    puts "clock tree: non-default rule ($widths, spacing $spacings) on [llength $nets] nets: $nets"
}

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

# Sinks that the tree builder left without a clock
# In runs n2 and n4 the builder left one clock-gate copy with its CLK pin
# unconnected, and the sign-off of n2 found its two registers unclocked. The
# cause is not known. Such a pin joins the net of the nearest sink that a
# buffer of the tree clocks. A sink behind a clock gate is no candidate: in
# run r3's first tree stage a gate copy so joined the output of another
# unit's gate copy, which gated its registers twice.
set clocked {}
set orphans {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $clock_gate_cell && ![string match sg13g2_sdf* $master]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        lappend orphans $clock_pin
    } elseif {[$net getName] ne [$clk_net getName]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            lappend clocked $clock_pin
        }
    }
}
foreach orphan $orphans {
    lassign [$orphan getAvgXY] ok x y
    set best NULL
    set best_distance Inf
    foreach candidate $clocked {
        lassign [$candidate getAvgXY] ok cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "clock tree: no clocked sink near [pin_name $orphan]"
    }
    $orphan connect [$best getNet]
    puts [format "clock tree: %s had no clock, joined %s (%.1f um away)" [pin_name $orphan] \
        [[$best getNet] getName] [expr {$best_distance / double($dbu)}]]
}

# Builder buffers over the fanout limit (cts_split_fanout; none in 1.x)
# On r3's tree the builder rooted five register trees on a buffer that drove
# 16 or 32 buffers, over the Liberty limit of 8: in shift the root below the
# APB clock mux drove 0.40 pF with 0.32 ns of slew at the slow corner, and
# the closure ECO split them after routing, out of the balance below. They
# are split here, ahead of the balancing.
if {$cts_split_fanout} {
    split_clock_fanout "clock tree"
}

# propagated clocks from here on
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Leaf sizing (leaf_buffers; none in 1.x)
# The tree builder takes sg13g2_buf_8 for every buffer, leaves included, even
# with smaller cells in its list (run w1). Each leaf, a builder's buffer
# that drives sinks only, takes the smallest cell of leaf_buffers whose slew
# at every load stays within leaf_slew_target at the slow corner on placement
# parasitics; the target leaves room under the 150 ps clock-pin limit for
# the routed wire. This is done before the balancing below, which then sees
# the leaves' own delays.
proc size_leaves {cells target} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    array set sized {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set output [output_net $inst]
        if {$output eq "NULL"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [pin_name $iterm]]
            }
        }
        set chosen [[$inst getMaster] getName]
        foreach cell $cells {
            $inst swapMaster [$db findMaster $cell]
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $target} {
                set chosen $cell
                break
            }
            set chosen $cell
        }
        if {![info exists sized($chosen)]} {
            set sized($chosen) 0
        }
        incr sized($chosen)
    }
    puts "leaf sizing: [join [lmap cell [lsort [array names sized]] {format "%s %d" $cell $sized($cell)}] {, }] (slew target $target ns)"
}
# The parasitics are estimated again before the next edit: an insert_buffer
# after the swaps, without it, left the estimate inconsistent (EST-0104).
if {[llength $leaf_buffers]} {
    size_leaves $leaf_buffers $leaf_slew_target
    estimate_parasitics -placement
}

# The tree is balanced on the late arrival at the slow corner, which is what
# sets insertion and setup, rather than on a mean over the corners.
proc latency {pin} {
    return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers and SRAMs below a net, through buffers and,
# with gates set, through clock gates as well.
proc sinks_below {net gates} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        # A spare cluster's gate has its enables tied low and passes no clock
        # in timing, so its flops have no arrival (-inf) and count in no mean.
        if {[string match spare_* [$inst getName]]} continue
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
# the gated mean of the same tap, one buffer a round on every root still
# early, with one estimate of the parasitics a round.
set register_roots {}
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
        if {[$iterm isInputSignal] && [string match clkbuf_regs_* [$root getName]]} {
            lappend register_roots [list $root [sinks_below [output_net $root] 0] $target]
        }
    }
}
for {set round 0} {$round < $balance_max_buffers} {incr round} {
    set added 0
    foreach entry $register_roots {
        lassign $entry root pins target
        if {[mean_latency $pins] < $target - $balance_tolerance} {
            add_buffer -net [[output_net $root] getName] -buffer_cell $cts_root_cell \
                -buffer_name clk_balance -net_name clk_balance_net
            incr added
        }
    }
    puts "register tree balance round $round: $added buffers added"
    if {!$added} break
    estimate_parasitics -placement
}
foreach entry $register_roots {
    lassign $entry root pins target
    puts [format "balance %s: ungated mean %.3f ns, gated mean %.3f ns" [$root getName] [mean_latency $pins] $target]
}

# Taps against each other
# Regions differ in sinks and so in tree depth. Every tap whose region is
# early gets a buffer ahead of it each round, until all are within the
# tolerance of the latest region.
proc tap_means {} {
    global tap_nets
    set means {}
    foreach tap $tap_nets {
        lappend means [mean_latency [sinks_below $tap 1]]
    }
    return $means
}
proc add_buffer_before {inst name} {
    global cts_root_cell dbu
    lassign [$inst getLocation] x y
    add_buffer -load_pins [list "[$inst getName]/A"] -buffer_cell $cts_root_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
}
# A buffer adds about buffer_step, so a tap takes one only when it is more
# than half of that early, or the latest tap would be overtaken and the
# target would climb round by round.
set buffer_step 0.12
set target [tcl::mathfunc::max {*}[tap_means]]
for {set round 0} {$round < $tap_balance_max_buffers} {incr round} {
    set means [tap_means]
    set added 0
    foreach tap $tap_nets mean $means {
        if {$mean < $target - max($balance_tolerance, $buffer_step / 2)} {
            add_buffer_before [[$tap getFirstOutput] getInst] clk_tap_balance
            incr added
        }
    }
    puts [format "tap balance round %d: means %.3f to %.3f ns, %d buffers added" \
        $round [tcl::mathfunc::min {*}$means] $target $added]
    if {!$added} break
    estimate_parasitics -placement
}

# SRAM feeds against their region
# Each SRAM clock pin is brought to its region's mean less the stated lead.
set region_mean {}
foreach region $tap_regions mean [tap_means] {
    dict set region_mean $region $mean
}
for {set round 0} {$round < $sram_balance_max_buffers} {incr round} {
    set added 0
    foreach feed $sram_feeds {
        lassign $feed region inst pin
        set arrival [latency [get_pins $pin]]
        if {$arrival < [dict get $region_mean $region] - $sram_clock_early - max($balance_tolerance, $buffer_step / 2)} {
            add_buffer_before $inst clk_sram_balance
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach feed $sram_feeds {
    lassign $feed region inst pin
    puts [format "sram %s: %.3f ns, region mean %.3f ns" $pin [latency [get_pins $pin]] [dict get $region_mean $region]]
}
# The clock mux against the taps (cts_mux_balance; not in 1.x)
# In shift and capture the APB registers run on clk through the clock mux,
# whose feed hangs beside a node of the H-tree's last level. On r3's
# extracted layout they were then the latest sinks in shift (2.659 ns late,
# skew 0.670 ns, against 2.594 and 0.573 ns in func): the feed, the mux and
# the builder's tree below it take longer than a tap's tree. With test_mode
# and scan_en held high as in shift, the mean arrival of the registers below
# the mux is set against the latest tap mean: if it is later by more than
# the tolerance, the feed moves up one level of the H-tree, to the node that
# drives its node, and then takes a buffer ahead of it each round while it
# is more than the tolerance early. The aim lies cts_mux_early ahead of the
# latest tap: on r3 the APB registers gained 0.07 ns more than the latest
# func sink from the tree stage's placement parasitics to the extraction
# (shift insertion 2.431 against 2.391 ns there, 2.659 against 2.594 ns on
# the routed layout).
proc sinks_through {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} continue
        if {[is_sink $inst]} {
            lappend pins [get_pins [pin_name $iterm]]
        } else {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend pins {*}[sinks_through $below]
            }
        }
    }
    return $pins
}
if {$cts_mux_balance} {
    set test_ports [get_ports {test_mode scan_en}]
    set_case_analysis 1 $test_ports
    set target [expr {[tcl::mathfunc::max {*}[tap_means]] - $cts_mux_early}]
    foreach feed $mux_feeds {
        set pins [sinks_through [output_net $feed]]
        set mean [mean_latency $pins]
        puts [format "clock mux feed %s: %d sinks, mean %.3f ns in shift, aim %.3f ns" \
            [$feed getName] [llength $pins] $mean $target]
        if {$mean > $target + $balance_tolerance} {
            set input [$feed findITerm A]
            set feed_node [[[$input getNet] getFirstOutput] getInst]
            set upper_net [[$feed_node findITerm A] getNet]
            set upper_driver [$upper_net getFirstOutput]
            if {$upper_driver eq "NULL" || ![string match clk_htree_* [[$upper_driver getInst] getName]]} {
                error "clock tree: the node above [$feed_node getName] is no H-tree buffer"
            }
            $input disconnect
            $input connect $upper_net
            lassign [[$upper_driver getInst] getLocation] x y
            $feed setLocation $x $y
            $feed setPlacementStatus PLACED
            estimate_parasitics -placement
            puts [format "clock mux feed %s: moved from %s to %s at (%.1f, %.1f) um, mean %.3f ns" \
                [$feed getName] [$feed_node getName] [[$upper_driver getInst] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [mean_latency $pins]]
        }
        for {set round 0} {$round < $tap_balance_max_buffers} {incr round} {
            if {[mean_latency $pins] >= $target - max($balance_tolerance, $buffer_step / 2)} break
            add_buffer_before $feed clk_mux_balance
            estimate_parasitics -placement
        }
        puts [format "clock mux feed %s: %d buffers ahead, mean %.3f ns in shift" [$feed getName] $round [mean_latency $pins]]
    }
    set_case_analysis 0 $test_ports
}

detailed_placement
if {[llength $clock_ndr]} {
    assign_clock_ndr $clock_ndr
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
source flow/capture.tcl
repair_capture_hold -margin $hold_margin -parasitics placement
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
