source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# one mode and one corner a session, since with several corners loaded every
# view gets the slow clock to output
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out

read_asap7_views [list $corner [dict get {slow SS typ TT fast FF} $corner]] $vts
read_db $build/6_final.odb

# without a driving cell on the clock port, which the model would count into every arc
set ::env(SIGNOFF_MODE) $mode
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_asap7_parasitics
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
}

# netlists: one without fill and taps for timing and simulation, one with every cell and the supplies for LVS
if {$mode eq "400g" && $corner eq "slow"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_lvs.v
}
