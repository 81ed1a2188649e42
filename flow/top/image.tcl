source [file join [file dirname [info script]] setup.tcl]

set stage 3_place
if {[info exists ::env(TOP_IMAGE_STAGE)]} {
  set stage $::env(TOP_IMAGE_STAGE)
}
read_db $top_out/$stage.odb
set block [ord::get_db_block]
set out [open $top_out/$stage.shapes w]

proc box_line {kind box} {
  set values [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
  return "$kind $values"
}

# outline, blockages, blocks, cells and pins, for the picture
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}
puts $out "die $outline"
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    puts $out [box_line blockage [$blockage getBBox]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "bmtx_port" ? "partition" : "macro"}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$inst isEndCap]} {
    continue
  } elseif {[$inst isPlaced]} {
    set kind cell
  } else {
    continue
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
