# Fill, final views and GDS
source flow/load.tcl
read_db $build/9_drt.odb

# IHP's fill cells carry only the rails, so they go in after routing. The
# decap cells are left out, since they would break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells $fill_cells $build/10_final.v

# GDS
exec $::env(PYTHON_EXE) scripts/def_to_gds.py $klayout_tech $build/10_final.def $build/10_final.gds \
    $tech_lef $cell_lef {*}$sram_lefs -- $cell_gds {*}$sram_gds >@ stdout 2>@ stderr
