source [file join [file dirname [info script]] .. .. flow lib asap7.tcl]

# the abstract as a placer reads it, beside the libraries its netlist uses
set level $::env(HANDOFF_LEVEL)
set views [file normalize $::env(HANDOFF_VIEWS)]
foreach lef [concat [asap7_lefs {L R SL}] $::env(HANDOFF_LEFS) [list $views/$level.lef]] {
  read_lef $lef
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "handoff lef: no block $level in $views/$level.lef"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# pins of the abstract against the ports of the netlist
read_verilog $views/$level.v
link_design $level
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] 1
}
set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set pins [$mterm getName] 1
  }
}
set missing [lmap name [dict keys $ports] {if {[dict exists $pins $name]} continue; set name}]
set extra [lmap name [dict keys $pins] {if {[dict exists $ports $name]} continue; set name}]
if {[llength $missing] || [llength $extra]} {
  error "handoff lef: pins differ from the netlist's ports, [llength $missing] missing ([lrange $missing 0 9]), [llength $extra] extra ([lrange $extra 0 9])"
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "handoff lef: supply pins are [lsort $supplies], not VDD and VSS"
}

# the L keeps its notch free: no obstruction may cover a point well inside it,
# at nine tenths of the width and the height
set obstructions [$master getObstructions]
if {![llength $obstructions]} {
  error "handoff lef: $level has no obstruction"
}
if {[info exists ::env(HANDOFF_NOTCH)]} {
  set notch_x [expr {0.9 * [$master getWidth]}]
  set notch_y [expr {0.9 * [$master getHeight]}]
  foreach box $obstructions {
    if {[$box xMin] < $notch_x && [$box xMax] > $notch_x && [$box yMin] < $notch_y && [$box yMax] > $notch_y} {
      error "handoff lef: an obstruction on [[$box getTechLayer] getName] covers the notch"
    }
  }
}
puts [format "handoff lef %s: %.3f x %.3f um, %d pins as in the netlist, VDD and VSS, %d obstructions" \
  $level $width $height [dict size $pins] [llength $obstructions]]
