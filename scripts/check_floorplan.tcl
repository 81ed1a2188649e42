source [file join [file dirname [info script]] .. flow port setup.tcl]
source $root/flow/lib/scan.tcl
set_thread_count $threads

set placed_db $::env(PORT_CHECK_DB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc utilization_pct {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# flow settings against the specification's floorplan and scan targets
verdict setting_utilization [expr {$utilization == 0.52}] "floorplan utilization $utilization, target 0.52"
verdict setting_signal_layers [expr {[layer_number [lindex $signal_layers end]] <= 6}] "signals on [join $signal_layers -], partition limit M6"
verdict setting_clock_layers [expr {[layer_number [lindex $clock_layers end]] <= 6}] "clocks on [join $clock_layers -], partition limit M6"
set pin_number [layer_number $pin_layer]
verdict setting_pin_layer [expr {$pin_number >= [layer_number [lindex $signal_layers 0]] && $pin_number <= [layer_number [lindex $signal_layers end]]}] "pins on $pin_layer"
verdict setting_supply_pins [expr {[layer_number $supply_pin_layer] <= 6}] "supply pins on $supply_pin_layer"
verdict setting_scan_chains [expr {$scan_chains == 4}] "$scan_chains chains, target 4"

# The core is sized from the synthesized cells with scan flops and an estimate of the taps.
# Rounding a side of about 100 um to whole rows (0.27 um) and sites (0.054 um) moves the
# area by at most about 0.3%, and the tap estimate is within 0.2% of the cells: 0.5 points.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set planned [utilization_pct [[$floorplan getChip] getBlock]]
verdict floorplan_utilization [expr {abs($planned - 52.0) <= 0.5}] [format "%.2f%% in %s, target 52 +- 0.5" $planned [file tail $floorplan_db]]

read_db $placed_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# square core; the placed design may grow by repair and the tree, to at most 10 points more
set aspect [expr {[$core dx] / double([$core dy])}]
verdict core_aspect [expr {abs($aspect - 1.0) <= 0.02}] [format "%.1f x %.1f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
set placed [utilization_pct $block]
verdict placed_utilization [expr {$placed <= 62.0}] [format "%.2f%%, ceiling 62" $placed]

# keep-outs: no cell in the band between core and die edge, where the pins and their access
# lie; centres are judged, because global placement leaves edge cells overhanging until legalized
set outside 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
  set name [[$inst getMaster] getName]
  if {![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
verdict keep_out_band [expr {$outside == 0}] "$outside cell centres outside the core"
verdict slvt_share [expr {$slvt <= 0.32 * $cells}] [format "%.1f%% of %d cells, at most 32%%" [expr {100.0 * $slvt / $cells}] $cells]

# macros: the partition holds none; any that appears must stand in N or FS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "[$inst getName]:[$inst getOrient]"
  }
}
set wrong [lsearch -all -inline -not -regexp $macros {:(R0|MX)$}]
verdict macros [expr {[llength $macros] == 0}] "[llength $macros] macros [join $wrong]"

# pin sides and order: the pcs beat and rate_sel on the north edge, all other signals on the south edge,
# every pin on the pin layer, each bus in bit order from west to east
set faults {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend faults "$name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    lappend faults "$name on $layer"
  }
  set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  set wanted [expr {[string match pcs_* $name] || $name eq "rate_sel" ? "north" : "south"}]
  if {$edge ne $wanted} {
    lappend faults "$name on the $edge edge"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend positions $bus [list $bit [$box xMin]]
  }
}
dict for {bus bits} $positions {
  set by_bit [lsort -integer -index 0 $bits]
  set by_place [lsort -integer -index 1 $bits]
  if {$by_bit ne $by_place} {
    lappend faults "$bus is not in bit order"
  }
}
verdict pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "[llength [$block getBTerms]] ports"}]

# supply pins on the layer the top reaches, and the grid within the partition's layers
set faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    lappend faults "$net_name has no block pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {![dict exists $layers $supply_pin_layer]} {
    lappend faults "$net_name pins on [dict keys $layers]"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > 6} {
        lappend faults "$net_name has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict supply_pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS on $supply_pin_layer"}]

# scan: every flop is a scan flop on exactly one chain from scan_in[k] to scan_out[k],
# SE on scan_en (through buffers and hold cells), chains of equal length ordered by location, none ending on a first stage
proc through_buffers {net pin_name} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[through_buffers [$output getNet] $pin_name]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
      lappend found $inst
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
verdict scan_flops [expr {$plain == 0}] "[dict size $scan_flops] scan flops, $plain plain flops"

set enabled [through_buffers [[$block findBTerm scan_en] getNet] SE]
verdict scan_enable [expr {[llength $enabled] == [dict size $scan_flops]}] "[llength $enabled] SE pins reached from scan_en"

set faults {}
set lengths {}
set hops {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  set previous {}
  while 1 {
    set next [through_buffers $net SI]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $k forks after [llength $chain] flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict get $scan_flops [$inst getName]]} {
      lappend faults "chain $k meets [$inst getName] twice"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend chain $inst
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      lappend hops [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $chain] || ![reaches_port $net "scan_out\[$k\]"]} {
    lappend faults "chain $k does not reach scan_out\[$k\]"
  } elseif {[scan_name_matches [[lindex $chain end] getName] $sync_first_stage]} {
    lappend faults "chain $k ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  lappend lengths [llength $chain]
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
  lappend faults "$missed scan flops on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1 + 0.01 * $longest} {
  lappend faults "chain lengths $lengths"
}
verdict scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "lengths $lengths"}]

# a chain in location order steps to a neighbour; a random order averages half the core
set mean_hop [expr {[llength $hops] ? [tcl::mathop::+ {*}$hops] / [llength $hops] : 0}]
verdict scan_order [expr {$mean_hop <= 3.0}] [format "mean step %.2f um, at most 3" $mean_hop]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
