# Release 1.2 over the 1.x settings (flow/settings.tcl)

# global route
# The first global route of the release 1.1 design from synthesis ends with
# one track over capacity in nine gcells at the source pair's channel mouth
# (x 418 to 425 um, y 770 to 800 um), and the first incremental route then
# stops the stage (GRT-0232). As in release 2.0, the incremental routes and
# the antenna repair allow it and leave it to detailed routing.
set grt_incremental_flags {-allow_congestion}
