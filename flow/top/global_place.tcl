source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/2_floorplan.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
read_sdc_strict $sdc_file
set_top_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use

# a fanout bound makes repair build trees on the resets and scan_en, not chains
set_max_fanout 20 [current_design]

# one tie cell for each constant pin, beside it
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 0.5 $tie
}

# synthesis buffers go, so that placement and repair see the real nets
remove_buffers

# The placer diverges on fences of a few cells, so each clock mux fence is
# taken out here and its cells are set in their box once the rest is placed.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend fences $inst $x $y
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The cells are few and the wiring is set by the blocks' pins, so the placer
# runs on wire length alone; repair follows in the placement step.
global_placement -density 0.60

foreach {inst x y} $fences {
  $inst setLocation $x $y
}

# On wire length alone the placer sets the first register behind a fabric pin
# halfway to the next stage, where neither the pin's budget nor the stage
# after it is met. The core_clk registers next to the fabric pins, with a gate
# between pin and register, are moved to the edge beside their pins; repair
# and legalization in the placement step settle them in the fabric band.
set core_registers [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  dict set core_registers [sta::sta_to_db_inst $cell] 1
}

proc edge_targets {bterm} {
  global core_registers
  set targets {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $core_registers $inst]} {
      lappend targets $inst
      continue
    }
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set found {}
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      foreach next [[$other getNet] getITerms] {
        if {[dict exists $core_registers [$next getInst]] && [$next isOutputSignal] == [$iterm isOutputSignal]} {
          lappend found [$next getInst]
        }
      }
    }
    if {[llength $found]} {
      lappend targets $inst {*}$found
    }
  }
  return $targets
}

set die [$block getDieArea]
set inward [ord::microns_to_dbu 2.0]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMax], [$die yMin]) + $inward}]
  foreach inst [lsort -unique [edge_targets $bterm]] {
    $inst setLocation $x $y
    incr moved
  }
}
puts "cells moved beside their fabric pins: $moved"

global_connect
estimate_parasitics -placement
check_top_constrained
report_stage global_place $top_out/3_1_global_place.figures
write_db $top_out/3_1_global_place.odb
