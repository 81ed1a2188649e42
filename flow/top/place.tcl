source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/3_1_global_place.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
read_sdc_strict $sdc_file
set_top_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]
estimate_parasitics -placement

# write stages of the short arm
# On wire length alone the placer sets both extra write stages of ports 0 to
# 2 beside their FIFO, so the hop from the first stage at the fabric pins
# spans the whole route of about 600 um. Stage 1 is set in a band above the
# port's pins, under the long arm's top edge, and stage 2 in the corridor's
# cell band beside the way north to the port's macros, west of partition 0 or
# at the channel west of the port's own partition. The return stages take the
# same places in reverse. Under the middle of each port's own partition, with
# the PCS turns spread over the corridor's whole height, global routing
# overflowed where the PCS buses of ports 0, 1 and 3 cross in the corridor
# beside partition 3's east end (run top_gr_14).
set block [ord::get_db_block]
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [box_um [$block findInst u_port3]] - - - long_top
lassign [box_um [$block findInst u_port0]] partition_west short_bottom
set row_pitch 0.54
set column_pitch 1.62
set stage_one_depth 6.0
set stage_two_width 30.0
set corridor_cells 10.8

# the gates that feed only a register's data pin go with it
proc data_gates {inst} {
  set gates {}
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 2 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] || [$gate isFixed]} {
      break
    }
    lappend gates $gate
    set iterm "NULL"
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set iterm $input
        break
      }
    }
  }
  return $gates
}

proc set_in_box {insts x0 y0 x1 y1} {
  global row_pitch column_pitch
  set columns [expr {max(1, int(($x1 - $x0) / $column_pitch))}]
  set rows [expr {max(1, int(ceil([llength $insts] / double($columns))))}]
  set rows [expr {min($rows, max(1, int(($y1 - $y0) / $row_pitch)))}]
  set step [expr {($x1 - $x0) / ceil([llength $insts] / double($rows))}]
  set k 0
  foreach inst $insts {
    set x [expr {$x0 + ($k / $rows + 0.5) * $step}]
    set y [expr {$y1 - ($k % $rows + 1) * $row_pitch}]
    foreach cell [concat [list $inst] [data_gates $inst]] {
      $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    incr k
  }
}

proc bits {stages kind stage} {
  set bits [dict get $stages $kind $stage]
  return [lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}]
}

set write_stages [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_port\[([0-2])\]\.u_fab_in\.data_stage\[0\]\[(\d+)\]} $name -> port bit]} {
    dict set write_stages $port data [expr {$bit / 320}] [expr {$bit % 320}] $inst
  } elseif {[regexp {^g_port\[([0-2])\]\.u_fab_in\.end_stage\[0\]\[(\d+)\]} $name -> port bit]} {
    dict set write_stages $port end [expr {$bit / 8}] [expr {$bit % 8}] $inst
  } elseif {[regexp {^g_port\[([0-2])\]\.u_fab_in\.(valid|credit|ready)_stage\[(\d)\]} $name -> port kind stage]} {
    dict set write_stages $port $kind $stage $inst
  }
}

for {set port 0} {$port <= 2} {incr port} {
  set xs [lmap bterm [$block getBTerms] {
    if {![string match "fab_data_$port\\\[*" [$bterm getName]]} continue
    set box [$bterm getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
  }]
  set pins_west [tcl::mathfunc::min {*}$xs]
  set pins_east [tcl::mathfunc::max {*}$xs]
  set stages [dict get $write_stages $port]
  set first [concat [dict get $stages valid 1] [bits $stages data 1] [bits $stages end 1] \
    [dict get $stages credit 1] [dict get $stages ready 1]]
  set_in_box $first $pins_west [expr {$long_top - $stage_one_depth}] $pins_east $long_top

  if {$port == 0} {
    set center [expr {$partition_west + $stage_two_width / 2}]
  } else {
    set center [expr {([lindex [box_um [$block findInst u_port[expr {$port - 1}]]] 2] \
      + [lindex [box_um [$block findInst u_port$port]] 0]) / 2}]
  }
  set second [concat [dict get $stages valid 2] [bits $stages data 2] [bits $stages end 2] \
    [dict get $stages credit 0] [dict get $stages ready 0]]
  set_in_box $second [expr {$center - $stage_two_width / 2}] [expr {$short_bottom - $corridor_cells}] \
    [expr {$center + $stage_two_width / 2}] $short_bottom

  # The last return stages drive fab_credit_N and fab_ready_N. Left to the
  # placer, the gate before port 2's ready stage went about 390 um north of
  # the pin, toward its other input, and the hop from stage 1 read -162.4 ps
  # after the tree (run top_gr_5). They go to their pins with their data
  # gates.
  set ready_pin [$block findBTerm fab_ready_$port]
  set pin_x [ord::dbu_to_microns [[$ready_pin getBBox] xMin]]
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set third [list [dict get $stages credit 2] [dict get $stages ready 2]]
  set_in_box $third [expr {$pin_x - 3.0}] $core_bottom [expr {$pin_x + 3.0}] [expr {$core_bottom + 3.0 * $row_pitch}]
}

# The core reset synchronizer feeds the write reset of every port. It is
# set under the long arm's partitions where its farthest write reset is
# nearest, and no longer beside the west edge.
set resets {}
set sync {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_rst.write_rst_n\[*} $name]} {
    lappend resets $inst
  } elseif {[string match u_rst.u_core_sync.* $name]} {
    lappend sync $inst
  }
}
lassign [box_um [$block findInst u_port3]] - long_bottom
set points [lmap inst $resets {
  lassign [box_um $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
set xs [lmap point $points {lindex $point 0}]
set best ""
for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 1.0}]} {
  set farthest [tcl::mathfunc::max {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $long_bottom)}
  }]]
  if {$best eq "" || $farthest < [lindex $best 1]} {
    set best [list $x $farthest]
  }
}
set middle [lindex $best 0]
set_in_box $sync [expr {$middle - 3.0}] [expr {$long_bottom - 2.0}] [expr {$middle + 3.0}] $long_bottom
estimate_parasitics -placement

