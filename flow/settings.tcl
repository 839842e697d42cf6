# Kithairon-FME implementation settings, by stage

# kit
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $pdk_dir/sg13g2_sram/lef/$master.lef
}

# The SRAM fast view is characterised at -55 C, the cells at -40 C.
set corners {slow fast}
set corner_libs(slow) [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend corner_libs(slow) $pdk_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $pdk_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# The delay cells and the 4-input mux stay out of synthesis and every repair,
# because the late kit release removes them and the ECO could not afford the swap.
set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_mux4_1}
set dont_use_cells [concat $banned_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# constraints
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# synthesis
set top kfme
set clock_period_ps 7407
set abc_script flow/abc.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# scan
set scan_chains 8
set scan_bands 32
set scan_end_excluded {*first_stage*}

# floorplan
# Outline 1.6:1 from 53% starting utilization: 1,335,510 um2 of synthesized
# cells (first full synthesis, ABC buffers left out) and 658,062 um2 of SRAM
# over a core of 3.76 mm2. Set again from the netlist at RTL freeze.
set die_height 1550.4
set die_width [expr {1.6 * $die_height}]
set core_margin 10.5
set site CoreSite

set ref_master RM_IHPSG13_1P_256x64_c2_bm_bist
set src_master RM_IHPSG13_1P_256x32_c2_bm_bist
set ref_pattern {*ref_store*}
set src_pattern {*src_store*}
# Two rows of three banks, each against its core edge with its pins facing
# the band of logic between them. A row is 3 x 784.48 um of the 2,459.64 um
# core, which leaves one 106 um gap in each: in the north row between the
# luma pair and the chroma bank, for the north pins, and in the south row at
# the west end, for the clk pin, the trunk and every other south pin.
# Banks in a row stand this far apart. Abutted, their well and buried-layer
# shapes broke the NW.b1, NBL.c and NBL.d spacing rules at every joint (n2r).
set ref_bank_spacing 5.0
# bank -> row, slot from the west or east end of its row, orientation
set ref_banks {
    0 {north {west 0} R0}
    1 {north {west 1} R0}
    4 {north {east 0} R0}
    2 {south {east 2} MX}
    3 {south {east 1} MX}
    5 {south {east 0} MX}
}
# source pair at the west edge, midway up the band, pins facing each other
set src_channel 60.0
set src_center_fraction 0.5
set src_slots {
    0 {upper R0}
    1 {lower MX}
}
set macro_halo 10.0
set macro_halo_pins 20.0

set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_spacing_um 0.48
# pin boxes from a list instead of the pin placer (flow/floorplan.tcl): none
# in 1.x, whose floorplan the list holds
set pin_list ""
# The 249 south pins share the south gap, about 95 um of edge, and the 77
# north pins the north gap, so the top and bottom edges take pins on Metal2
# and Metal4.
set pin_ver_layers {Metal2 Metal4}
set clk_pin_offset 5.0

# Metal1 to Metal5 for signals, TopMetal1 and TopMetal2 for supplies only
set min_route_layer Metal2
set max_route_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set tm1_width 3.0
set tm1_pitch 60.0
set tm1_offset 20.0
set tm2_width 3.0
set tm2_pitch 60.0
set tm2_offset 20.0
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 5.0

# wire RC for every estimate, in kohm and pF per um
# These are the platform's fit of OpenROAD's estimate to OpenRCX on IHP
# SG13G2 designs. The technology LEF's own values gave about half the
# extracted capacitance and a fifth of the resistance, so the first routed
# run missed setup by 5.4 ns where global route had shown -0.06 ns.
set layer_rc {
    Metal1 {8.54576e-03 1e-10}
    Metal2 {2.53519e-03 1.69121e-04}
    Metal3 {1.54329e-03 1.82832e-04}
    Metal4 {6.31424e-04 1.66454e-04}
    Metal5 {6.84051e-04 8.57431e-05}
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set signal_wire_rc {2.07259e-03 1.73072e-04}
# Clock nets route on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's. On Metal2 to Metal5 the f4 tree's insertion came to 3.455 ns at
# the slow corner. Their estimate is the mean of the two layers.
set clock_min_layer Metal4
set clock_wire_rc {6.57738e-04 1.26099e-04}
# Sign-off extracts the slow corner with 1.12 and the fast corner with 0.88
# times the nominal capacitance, resistance unchanged.
set cap_scale(slow) 1.12
set cap_scale(fast) 0.88

# Wire RC of one corner, or of every corner when none is named, with the
# capacitance times cap_factor
proc set_flow_rc {{cap_factor 1.0} {corner ""}} {
    global layer_rc via_resistance signal_wire_rc clock_wire_rc cap_scale corners
    if {$corner eq ""} {
        set targets $corners
    } else {
        set targets [list $corner]
    }
    foreach target $targets {
        set scale $cap_scale($target)
        set option [expr {$corner eq "" ? [list -corner $target] : {}}]
        foreach {layer rc} $layer_rc {
            lassign $rc resistance capacitance
            set_layer_rc {*}$option -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale * $cap_factor}]
        }
        foreach {via resistance} $via_resistance {
            set_layer_rc {*}$option -via $via -resistance $resistance
        }
        lassign $signal_wire_rc resistance capacitance
        set_wire_rc {*}$option -signal -resistance $resistance \
            -capacitance [expr {$capacitance * $scale * $cap_factor}]
        lassign $clock_wire_rc resistance capacitance
        set_wire_rc {*}$option -clock -resistance $resistance \
            -capacitance [expr {$capacitance * $scale * $cap_factor}]
    }
}

