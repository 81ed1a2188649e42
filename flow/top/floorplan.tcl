source [file join [file dirname [info script]] setup.tcl]

read_top_views
read_verilog $top_out/1_synth.v
link_design bmtx
set block [ord::get_db_block]
set report [open $top_out/2_1_floorplan.rpt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# grids
set site_width 0.054
set row_height 0.270
set block_grid [expr {2 * $row_height}]

# blocks, by master
set port_master [[ord::get_db] findMaster bmtx_port]
set ram_master [[ord::get_db] findMaster fakeregfile_64x64]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set partitions {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master == $port_master} {
    regexp {(\d+)$} [$inst getName] -> port
    dict set partitions $port $inst
  } elseif {$master == $ram_master} {
    lappend rams $inst
  }
}
if {[dict size $partitions] != 8 || [llength $rams] != 48} {
  error "expected 8 partitions and 48 macros, found [dict size $partitions] and [llength $rams]"
}

# margins
set edge 2.16
set channel 10.8
set halo 1.08
set ram_gap 8.1
set fabric_band 10.8
set fanout 50.0

# Each macro pin channel holds the hold buffers of two macros (about five on
# each of 78 inputs, BUFx2 of 0.0875 um2) at 35% of its rows, beside the halos.
set hold_area [expr {5 * 78 * 2 * 0.0875}]
set ram_channel [snap_up [expr {$hold_area / ($ram_height * 0.35) + 2 * $halo}] $site_width]
set ram_row [expr {6 * $ram_width + 3 * $ram_channel}]

# The corridor carries the PCS buses of ports 0 to 4 on M4 and M6 alone, about
# 24 wires per um once the straps are taken and 70% of the tracks are used.
set pcs_wires [expr {320 + 40 + 1}]
set corridor_route [snap_up [expr {5 * $pcs_wires / 24.0}] $block_grid]
set corridor_cells 10.8
set corridor [expr {$corridor_route + $corridor_cells}]

# In the short arm the gap between partitions and macros also carries the
# write bus of each port (320 data, 8 end and 6 address wires), which comes up
# through the channels and turns along the macro row on M4 and M6, again at
# about 24 wires per um.
set write_wires [expr {320 + 8 + 6}]
set short_gap [snap_up [expr {$ram_gap + $write_wires / 24.0}] $block_grid]

# die size
set column [expr {$port_height + $ram_gap + $ram_height}]
set short_column [expr {$port_height + $short_gap + $ram_height}]
set h_notch [expr {(3 * $port_width + 2.5 * $channel + $edge) / 0.8}]
set h_height [expr {2 * $edge + $fabric_band + $column + $short_column + $corridor}]
set h_arm [expr {(3 * $port_width + 2 * $channel + $fanout + $edge) / 1.2}]
set H [snap_up [tcl::mathfunc::max $h_notch $h_height $h_arm] 0.54]
set W [expr {2 * $H}]
set x_notch [expr {1.2 * $H}]
set y_notch [expr {0.5 * $H}]

note "partition [format %.2f $port_width] x [format %.2f $port_height] um, macro row [format %.2f $ram_row] um (pin channels [format %.3f $ram_channel] um)"
note "H from the horizontal notch edge: [format %.1f $h_notch] um"
note "H from the height of both arms and the corridor: [format %.1f $h_height] um"
note "H from the short arm and the fan-out strip: [format %.1f $h_arm] um"
note "H = [format %.2f $H] um, die [format %.2f $W] x [format %.2f $H] um less the notch"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $W 0 $W $y_notch $x_notch $y_notch $x_notch $H 0 $H] \
  -core_area [list $halo $halo [expr {$W - $halo}] $halo [expr {$W - $halo}] [expr {$y_notch - $halo}] \
    [expr {$x_notch - $halo}] [expr {$y_notch - $halo}] [expr {$x_notch - $halo}] [expr {$H - $halo}] \
    $halo [expr {$H - $halo}]]
source $::asap7_dir/openRoad/make_tracks.tcl

# rows of partitions
set y_short [snap_down [expr {$H - $edge - $short_column}] $block_grid]
set y_long [snap_down [expr {$y_short - $corridor - $port_height}] $block_grid]
if {$y_long + $port_height > $y_notch - $edge} {
  set y_long [snap_down [expr {$y_notch - $edge - $port_height}] $block_grid]
}
set long_top [expr {$y_long + $port_height}]
set corridor_bottom $long_top
set corridor_top $y_short
set pcs_strip [expr {$y_notch - $long_top}]
set band [expr {$y_long - $ram_gap - $ram_height - $edge}]
if {$band < $fabric_band} {
  error "fabric band of $band um is below $fabric_band um"
}
note "long arm partitions at y [format %.2f $y_long], short arm at y [format %.2f $y_short], short arm macro gap [format %.2f $short_gap] um"
note "corridor [format %.2f [expr {$corridor_top - $corridor_bottom}]] um (routing [format %.2f $corridor_route], cells $corridor_cells), PCS strip of ports 5 to 7 [format %.2f $pcs_strip] um, fabric band [format %.2f $band] um"

