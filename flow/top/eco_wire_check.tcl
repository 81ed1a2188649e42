source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# The router's rule check of the routed database round each net that
# flow/top/eco_wires.txt draws again: the new wire's box and 2 um round it,
# from the file's points. eco_wire.tcl compares its own check with this one.
read_db $top_out/5_3_eco_route.odb
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set_routing_layers -signal M2-M7 -clock M4-M7

set f [open $root/flow/top/eco_wires.txt]
set boxes {}
set name {}
foreach line [split [read $f] "\n"] {
  set line [string trim $line]
  if {[regexp {^net\s+(\S+)} $line - name]} {
    dict set boxes $name {}
  } elseif {[regexp {^path\s} $line]} {
    set x {}
    set y {}
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $line] {
      if {[regexp {^-} $px]} {
        continue
      }
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      set box [dict get $boxes $name]
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      }
      dict set boxes $name $box
    }
  }
}
close $f
if {[dict size $boxes] == 0} {
  error "eco_wire_check: no net in flow/top/eco_wires.txt"
}
dict for {name box} $boxes {
  lassign $box x1 y1 x2 y2
  set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  drt::check_drc -box $area -output_file $top_out/5_3_eco_wire_before_$name.rpt
  set f [open $top_out/5_3_eco_wire_before_$name.box w]
  puts $f $area
  close $f
}