# placement
set place_density 0.62
# keep-outs of partial density, {x1 y1 x2 y2 percent} in um: none in 1.x
set pin_keepouts {}

# clock tree
set trunk_cell sg13g2_buf_16
# On Metal4 and Metal5 a buf_16 drives 1,200 um with tens of picoseconds of
# wire delay, so the trunk's time is mostly its buffers, and the trunk is cut
# in equal steps along its whole path (run n3).
set trunk_step 1200.0
set trunk_pin_offset 5.0
# H-tree of four levels over the box of the clk sinks, so 16 taps
set htree_levels 4
set htree_last_level_buffered 0
# SRAM clock pins are tapped this much ahead of their region's registers,
# which helps the read path and the input hold (the plan allows up to 0.3 ns).
set sram_clock_early 0.2
set sram_balance_max_buffers 8
# Sinks in a channel between two macros stacked with at most this gap (um)
# take a tap of their own inside the channel; 0: none (1.x, see flow/cts.tcl)
set cts_channel_gap 0
# 1: the SRAM and clock-mux feeds sit beside the H-tree node that drives
# them rather than at their loads; 0: at their loads (1.x, see flow/cts.tcl)
set cts_feeds_at_node 0
# 1: builder buffers over the fanout limit of 8 are split in the tree stage;
# 0: only in the closure ECO (1.x, see flow/cts.tcl)
set cts_split_fanout 0
# 1: the clock mux's feed is balanced against the taps in shift; 0: it
# stays beside its node unbalanced (1.x, see flow/cts.tcl)
set cts_mux_balance 0
# its aim ahead of the latest tap mean, ns
set cts_mux_early 0.0
# The tree builder skips a net whose driver is one of its own buffer cells,
# so the trunk and taps use a cell that is not in its list.
set cts_root_cell sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set clock_gate_cell sg13g2_slgcp_1
# leaf sizing after the tree builder: none in 1.x (see flow/cts.tcl)
set leaf_buffers {}
set leaf_slew_target 0.12
set gate_band 20.0
set balance_tolerance 0.05
set balance_max_buffers 4
set tap_balance_max_buffers 6
set setup_margin 0.15
set hold_margin 0.05
set hold_buffer_percent 10
# extra hold margin of the data inputs on clk in the global-route stage's
# repair, ns: none in 1.x (see flow/grt.tcl)
set grt_port_hold_margin 0.0

# global route
# The SRAM channel mouths, not detailed-route time, set these. At 0.65 and
# 0.5 on Metal2 and Metal3 global route spilled hundreds of nets over the
# macros.
set grt_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set grt_iterations 50
# flags of the stage's incremental global routes: none in 1.x (see flow/grt.tcl)
set grt_incremental_flags {}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set update_cap_scale 1.1

# detailed route
set drt_antenna_rounds 2

# final
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set sram_gds {}
foreach master $sram_masters {
    lappend sram_gds $pdk_dir/sg13g2_sram/gds/$master.gds
}
set cell_gds $pdk_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt

# the flow's own extraction (sign-off extracts with the rules of its corners)
set rcx_rules [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules" : ""}]

# closure ECO
# The setup margin is the plan's reserve for the kit update. With
# eco_skew_bound set, useful skew clocks no register after the latest
# register clock at the start of the round. With eco_sram_clock_target set,
# the first round taps later each SRAM clock pin that lies more than that
# below the latest clock sink, as the kit-update ECO does.
set eco_setup_margin 0.15
set eco_skew_bound 0
set eco_sram_clock_target ""
# 1: the ECOs' hold buffers move beside their loads (flow/eco_lib.tcl);
# 0: they stay where the repair put them, at the driver (1.x)
set eco_hold_at_loads 0
# kit-update ECO: leaves that reach a register more than this (ns) before
# the latest register clock take a buffer ahead of them (flow/skew.tcl);
# empty: none (1.x)
set kit_lift_target ""

# spare cells: none in 1.x (see flow/spares.tcl)
set spare_columns 0
set spare_rows 0
set spare_clusters 0

# own aims of the clock report below the requirement's limits: none in 1.x
set clock_insertion_aim ""
set clock_skew_aim ""

# layers of a non-default rule on the trunk and H-tree nets: none in 1.x
# (see flow/cts.tcl)
set clock_ndr {}

# Release 2.0 sets its own values after these, in the file that
# SETTINGS_OVERLAY names (flow/settings_v2.tcl). The 1.x builds name none.
if {[info exists ::env(SETTINGS_OVERLAY)] && $::env(SETTINGS_OVERLAY) ne ""} {
    source $::env(SETTINGS_OVERLAY)
}
