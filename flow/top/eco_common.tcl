# bookkeeping shared by the routed ECO sessions

proc eco_cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The clock network stays as routed. Returns its nets, which no repair may
# change.
proc eco_keep_clock_network {} {
  set kept_cells 0
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    $net setDoNotTouch 1
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept_cells
      }
    }
  }
  puts "eco: [dict size $clock_nets] clock nets and $kept_cells of their drivers kept as they are"
  return $clock_nets
}

# partitions and macros
proc eco_keep_blocks {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
    }
  }
}

# Releases the partitions and macros for a hold repair. A hold cell goes ahead
# of a block's input pin and changes neither the block nor its place (each is
# placed FIRM and has no other master to take). Where a kept block pin is a
# driver's only load the resizer stops (RSZ-3009, "insertBufferBeforeLoads:
# no loads specified") instead of skipping the endpoint: on the routed top of
# run top_route_9 the worst hold ends at 400g FF are payload macro data
# inputs, each the only load of its driver.
proc eco_release_blocks {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 0
    }
  }
}

# Legalizes the new and resized cells around the others, then releases the
# kept cells, since global_connect skips a do-not-touch cell.
proc eco_legalize {block places_before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  global_connect
}

# Nets whose pins changed, moved or took another footprint lose their wires.
proc eco_unroute_changed {block places_before pins_before clock_nets} {
  set places_after [eco_cell_places $block]
  set pins_after [eco_net_pins $block]
  set resized 0
  set added 0
  set moved_cells {}
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      incr added
      lappend moved_cells $name
      continue
    }
    set before [dict get $places_before $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
      incr resized
    }
    regsub {_ASAP7_75t_[A-Z]+$} [lindex $before 0] {} footprint_before
    regsub {_ASAP7_75t_[A-Z]+$} [lindex $place 0] {} footprint_after
    if {$footprint_before ne $footprint_after || [lrange $before 1 end] ne [lrange $place 1 end]} {
      lappend moved_cells $name
    }
  }
  set removed [expr {[dict size $places_before] + $added - [dict size $places_after]}]
  set rerouted [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name $moved_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach name [dict keys $rerouted] {
    if {[dict exists $clock_nets $name]} {
      error "eco: the repair changed the clock net $name"
    }
  }
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: $resized cells resized, $added added, $removed removed, [llength $moved_cells] moved or new footprint, [dict size $rerouted] nets to route again"
}