# columns: ports 5 to 7 flush east under the notch, 3 and 4 west of its corner,
# 0 to 2 against the fan-out strip
set x_port [dict create]
dict set x_port 7 [snap_down [expr {$W - $edge - $port_width}] $site_width]
dict set x_port 6 [snap_down [expr {[dict get $x_port 7] - $channel - $port_width}] $site_width]
dict set x_port 5 [snap_down [expr {[dict get $x_port 6] - $channel - $port_width}] $site_width]
dict set x_port 4 [snap_down [expr {$x_notch - $channel / 2 - $port_width}] $site_width]
dict set x_port 3 [snap_down [expr {[dict get $x_port 4] - $channel - $port_width}] $site_width]
dict set x_port 2 [snap_down [expr {$x_notch - $fanout - $port_width}] $site_width]
dict set x_port 1 [snap_down [expr {[dict get $x_port 2] - $channel - $port_width}] $site_width]
dict set x_port 0 [snap_down [expr {[dict get $x_port 1] - $channel - $port_width}] $site_width]
if {[dict get $x_port 5] < $x_notch + $channel / 2 - 0.01 || [dict get $x_port 0] < $edge} {
  error "partitions do not fit: port 5 at [dict get $x_port 5], port 0 at [dict get $x_port 0]"
}

# Partitions: N in the long arm with PCS pins north, FS in the short arm with
# PCS pins south. place_macro moves each onto the tracks of its pins, which
# the router needs for pin access.
dict for {port inst} $partitions {
  if {$port <= 2} {
    place_macro -macro_name [$inst getName] -location [list [dict get $x_port $port] $y_short] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list [dict get $x_port $port] $y_long] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# macro rows, ordered by the partition pins that read them
proc partner {net} {
  global port_master
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[[$other getInst] getMaster] == $port_master} {
      return $other
    }
  }
  return {}
}

set port_rams [dict create]
foreach ram $rams {
  set xs {}
  set port ""
  foreach iterm [$ram getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set other [partner [$iterm getNet]]
    if {$other eq ""} {
      continue
    }
    regexp {(\d+)$} [[$other getInst] getName] -> port
    lappend xs [microns [lindex [$other getAvgXY] 1]]
  }
  if {$port eq ""} {
    error "[$ram getName] reads into no partition"
  }
  dict lappend port_rams $port [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $ram]
}

proc track_pattern {layer vertical} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# A macro's pins come out on M4, so each row is set with its pins on the M4 tracks.
set m4_tracks [track_pattern [[ord::get_db_tech] findLayer M4] 0]
set pin_box [lindex [[$ram_master findMTerm {rdata_out[0]}] getMPins] 0]
set pin_offset [microns [expr {([[lindex [$pin_box getGeometry] 0] yMin] + [[lindex [$pin_box getGeometry] 0] yMax]) / 2}]]

proc on_track {y flipped} {
  global m4_tracks pin_offset ram_height
  lassign $m4_tracks origin pitch
  set offset [expr {$flipped ? $ram_height - $pin_offset : $pin_offset}]
  return [expr {$origin + floor(($y + $offset - $origin) / $pitch + 1e-6) * $pitch - $offset}]
}

# Pairs are mirrored so that their pin edges face one channel. The clock and
# enable pins lie at the top of the macro, so the short arm flips its rows to
# turn them to the partition and the clock; read data then takes the far end.
dict for {port entries} $port_rams {
  set inst [dict get $partitions $port]
  set bbox [$inst getBBox]
  set center [expr {([microns [$bbox xMin]] + [microns [$bbox xMax]]) / 2}]
  set x [snap_down [expr {$center - $ram_row / 2}] $site_width]
  if {$port <= 2} {
    set y [on_track [expr {$y_short + $port_height + $short_gap}] 1]
    set orients {R180 MX}
  } else {
    set y [on_track [expr {$y_long - $ram_gap - $ram_height}] 0]
    set orients {MY R0}
  }
  set k 0
  foreach entry [lsort -real -index 0 $entries] {
    set ram [lindex $entry 1]
    place_macro -macro_name [$ram getName] -location [list $x $y] -orientation [lindex $orients [expr {$k % 2}]] -exact
    $ram setPlacementStatus FIRM
    if {$k % 2 == 0} {
      set x [snap_up [expr {$x + $ram_width + $ram_channel}] $site_width]
    } else {
      set x [snap_up [expr {$x + $ram_width}] $site_width]
    }
    incr k
  }
}

