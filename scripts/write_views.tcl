# Hand-off timing view of the final layout at one corner, and the abstract
# with the first corner
# usage: ODB=file SPEF=file CORNER=slow|fast OUT=folder openroad -exit scripts/write_views.tcl
source flow/settings.tcl
set corner $::env(CORNER)
set out $::env(OUT)

# One corner a session: with both loaded the fast view would take the slow
# clock-to-output and hide hold misses at the top.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(SPEF)

write_timing_model -library_name kfme_$corner $out/kfme_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/kfme.lef
    write_sdc -no_timestamp $out/kfme.sdc
}
