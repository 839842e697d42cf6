# SRAM clock pins to tap later in the closure ECO (release 2.0), listed in a
# session of the slow corner alone, as the clock report times them.
# usage: ODB=file SPEF=file CLOCK_LIST=file openroad -exit flow/sram_clock_list.tcl
source flow/settings.tcl
source flow/clock_sinks.tcl
source flow/sram_clocks.tcl
set_thread_count $::env(THREADS)
if {$eco_sram_clock_target eq ""} {
    error "sram_clock_list: no eco_sram_clock_target in the settings"
}
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
# SPEF, SDC, SPEF again: each port budget counts from the register nearest
# the mean arrival of the extracted tree (scripts/write_views.tcl)
read_spef $::env(SPEF)
read_sdc $sdc_func
read_spef $::env(SPEF)
write_sram_clock_list $::env(CLOCK_LIST) $eco_sram_clock_target