# pins
proc pin_length {layer} {
  set area [$layer getArea]
  return [snap_up [expr {max(0.3, $area / [microns [$layer getWidth]])}] 0.006]
}

# Spread the pins from one end of an edge segment to the other, alternating
# the layers and keeping two tracks between neighbours on a layer.
# The outside of the die lies to the side named (south, north, west, east).
set used_tracks [dict create]
proc place_edge_pins {names side fixed from to layers {targets {}}} {
  global block used_tracks
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set vertical [expr {$side in {south north}}]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    lassign [track_pattern $layer $vertical] origin pitch
    if {[llength $targets]} {
      set ideal [lindex $targets $i]
    } else {
      set ideal [expr {$from + ($i + 0.5) * $step}]
    }
    set key "[$layer getName],$side,$fixed"
    set track [expr {round(($ideal - $origin) / $pitch)}]
    for {set d 0} {$d < 400} {incr d} {
      set k [expr {$track + ($d % 2 ? -($d + 1) / 2 : $d / 2)}]
      if {![dict exists $used_tracks $key [expr {$k - 1}]] && ![dict exists $used_tracks $key $k] \
          && ![dict exists $used_tracks $key [expr {$k + 1}]]} {
        break
      }
    }
    dict set used_tracks $key $k 1
    set along [expr {$origin + $k * $pitch}]
    set width [microns [$layer getWidth]]
    set length [pin_length $layer]
    switch $side {
      south {set location [list $along [expr {$fixed + $length / 2}]]}
      north {set location [list $along [expr {$fixed - $length / 2}]]}
      west {set location [list [expr {$fixed + $length / 2}] $along]}
      east {set location [list [expr {$fixed - $length / 2}] $along]}
    }
    if {$vertical} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    incr i
  }
}

proc bus {name width} {
  set names {}
  for {set b 0} {$b < $width} {incr b} {
    lappend names "$name\[$b\]"
  }
  return $names
}

proc pcs_pins {port} {
  return [concat [bus pcs_data_$port 320] [bus pcs_ctl_$port 40]]
}

proc fabric_pins {port} {
  return [concat fab_valid_$port [bus fab_data_$port 320] [bus fab_end_$port 8] fab_credit_$port fab_ready_$port]
}

# fabric edge: ports 0 to 2 at the west end beside their first stage, the others under their columns
set west_end [expr {[dict get $x_port 3] - $channel}]
set share [expr {($west_end - 4 * $edge) / 3.0}]
for {set port 0} {$port <= 2} {incr port} {
  set from [expr {2 * $edge + $port * $share}]
  place_edge_pins [fabric_pins $port] south 0 $from [expr {$from + $share}] {M5 M7}
}
for {set port 3} {$port <= 7} {incr port} {
  set from [dict get $x_port $port]
  place_edge_pins [fabric_pins $port] south 0 $from [expr {$from + $port_width}] {M5 M7}
}

# outer short edge: clocks, resets and ring beside the long arm, test pins beside the short arm
set resets [concat core_rst_n ring_rst_n [lmap port {0 1 2 3 4 5 6 7} {set name port_rst_n_$port}]]
set west_low [concat $resets core_clk ring_clk [bus ring_in 16] [bus ring_out 16]]
set west_high [concat scan_clk scan_mode scan_en [bus scan_in 42] [bus scan_out 42]]
place_edge_pins $west_low west 0 [expr {0.1 * $H}] [expr {0.45 * $H}] {M4 M6}
place_edge_pins $west_high west 0 [expr {0.55 * $H}] [expr {0.95 * $H}] {M4 M6}

# Vertical notch edge, top to bottom: ports 0 to 4. Each group takes the
# length that two tracks a pin on M6 need; ports 0 to 2 keep to the top and
# ports 3 and 4 to the bottom, which brings the line clocks nearer their sinks.
# Within a group the PCS pins follow the order of the partition pins along the
# corridor, so that a bus needs no crossing on its way. A short-arm bus turns
# north in the fan-out strip, which puts its eastern bits on top; a long-arm
# bus rises into the corridor, which puts its western bits on top.
proc pcs_pins_by_partner {port} {
  global block
  set targets {}
  foreach name [pcs_pins $port] {
    set other [partner [[$block findBTerm $name] getNet]]
    lappend targets [list [microns [lindex [$other getAvgXY] 1]] $name]
  }
  set targets [lsort -real -index 0 $targets]
  if {$port <= 2} {
    set targets [lreverse $targets]
  }
  return [lmap t $targets {lindex $t 1}]
}

