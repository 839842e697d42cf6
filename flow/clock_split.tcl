# Clock nets over the fanout limit, for the tree stage (cts_split_fanout)
# and the closure ECO
# The tree builder can leave a root buffer driving more than the kit's limit
# of 8. Its loads are split, by position, among copies of that buffer, so
# every sink below it gains the same stage. The message names the stage.
proc split_clock_fanout {{stage eco}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set max_fanout 8
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] <= $max_fanout} continue
        set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach member $members {
                lassign $member x y pin
                incr sum_x $x
                incr sum_y $y
                lappend pins $pin
            }
            set location [list [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]]
            set name "[$inst getName]_split$group"
            insert_buffer -load_pins $pins -buffer_cell [[$inst getMaster] getName] -location $location \
                -buffer_name $name -net_name $name
        }
        puts "$stage: [$inst getName] drove [llength $loads] loads, split into $groups"
    }
}
