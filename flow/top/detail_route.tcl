source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/5_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The floorplan puts the partitions on the site grid, which leaves their M5
# pins between the top's M5 tracks, and the router then finds no access
# point on them (DRT-0073). Each partition is moved by less than half a
# track pitch, so that its pins lie centered on the tracks.
set block [ord::get_db_block]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bmtx_port"} {
    continue
  }
  set pin [[$inst findITerm {end_raddr[0]}] getBBox]
  set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set offset [expr {($center - $track_origin) % $track_step}]
  set shift [expr {$offset <= $track_step / 2 ? -$offset : $track_step - $offset}]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  lappend moved "[$inst getName] [expr {$shift / 1000.0}]"
}
puts "partitions moved onto the M5 tracks (um): [join $moved {, }]"

# M6 closed over each partition's side strips
# The abstract obstructs M6 only between the ends of its supply pins, 1.08 um
# in from each side edge. A top net routed wrong-way down such a strip on M6
# and shorted every pin end it passed, so the strips are blocked on M6 too.
# The obstruction is symmetric in x, so MX and R0 give the same strips.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bmtx_port"} {
    continue
  }
  set box [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      set strip [$obstruction xMin]
    }
  }
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  odb::dbObstruction_create $block $m6 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
}

# interim reports every four iterations show where a stalled route is stuck
detailed_route \
  -output_drc $top_out/5_2_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 64 \
  -verbose 1

# a second round for antennas that the routed wires made
if {[check_antennas -report_file $top_out/5_2_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route \
    -output_drc $top_out/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $top_out/5_2_antennas.rpt
}
write_db $top_out/5_2_route.odb