set group [snap_up [expr {($pcs_wires + 2) * 2 * 0.064 / 2 + 2.0}] 1.0]
for {set port 0} {$port <= 4} {incr port} {
  if {$port <= 2} {
    set top [expr {$H - $edge - $port * $group}]
  } else {
    set top [expr {$y_notch + $edge + (5 - $port) * $group}]
  }
  set names [concat [pcs_pins_by_partner $port] pcs_clk_$port lineA_clk_$port lineB_clk_$port]
  place_edge_pins $names east $x_notch $top [expr {$top - $group}] {M4 M6}
}

# Horizontal notch edge, west to east: ports 5 to 7, the PCS pins in the order
# of the partition pins that drive them, the clocks at the east end of the span.
set clock_span 4.0
for {set port 5} {$port <= 7} {incr port} {
  set box [[dict get $partitions $port] getBBox]
  set left [expr {[microns [$box xMin]] + 0.5}]
  set right [expr {[microns [$box xMax]] - 0.5}]
  set split [expr {$right - $clock_span}]
  set targets {}
  foreach name [pcs_pins $port] {
    set other [partner [[$block findBTerm $name] getNet]]
    lappend targets [list [microns [lindex [$other getAvgXY] 1]] $name]
  }
  set targets [lsort -real -index 0 $targets]
  set names [lmap t $targets {lindex $t 1}]
  set scale [expr {($split - $left) / ($right - $left)}]
  set along [lmap t $targets {expr {$left + ([lindex $t 0] - $left) * $scale}}]
  place_edge_pins $names north $y_notch $left $split {M5 M7} $along
  place_edge_pins [list pcs_clk_$port lineA_clk_$port lineB_clk_$port] north $y_notch $split $right {M5}
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

# clock mux fences beside each port's line clock pins
proc pin_center {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set fence 8.1
set mux_pattern {g_port\\?\[(\d+)\\?\]\.u_clkmux\.}
set mux_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $mux_pattern [$inst getName] -> port]} {
    dict lappend mux_cells $port $inst
  }
}

for {set port 0} {$port <= 7} {incr port} {
  lassign [pin_center lineA_clk_$port] xa ya
  lassign [pin_center lineB_clk_$port] xb yb
  if {$port <= 4} {
    set y [snap_down [expr {($ya + $yb) / 2 - $fence / 2}] $row_height]
    set box [list [expr {$x_notch - $halo - $fence}] $y [expr {$x_notch - $halo}] [expr {$y + $fence}]]
  } else {
    set x [snap_down [expr {($xa + $xb) / 2 - $fence / 2}] $site_width]
    set box [list $x [expr {$y_notch - $halo - $fence}] [expr {$x + $fence}] [expr {$y_notch - $halo}]]
  }

  # the OR of the two gates has no name of its own: take the driver of the partition's clock pin
  set members [dict get $mux_cells $port]
  set clock_net [[[dict get $partitions $port] findITerm port_clk] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend members [$iterm getInst]
    }
  }

  set region [odb::dbRegion_create $block clock_mux_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box {ord::microns_to_dbu $v}]
  set group [odb::dbGroup_create $region clock_mux_$port]
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  note "port $port clock mux: [llength [lsort -unique $members]] cells fenced in [lmap v $box {format %.2f $v}]"
}

# The corridor's routing band and the west part of the fan-out strip stay
# free of cells, so that M4 and M6 keep their tracks for the PCS buses.
# The strip's east part, along the notch edge, is a column of cell rows from
# the long arm to the top edge. It holds the clock mux fences, the output
# buffers level with their pins and the buffers where the short-arm buses
# turn north; with no rows there, placement set the short-arm repeaters in the
# gap between port 2 and its macros and the output buffers in the fences.
set corridor_west [dict get $x_port 0]
set strip_west [expr {$x_notch - $fanout}]
set pcs_column [expr {2 * $fence}]
set column_west [snap_down [expr {$x_notch - $halo - $pcs_column}] $site_width]
create_blockage -region [list $corridor_west $corridor_bottom $strip_west [expr {$corridor_top - $corridor_cells}]]
create_blockage -region [list $strip_west $corridor_bottom $column_west [expr {$H - $halo}]]
note "PCS column x [format %.2f $column_west] to [format %.2f [expr {$x_notch - $halo}]], routing strip [format %.2f [expr {$column_west - $strip_west}]] um"