# a buffer at every switching port
buffer_ports -inputs -outputs

# Every PCS bit of the short arm gets a buffer in the PCS column at the
# corridor's top before repair. Repair spaces its repeaters along the straight
# line between two pins, which from a short-arm partition to its notch pin
# crosses the partition row, where only M7 is open; with the turn buffer the
# first leg stays in the corridor and the second in the column. The turns are
# kept below the partitions' edge, because the router's first pattern route
# of a leg that ends above it ran along the partition row. They take the
# whole height from the notch's horizontal edge to the corridor's top, where
# the PCS pins of ports 3 and 4 also enter the column: with the turns in the
# top 30 um alone, global routing overflowed at the column's west edge (run
# top_gr_8). Port 0, with the longest path, takes the top third and port 2
# the lowest, and the bits keep the order of their partition pins.
# The net from each turn to its output buffer is kept from later repair: the
# setup repair after the clock tree removed a fifth of the turns, which left
# single wires of over 200 um from the corridor to the pins that the router
# took across the partition row. The turns themselves stay open to repair,
# which fails on a load that may not be touched.
set block [ord::get_db_block]
proc floorplan_value {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}
set column_west [floorplan_value pcs_column_west]
set column_east [floorplan_value pcs_column_east]
set turn_top [expr {[floorplan_value pcs_corridor_top] - 0.5}]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set notch_y {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[ord::dbu_to_microns [$point getX]] == $die_right && [$point getY] > 0} {
    set notch_y [ord::dbu_to_microns [$point getY]]
  }
}
set turn_bottom [expr {$notch_y + 1.0}]
set band [expr {($turn_top - $turn_bottom) / 3.0}]
set lanes 8
set lane [expr {($column_east - $column_west) / $lanes}]

set turns 0
for {set port 0} {$port <= 2} {incr port} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^pcs_(?:data|ctl)_(\d+)\[} [$bterm getName] -> bit_port] || $bit_port != $port} {
      continue
    }
    set output [[[$bterm getNet] getFirstOutput] getInst]
    set source [[[$output findITerm A] getNet] getFirstOutput]
    lappend bits [list [lindex [$source getAvgXY] 1] [$output getName]]
  }
  set levels [expr {int(ceil([llength $bits] / double($lanes)))}]
  set pitch [expr {$band / $levels}]
  set bottom [expr {$turn_top - ($port + 1) * $band}]
  set i 0
  foreach bit [lsort -integer -index 0 $bits] {
    set x [expr {$column_west + ($i % $lanes + 0.5) * $lane}]
    set y [expr {$bottom + ($i / $lanes + 0.5) * $pitch}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins [lindex $bit 1]/A] -location [list $x $y] \
      -buffer_name pcs_turn_buffer -net_name pcs_turn_net
    incr i
    incr turns
  }
}
set turn_nets {}
foreach cell [get_cells pcs_turn_buffer*] {
  lappend turn_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
}
set_dont_touch $turn_nets
puts "PCS turn buffers: $turns"

# end-offset byte masks
# Each byte enable of the end-offset macro drives eight mask pins 0.1 um
# apart. repair_design strung them into a chain of seven buffers, 270 ps at
# SS, so one buffer beside the pins takes all eight and its net is kept.
set mask_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64" || ![string match *u_end_ram.u_macro [$inst getName]]} {
    continue
  }
  lassign [box_um $inst] macro_west - macro_east
  for {set byte 0} {$byte < 8} {incr byte} {
    set net [[$inst findITerm "wmask_in\[[expr {8 * $byte}]\]"] getNet]
    set loads {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne [$inst getName]} {
        continue
      }
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] - x y
      lappend ys [ord::dbu_to_microns $y]
    }
    set x [ord::dbu_to_microns $x]
    set x [expr {$x > ($macro_west + $macro_east) / 2 ? $x + 2.0 : $x - 2.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name end_mask_buffer -net_name end_mask_net
  }
}
foreach cell [get_cells end_mask_buffer*] {
  lappend mask_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
}
set_dont_touch $mask_nets
puts "end-offset mask buffers: [llength $mask_nets]"

repair_design
repair_timing -setup -setup_margin 20
detailed_placement -max_displacement {150 60}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_top_constrained
check_supplies VDD VSS
report_stage place $top_out/3_place.figures
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $top_out/3_place_setup.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $top_out/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $top_out/3_place_hold.rpt
report_design_area > $top_out/3_place_area.rpt
write_db $top_out/3_place.odb
write_verilog $top_out/3_place.v

# global route for the congestion of the corridor and the pin channels, on a copy
# M8 is in the range with no capacity only to keep M7 open over the partitions
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $top_out/3_place_congestion.rpt -verbose
