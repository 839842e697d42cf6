# Settings, threads and both corners' views, for every OpenROAD stage
source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Cell area without macros, hold-buffer area and the number of banned cells,
# for the stage summaries
proc cell_summary {} {
    global banned_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banned 0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] in $banned_cells} {
            incr banned
        }
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    return [list $cell_area $hold_area $banned]
}
