# Net names apart from instance names
# insert_buffer numbers buffers and nets from one counter, so a net can take
# the name of another buffer (clk_balance45198 in run n2, hold_capture47648
# and clk_balance44635 in n2 and n4). A Verilog reader then rejects the
# netlist, and a SPEF reader takes the net's inner nodes (NAME:8) for pins
# of the instance of that name: reading n4's final SPEF gave STA-1652 over
# a thousand times and left 255 drivers without parasitics and 77 with part
# of them, so the closure ECO timed those nets without their wires. Every
# stage that writes a netlist or extracts renames such nets first, and each
# takes the suffix _net.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    return $renamed
}
