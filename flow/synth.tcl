# Synthesis: flat, mapped to the slow corner
yosys -import
source flow/settings.tcl
set build $::env(BUILD)
set slow_cells [lindex $corner_libs(slow) 0]

# kit cells and SRAMs as black boxes
foreach lib $corner_libs(slow) {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

synth -flatten -top $top -run :fine
synth -top $top -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Registers take the name of the signal they drive, so scan, timing and
# equivalence reports match the RTL.
yosys rename -wire
opt -purge

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_cells {*}$dont_use
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -script $abc_script -liberty $slow_cells {*}$dont_use -constr $build/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $build/synth_check.txt check
check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $slow_cells
tee -o $build/synth_stat_nobuf.txt stat -liberty $slow_cells t:sg13g2_buf_* %n

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