# the placement step sets the PCS repeaters by these bounds, the grid keeps
# its M6 straps below the notch
foreach {name value} [list pcs_column_west $column_west pcs_column_east [expr {$x_notch - $halo}] \
    pcs_corridor_top $corridor_top notch_core_top [expr {$y_notch - $halo}]] {
  odb::dbDoubleProperty_create $block $name $value
}

# The channels between neighbouring partitions carry wires north and south
# only, since over a partition the top has M7 alone. Cells set there joined
# channels on both sides of a partition by wires that cannot cross it (30,786
# overflows at placement), so the channels are kept free of cells.
foreach pair {{0 1} {1 2} {3 4} {4 5} {5 6} {6 7}} {
  lassign $pair a b
  set west [[dict get $partitions $a] getBBox]
  set east [[dict get $partitions $b] getBBox]
  create_blockage -region [list [microns [$west xMax]] [microns [$west yMin]] [microns [$east xMin]] [microns [$west yMax]]]
}

# The placer keeps out of the blockages, but tapcell does not, so the rows
# under them are cut first; no tap or cell is left in a band that carries wires.
proc cut_rows_under {box} {
  global block
  lassign [lmap v $box {ord::microns_to_dbu $v}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $x1 || [$bounds xMin] >= $x2 || [$bounds yMax] <= $y1 || [$bounds yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x0 y0
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set left [expr {($x1 - $x0) / $pitch}]
    set right [expr {($x2 - $x0 + $pitch - 1) / $pitch}]
    if {$left >= 2} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient $direction $left $pitch
    }
    if {$sites - $right >= 2} {
      odb::dbRow_create $block ${name}_east $site [expr {$x0 + $right * $pitch}] $y0 $orient $direction \
        [expr {$sites - $right}] $pitch
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && ![$blockage isSystemReserved]} {
    set bounds [$blockage getBBox]
    cut_rows_under [lmap v [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] {microns $v}]
  }
}

# taps, rows cut around the blocks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# checks on the arrangement
dict for {port inst} $partitions {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] in orientation $orient"
  }
  set box [$inst getBBox]
  if {$port >= 5 && [microns [$box xMin]] < $x_notch} {
    error "[$inst getName] is not under the horizontal notch edge"
  }
  if {$port <= 2 && [microns [$box yMin]] < $y_notch} {
    error "[$inst getName] is not in the short arm"
  }
}
# partition pins on the top's M5 tracks
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_step
dict for {port inst} $partitions {
  set pin [[$inst findITerm {end_raddr[0]}] getBBox]
  set offset [expr {(([$pin xMin] + [$pin xMax]) / 2 - $track_origin) % $track_step}]
  if {$offset} {
    error "[$inst getName]: M5 pins $offset dbu off the top's M5 tracks"
  }
}
foreach pair {{0 1} {1 2} {3 4} {4 5} {5 6} {6 7}} {
  lassign $pair a b
  set gap [expr {[microns [[[dict get $partitions $b] getBBox] xMin]] - [microns [[[dict get $partitions $a] getBBox] xMax]]}]
  if {$gap > 12.0 + 1e-6 || $gap < 0} {
    error "channel of $gap um between ports $a and $b"
  }
}

# farthest port_clk sink from the port's line clock pins
set worst 0
for {set port 0} {$port <= 7} {incr port} {
  set sinks [list [[dict get $partitions $port] findITerm port_clk]]
  foreach entry [dict get $port_rams $port] {
    lappend sinks [[lindex $entry 1] findITerm rclk]
  }
  set far 0
  foreach name [list lineA_clk_$port lineB_clk_$port] {
    lassign [pin_center $name] px py
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok sx sy
      set d [expr {abs([microns $sx] - $px) + abs([microns $sy] - $py)}]
      set far [expr {max($far, $d)}]
    }
  }
  note "port $port: farthest port_clk sink [format %.0f $far] um from its line clock pins"
  if {$far > $worst} {
    set worst $far
    set worst_port $port
  }
}
note "farthest port_clk sink over all ports: [format %.0f $worst] um (port $worst_port)"

set core_area [expr {$W * $H - 0.8 * $H * 0.5 * $H}]
note "die area [format %.0f $core_area] um2, partitions [format %.0f [expr {8 * $port_width * $port_height}]] um2, macros [format %.0f [expr {48 * $ram_width * $ram_height}]] um2"

close $report
write_db $top_out/2_1_floorplan.odb
