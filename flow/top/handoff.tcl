source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# one mode and one corner a session, since with several corners loaded every
# view gets the slow clock to output
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typ TT fast FF} $corner]
set port_lib [file normalize $::env(PORT_LIB_[string toupper $corner])]
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out

read_db $top_out/6_final.odb
define_corners $corner
foreach lib [concat [asap7_liberty $process $vts] [list $macro_lib $port_lib]] {
  read_liberty -corner $corner $lib
}
source $::asap7_dir/liberty_suppressions.tcl

set ::env(SIGNOFF_MODE) $mode
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc_strict $sdc_file
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_proof.tcl]
  read_sdc_strict $shift_sdc_file
  shift_proof
}
set_top_parasitics
read_spef $top_out/6_final.spef
set_propagated_clock [all_clocks]

# The SDC is written before the source latencies are cleared for the timing
# model. Cleared, each forwarded pcs_clk_N reached its pin at 0 ps and the
# PCS outputs read 492 ps worse at 400G SS when the SDC was read back.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/bmtx_$mode.sdc
}
set_clock_latency -source 0 [all_clocks]
if {$mode ne "shift"} {
  write_timing_model -library_name bmtx_${mode}_$corner -cell_name bmtx $out/bmtx_${mode}_$corner.lib
}
if {$mode eq "400g" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bmtx.lef.new

  # The abstract blocks the whole bounding box. Each such rectangle becomes the
  # two of the L, so the notch, which the die outline leaves out, stays free.
  set notch ""
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      set notch [lmap v [list [$box xMin] [$box yMin]] {ord::dbu_to_microns $v}]
    }
  }
  if {$notch eq ""} {
    error "handoff: no obstruction of the notch found"
  }
  lassign $notch x_notch y_notch
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set full [format "RECT  %s %s %s %s ;" 0 0 $width $height]
  set stream [open $out/bmtx.lef.new]
  set lines [split [read $stream] "\n"]
  close $stream
  set replaced 0
  set text {}
  foreach line $lines {
    if {[string trim $line] eq $full} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      lappend text "${indent}RECT  0 0 $x_notch $height ;" "${indent}RECT  $x_notch 0 $width $y_notch ;"
      incr replaced
    } else {
      lappend text $line
    }
  }
  if {$replaced == 0} {
    error "handoff: no obstruction over the bounding box in the abstract"
  }
  set stream [open $out/bmtx.lef w]
  puts -nonewline $stream [join $text "\n"]
  close $stream
  file delete $out/bmtx.lef.new
  puts "handoff: $replaced obstructions cut to the L at the notch ($x_notch, $y_notch)"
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
  write_verilog -remove_cells $physical $out/bmtx.v
  write_verilog -include_pwr_gnd $out/bmtx_lvs.v
}
