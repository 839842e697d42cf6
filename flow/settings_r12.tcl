# Release 1.2 over the 1.x settings (flow/settings.tcl)

# global route
# The first global route of the release 1.1 design from synthesis ends with
# one track over capacity in nine gcells at the source pair's channel mouth
# (x 418 to 425 um, y 770 to 800 um), and the first incremental route then
# stops the stage (GRT-0232). As in release 2.0, the incremental routes and
# the antenna repair allow it and leave it to detailed routing.
set grt_incremental_flags {-allow_congestion}

# global placement
# The south gap holds 250 pins in 95 um beside clk, and above it the gap is
# a chimney between the die edge and the south bank row up to the row's top
# (y 130 um). In the first global route of the release 1.1 design from
# synthesis it held 35 of the overflowing gcells, and nets from the SRAM
# test port's pins detoured round it (mt_wdata[16]'s port buffer drove
# 0.63 pF, 3.8 ns of slew). Placement leaves the chimney at 30% density.
set pin_keepouts {{10.56 10.5 105.6 130.1 30}}
