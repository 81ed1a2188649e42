yosys -import
source [file join [file dirname [info script]] setup.tcl]

set n_stats $::env(N_STATS)
set rtl_files [concat \
  [glob $root/rtl/port/*_pkg.sv] \
  [lsearch -all -inline -not -glob [lsort [glob $root/rtl/port/*.sv]] *_pkg.sv] \
  [list $root/rtl/top/bmtx_icg.sv $root/rtl/top/bmtx_sync.sv]]
set slow_libs [asap7_liberty SS $vts]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cells as black boxes for the wrappers
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

read_slang --keep-hierarchy --top $design -G N_STATS=$n_stats {*}$rtl_files
hierarchy -check -top $design

# clock gate and synchronizer wrappers stay instances so the flow can find them
foreach module {bmtx_icg bmtx_sync} {
  setattr -mod -set keep_hierarchy 1 $module*
}

# register arrays become flops one element wide, so they keep the RTL's element names
# for the equivalence check; widened memory words would be named by word and bit
yosys proc
memory -nomap -nowiden
memory_map

# kogge-stone carry chains, shallower than the default brent-kung ones
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# state machines keep their codes and no flop moves into a table read, so every flop keeps
# its partner in the RTL for the equivalence check. Recoding names one-hot flops after the
# old state bits, and a flop merged into a read comes back unnamed behind the table.
synth -top $design -flatten -noabc -nofsm -nordff -run :fine
synth -top $design -noabc -extra-map $carry_map -run fine:check
chformal -remove
delete t:\$print
opt -purge

# register names survive mapping
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops in the first Vt; the platform's sequential library is the last of its group
set flop_lib [lindex [asap7_liberty SS [lindex $vts 0]] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# mapping for delay a quarter below the period, since ABC sees no wires
set clock_period_ps 600
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $vts 0]"
puts $file "set_load 3.9"
close $file
set abc_script "+strash;dch,-f;map,-D,$clock_period_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,-D,$clock_period_ps;dnsize,-c,-D,$clock_period_ps;stime,-p"
set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
abc -D $clock_period_ps {*}$abc_libs {*}$dont_use_args -constr $constraints -script $abc_script
splitnets
opt_clean -purge

hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $build/1_synth_check.txt check
check -assert -mapped
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -o $build/1_synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
