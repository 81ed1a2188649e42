yosys -import

set out $::env(TOP_OUT)
set slow_libs $::env(TOP_SLOW_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $::env(MACRO_LIB)

# the partition is hardened apart, so only its ports are kept here
read_slang --top bmtx_port {*}$::env(TOP_PORT_RTL)
blackbox bmtx_port
read_slang --top bmtx {*}$::env(TOP_RTL)
hierarchy -check -top bmtx

# generic synthesis
# state machines keep their codes and no flop moves into a table read, so that every
# flop keeps its partner in the RTL for the equivalence check
synth -top bmtx -flatten -nofsm -nordff -run :fine
synth -top bmtx -run fine:check
chformal -remove
renames -wire
opt -purge

# flops map to DFFHQN only, because DFFHQx4 has no scan twin
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(TOP_SEQ_LIB) {*}$dont_use_args
opt
setundef -zero

set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use_args -D $::env(TOP_CLOCK_PS)
splitnets
opt_clean -purge

# one tie cell here, spread per load at the floorplan
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $out/1_synth_check.txt check
check -assert -mapped
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -o $out/1_synth_stat.txt stat {*}$stat_libs -liberty $::env(MACRO_LIB)

write_verilog -noattr -nohex -nodec $out/1_synth.v
