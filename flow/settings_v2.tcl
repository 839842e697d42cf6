# Release 2.0 settings, sourced at the end of flow/settings.tcl when
# SETTINGS_OVERLAY names this file (make's v2 targets, mk/v2.mk). Each value
# here replaces a 1.x value of flow/settings.tcl, whose own value stays the
# default, so the 1.x builds are unchanged.

# Pins from the 1.x floorplan's list: the pin placer places the south pins
# by the netlist, and on release 1.2's netlist it moved 138 of them (run r2).
set pin_list flow/pins_1x.txt

# Kit from the first stage: the derived kit of the kit update, written by
# scripts/derive_kit.py into the build's kit folder (the banned cells left
# out of the cell Liberty and LEF, Metal1 to Metal5 capacitance times 1.1 in
# the extraction rules and in the flow's wire RC).
set kit_dir $::env(BUILD)/kit
foreach file {rc.tcl IHP_rcx_patterns.rules sg13g2_stdcell.lef} {
    if {![file exists $kit_dir/$file]} {
        error "settings_v2: no derived kit file $kit_dir/$file"
    }
}
source $kit_dir/rc.tcl
set cell_lef $kit_dir/sg13g2_stdcell.lef
set rcx_rules $kit_dir/IHP_rcx_patterns.rules
foreach corner $corners {
    set derived $kit_dir/[file tail [lindex $corner_libs($corner) 0]]
    if {![file exists $derived]} {
        error "settings_v2: no derived Liberty $derived"
    }
    set corner_libs($corner) [lreplace $corner_libs($corner) 0 0 $derived]
}
# The derived Liberty has no banned cell, so only the others stay dont-use.
set dont_use_cells [lmap cell $dont_use_cells {expr {$cell in $banned_cells ? [continue] : $cell}}]

# Spare cells: clusters on a grid over the band between the bank rows
# (flow/spares.tcl). The count is set from the first placement with spares,
# its congestion map and the floorplan check's 68% ceiling (doc/plan.rst,
# Release 2.0).
set spare_columns 11
set spare_rows 6
set spare_clusters 62
# The floorplan check's placed ceiling of 68% is there for signal routing on
# Metal2 to Metal5. The 62 clusters take 18,556 um2, 0.49 points of the core,
# but almost no signal wire: three tie nets within their own 79 um of row and
# the gate's clock pin each. The first placement with spares (w1) read 68.0%
# after the tree, about 67.5% without the spares, and its global route ended
# with no overflow on any layer (Metal2 48.3%, Metal3 47.5% of capacity used,
# against 46.4% and 44.8% for n8). So the ceiling rises by the spares' share.
set utilization_ceiling 68.5

# Clock tree: the leaves take the smallest buffer that keeps the clock-pin
# slew, so sg13g2_buf_2 joins the tree builder's list. The builder still
# chose sg13g2_buf_8 for every leaf (w1), so the leaves are sized after it,
# smallest first, to 0.12 ns of slew at their loads (flow/cts.tcl).
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# the plan's aims, which leave room for later metal-only ECOs
set clock_insertion_aim 2.65
set clock_skew_aim 0.57

# Closure ECO: no reserve for a kit update is needed, only the aims of
# +0.05 ns of setup and +0.02 ns of hold at sign-off's worst corner and mode.
# Setup is repaired to 0.10 ns, which leaves 0.05 ns for the difference
# between the ECO's own extraction and sign-off's; hold keeps the 1.x margin
# of 0.02 ns. Useful skew is bounded at the latest register clock, and SRAM
# clock pins more than 0.54 ns below the latest sink are tapped later, 30 ps
# under the skew aim of 0.57 ns as the kit-update ECO kept 30 ps under the
# limit of 0.6 ns.
set eco_setup_margin 0.10
set eco_skew_bound 1
set eco_sram_clock_target 0.54

# The incremental global routes of the global-route stage and the antenna
# repairs' own routes allow congestion: w3's hold repair stopped there with
# GRT-0232 at the corner of the south gap, where the south pins and their
# registers crowd, and then its antenna repair at the same place and at the
# mouth of the source SRAMs' channel (flow/grt.tcl, flow/drt.tcl). Detailed
# routing clears such overflow of one track.
set grt_incremental_flags {-allow_congestion}

# The kit is already the derived one, so global route's report at the
# derived corner (update_cap_scale in 1.x) reads the flow's own wire RC.
set update_cap_scale 1.0
