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

# Arrays are mapped to one register per word before any optimization, as
# sign-off reads the RTL. Left to the memory passes, the words are widened
# into one register and lose the names that the rtl check matches on.
# memory_map leaves a read past the last word undriven, and sign-off reads
# an undriven signal as 0, so it is tied to 0 here too.
yosys proc
flatten
memory_collect
memory_map
setundef -undriven -zero
opt_clean

# Flops are kept apart until the library map, because a merged copy (a
# duplicated enable, equal ID bits) leaves its RTL register without a partner.
setattr -set keep 1 t:\$*dff* t:\$_*DFF*

# coarse
# The steps of synth are written out to pass -keepdc, as sign-off reads the
# RTL. Without it, a flop with no reset that only ever loads a constant is
# replaced by that constant, while the RTL's flop can still hold the other
# value. The fsm pass is left out so that state registers keep their encoding.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# fine
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
abc
opt -fast -keepdc
chformal -remove
delete t:\$print

# Registers take the name of the signal they drive, so scan, timing and
# equivalence reports match the RTL.
yosys rename -wire
opt -purge -keepdc

# A reset flop that only ever loads its reset value is still tied off, since
# its value is known from reset on.
opt_dff t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_SDFF*
opt_clean

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_cells {*}$dont_use
opt -keepdc
setattr -unset keep t:sg13g2_df*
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
