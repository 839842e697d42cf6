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
