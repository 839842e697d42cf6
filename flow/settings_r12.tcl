# Release 1.2 over the 1.x settings (flow/settings.tcl)

# floorplan
# The pin placer places the south pins by the netlist, and on release 1.2's
# netlist it moved 138 of them (run r2, sign-off's frozen table), so the pins
# come from the 1.x floorplan's list.
set pin_list flow/pins_1x.txt

# global placement
# The south gap holds 250 pins in 95 um beside clk, and above it the gap is
# a chimney between the die edge and the south bank row up to the row's top
# (y 130 um). In the first global route of the release 1.1 design from
# synthesis it held 35 of the overflowing gcells, and nets from the SRAM
# test port's pins detoured round it (mt_wdata[16]'s port buffer drove
# 0.63 pF, 3.8 ns of slew). Global placement leaves the chimney at 30%
# density; the port buffers and repairs after it may fill it further.
set pin_keepouts {{10.56 10.5 105.6 130.1 30}}

# clock tree
# The clock report now judges insertion at the late arrival and skew from
# the latest late to the earliest early arrival less the common path's
# pessimism. On n8's final layout (before its closure ECO) that reads
# 0.566 ns of skew where the midpoint reads 0.390 ns, and the earliest sinks
# are the SRAM clock pins, tapped 0.2 ns ahead of their regions. Their read
# paths had 1.08 ns of setup to spare there, so they are tapped 0.1 ns ahead.
set sram_clock_early 0.1
# On r2's layout the registers in the channel between the source SRAMs hung
# on leaves of tap 0_2 above src_store.slot[0], whose nets ran round the
# SRAM (the latest sinks, and the 178 ps clock-pin slew at the typical
# corner). They take a tap of their own in the channel.
set cts_channel_gap 100
# On r2's layout the west H-tree nodes of the last level drove five SRAM
# feeds at their SRAMs besides their taps, over 2.3 to 2.5 mm of routed wire
# at 1.35 to 1.40 times the placement estimate's capacitance, and their taps
# came out 0.06 to 0.11 ns later than the tree stage balanced them. The
# feeds sit beside their node, and their own nets carry the wire to the SRAM.
set cts_feeds_at_node 1
# On r3's tree the builder rooted five register trees on buffers that drove
# 16 or 32 buffers; the one below the APB clock mux had 0.32 ns of slew.
# They are split in the tree stage, before the balancing.
set cts_split_fanout 1
# On r3's extracted layout the APB registers, on clk through the clock mux
# in shift, were the latest sinks (2.659 ns late, skew 0.670 ns in shift
# against 0.573 ns in func). The mux feed is balanced against the taps.
set cts_mux_balance 1
# There the APB registers gained 0.07 ns more than the latest func sink from
# the tree stage's placement parasitics to the extraction, so the mux aims
# 0.1 ns ahead of the latest tap.
set cts_mux_early 0.1

# global route
# On r3 the SRAM test port's registers, repaired here to 0.05 ns of hold,
# lost 0.10 ns to their clock on the extracted layout, and the closure
# ECO's hold buffers on those nets could not be routed again. The data
# inputs take 0.12 ns more hold in this stage's repair.
set grt_port_hold_margin 0.12
# Without the keep-out above, the first global route of the release 1.1
# design from synthesis kept one track over capacity in the chimney and at
# the source pair's channel mouth (x 418 to 425 um, y 735 to 800 um), and
# the first incremental route then stopped the stage (GRT-0232). With it
# there was no overflow, but the incremental routes and the antenna repair
# still allow some, as in release 2.0, and leave it to detailed routing.
set grt_incremental_flags {-allow_congestion}

# closure ECO
# Without a bound, n8's closure ECO clocked registers after the latest sink
# for setup and took the midpoint skew from 0.390 to 0.577 ns, which the OCV
# figure cannot hold under 0.6 ns. As in release 2.0, no register is clocked
# after the latest register clock at the ECO's start.
set eco_skew_bound 1
# r3's closure ECO put 76 hold buffers at the SRAM test port's input
# buffers, and their outputs took the ports' wires through the chimney
# above the south pins, where detailed routing did not converge. The ECOs'
# hold buffers move beside their loads.
set eco_hold_at_loads 1

# kit-update ECO
# r4's extraction before the closure ECO, at the kit update's 1.1 times
# the wire capacitance, read 0.613 ns of skew with OCV (0.585 ns as
# installed), and r2's kit ECO had added 0.06 ns. Leaves that reach a
# register more than 0.41 ns before the latest register clock (late, slow
# corner) take a buffer ahead of them, which on that estimate gave 0.589 ns.
set kit_lift_target 0.41
