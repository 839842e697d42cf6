# Setup repair without buffer chains
# repair_timing can string a dozen or more one-load rebuffer cells in series
# on a side path and then fail on it. In run f2 such chains cost a chroma
# path 2 ns. Chains of two or more are taken out again and the path is
# repaired once more by sizing alone.
proc output_load_count {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 0
            }
            set loads 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            return $loads
        }
    }
    return 0
}

proc chained_rebuffers {} {
    set block [ord::get_db_block]
    set single {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [output_load_count $inst] == 1} {
            dict set single [$inst getName] $inst
        }
    }
    set chained {}
    dict for {name inst} $single {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour ne $name && [dict exists $single $neighbour]} {
                    lappend chained $name
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach other [[$iterm getNet] getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour ne $name && [dict exists $single $neighbour]} {
                    lappend chained $name
                }
            }
        }
    }
    return [lsort -unique $chained]
}

proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin
    set chained [chained_rebuffers]
    puts "repair_setup: [llength $chained] chained rebuffer cells removed"
    # remove_buffers with no names strips every buffer, the clock tree too.
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $margin -skip_buffering
    }
}
