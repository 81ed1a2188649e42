source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/3_place.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
read_sdc_strict $sdc_file
set_top_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]
set block [ord::get_db_block]

# The partitions' chains (scan bits 0 to 31) are wired to the pins in the RTL
# and stitched inside the partition. The top's own chains take bits 32 to 41.
set chain_clocks [dict create 32 core_clk 33 ring_clk]
for {set port 0} {$port < 8} {incr port} {
  dict set chain_clocks [expr {34 + $port}] port_clk_$port
}

# The clock mux registers stay plain and out of the chains, because shifting
# them would gate port_clk during shift. Patterns match the names without the
# database's escapes.
set mux_registers {g_port\[*\].u_clkmux.*}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# domains, read from the timer while the flops are still plain
set plain_flop {^DFFHQNx[123]_ASAP7_75t_[LR]$}
set domain_flops [dict create]
set in_domain [dict create]
dict for {chain clock} $chain_clocks {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp $plain_flop [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $in_domain $inst]} {
      error "[plain_name $inst] is clocked by both [dict get $in_domain $inst] and $clock"
    }
    dict set in_domain $inst $clock
    lappend flops [plain_name $inst]
  }
  dict set domain_flops $chain $flops
}

set unassigned {}
set skipped {}
foreach inst [$block getInsts] {
  if {![regexp $plain_flop [[$inst getMaster] getName]] || [dict exists $in_domain $inst]} {
    continue
  }
  if {[string match $mux_registers [plain_name $inst]]} {
    lappend skipped [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  } else {
    lappend unassigned [plain_name $inst]
  }
}
if {[llength $unassigned]} {
  error "[llength $unassigned] flops in no chain's domain: [lrange $unassigned 0 9]"
}

# SE joins the net behind the scan_en pin's buffer, beside the partitions' scan_en
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set swapped [scan_swap_flops $flop_map [$enable_net getName] $skipped]
puts "scan flops: $swapped on [$enable_net getName], [llength $skipped] clock mux registers left plain"

# the swap made new instances under the same names
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [plain_name $inst] $inst
  }
}

# Index of a point on a Hilbert curve over a square grid of the given size.
# Neighbours on the curve are neighbours on the die, so a chain ordered by it
# takes few long hops even where its domain is spread over the whole die.
proc hilbert_index {size x y} {
  set index 0
  for {set s [expr {$size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# The top's domains span the die, where the library's stripes would run each
# row across half of it, so each chain follows a Hilbert curve. The die is
# about twice as wide as it is high, so it is taken as two squares side by
# side, each with its own curve from its lower-left to its lower-right
# corner, and the two curves meet at the middle of the lower edge. One curve
# over the die's bounding square ran through its empty upper half and left a
# hop across the die. The later stages of a synchronizer then follow its
# first stage, so that a first stage drives only the second and no chain
# ends on one.
set die [$block getDieArea]
set grid 512
set half [expr {[$die dx] / 2.0}]
set square [expr {max($half, [$die dy]) / double($grid)}]
set stage_pattern {^(.*)\.g_stage\[([0-9]+)\]\.u_stage$}
set report [open $top_out/4_1_scan.rpt w]
dict for {chain names} $domain_flops {
  set keyed {}
  foreach name $names {
    lassign [[dict get $by_name $name] getLocation] x y
    set side [expr {$x - [$die xMin] < $half ? 0 : 1}]
    set column [expr {min($grid - 1, int(($x - [$die xMin] - $side * $half) / $square))}]
    set row [expr {min($grid - 1, int(($y - [$die yMin]) / $square))}]
    lappend keyed [list [expr {$side * $grid * $grid + [hilbert_index $grid $column $row]}] $name]
  }
  set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  set later [dict create]
  foreach name $order {
    if {[regexp $stage_pattern $name -> prefix stage]} {
      dict set later $prefix $stage $name
    }
  }
  set stitched {}
  foreach name $order {
    if {[regexp $stage_pattern $name]} {
      continue
    }
    lappend stitched $name
    if {[regexp {^(.*)\.u_stage0$} $name -> prefix] && [dict exists $later $prefix]} {
      foreach stage [lsort -integer [dict keys [dict get $later $prefix]]] {
        lappend stitched [dict get $later $prefix $stage]
      }
    }
  }
  if {[llength $stitched] != [llength $order]} {
    error "chain $chain: [expr {[llength $order] - [llength $stitched]}] synchronizer stages without a first stage"
  }

  # SI of each flop from the QN of the one before, the scan output from the last
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  foreach name $stitched {
    set inst [dict get $by_name $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  $out_term disconnect
  $out_term connect $net

  set line "chain $chain ([dict get $chain_clocks $chain]): [llength $stitched] flops, [lindex $stitched 0] to [lindex $stitched end]"
  puts $line
  puts $report $line
}
close $report

# The scan outputs were tied low through a port buffer: ties and buffers
# left driving nothing go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# A buffer at each scan pin, which buffer_ports leaves out where case analysis
# holds the pin in the functional modes.
proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set scan_buffer BUFx4f_ASAP7_75t_R
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![regexp {^scan_(in|out)\[} $name] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  set base [string map {[ _ ] {}} $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  } else {
    set loads [get_ports $name]
  }
  insert_buffer -buffer_cell $scan_buffer -load_pins $loads -location [pin_location $bterm] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered
  incr inserted
}
puts "scan pin buffers: $inserted"

# Fanout of the scan enable and the test mode, long chain wires, then the
# wider scan flops set in rows. Every mode holds scan_en and scan_mode by case
# analysis, and repair_design leaves a constant net alone, so the case is
# lifted here to give both their trees (scan_mode reached the far clock test
# muxes with 8.2 ns of slew in run top_route_2).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_top_constrained
report_stage scan $top_out/4_1_scan.figures
write_db $top_out/4_1_scan.odb
