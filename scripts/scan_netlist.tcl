# Netlist of a placed checkpoint for the scan shift simulation
read_db $::env(ODB)

# Fill, tap, antenna and other cells without logic have no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(OUT)
