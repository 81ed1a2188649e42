source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/4_1_scan.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
read_sdc_strict $sdc_file
set_top_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]
set block [ord::get_db_block]

# tree cells, in LVT like the rest of the top
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_slew_limit 50

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc resize {inst master} {
  replace_cell [get_cells [$inst getName]] $master
}

# Clock muxes: each test mux drives its gate and a buffer for the mux's own
# registers, and the output gate is sized for the tree's first wire, so that
# the port clock's insertion delay is not spent inside the fence.
for {set port 0} {$port < 8} {incr port} {
  foreach side {a b} {
    set tmux [$block findInst "g_port\\\[$port\\\].u_clkmux.u_tmux_$side.u_mux"]
    resize $tmux AO22x2_ASAP7_75t_L
    set registers {}
    foreach iterm [[[$tmux findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [pin_of $iterm]
      }
    }
    lassign [lrange [[$tmux findITerm Y] getAvgXY] 1 2] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $registers \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_mux_${port}_$side -net_name clknet_mux_${port}_$side
  }
  set output [[[[$block findInst u_port$port] findITerm port_clk] getNet] getFirstOutput]
  resize [$output getInst] OR2x6_ASAP7_75t_L
}
foreach name {u_core_tmux.u_mux u_ring_tmux.u_mux} {
  resize [$block findInst $name] AO22x2_ASAP7_75t_L
}

# The core_clk test mux stands beside its pin, so that the pin's driver sees
# no long wire and the core tree starts at the edge.
set pin_box [[$block findBTerm core_clk] getBBox]
set core_mux [$block findInst u_core_tmux.u_mux]
$core_mux setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 1.0]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The tree builder would put the FIFO macros on one tree with the partitions
# and balance them to the partitions' pins, not to the registers inside. Their
# clock pins are taken off here and hung on the register tree afterwards.
set ram_master [[ord::get_db] findMaster fakeregfile_64x64]
set ram_pins [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $ram_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend ram_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# Trees grow from the test muxes of core_clk and ring_clk and from the output
# of each port's clock mux. They are named, because scan_clk reaches every
# tree through the test muxes, and traced from it the builder would merge them.
set roots [list \
  [[[$block findInst u_core_tmux.u_mux] findITerm Y] getNet] \
  [[[$block findInst u_ring_tmux.u_mux] findITerm Y] getNet]]
for {set port 0} {$port < 8} {incr port} {
  lappend roots [[[$block findInst u_port$port] findITerm port_clk] getNet]
}
set root_names [lmap net $roots {$net getName}]

# The builder clones a root's driver toward distant sinks. For the muxes that
# would duplicate the port clock's output gate away from its fence, so the
# drivers are held in place while the trees are built.
set root_drivers {}
foreach net $roots {
  set driver [[$net getFirstOutput] getInst]
  lappend root_drivers $driver [$driver getPlacementStatus]
  $driver setPlacementStatus FIRM
}

# core_clk areas
# The core registers lie in two long bands, south of the lower partitions and
# north of the upper ones, and in three small areas beside the partitions. The
# builder's one H-tree over all of them is centred in the corridor, and
# legalization moved its branch points far off their wires. Each area gets a
# tree of its own instead, fed by a buffered line from the test mux, and the
# areas are balanced once built. The south band's two areas, split where the
# lower partitions begin, are fed together by one spine.
proc edges {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [edges [$block findInst u_port0]] upper_left upper_bottom - upper_top
set upper_right [lindex [edges [$block findInst u_port2]] 2]
lassign [edges [$block findInst u_port3]] lower_left lower_bottom - lower_top
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_areas [dict create \
  south_west [list 0 0 $lower_left $lower_bottom] \
  south_east [list $lower_left 0 $die_right $lower_bottom] \
  channel [list 0 $lower_bottom $lower_left $lower_top] \
  middle [list $upper_left $lower_top $upper_right $upper_bottom] \
  west [list 0 $upper_bottom $upper_left $upper_top] \
  north [list 0 $upper_top $die_right $die_top]]

set core_root [lindex $roots 0]
set area_pins [dict create]
set strays {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
  set home ""
  dict for {area box} $core_areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $area
      break
    }
  }
  if {$home eq ""} {
    lappend strays $iterm
  } else {
    dict lappend area_pins $home $iterm
  }
}

# Lines run first up or down from their start and then across, with a
# repeater every line_step um. They are inserted from the far end back.
set line_buffer BUFx12f_ASAP7_75t_L
set line_step 60.0
proc line_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
}

proc line_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if {$distance <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}] $y1]
}

proc clock_line {load from to first {name core_line}} {
  global line_step line_buffer
  set length [line_length $from $to]
  set count [expr {max(1, int(ceil($length / $line_step)))}]
  set repeaters {}
  for {set k [expr {$count - 1}]} {$k >= $first} {incr k -1} {
    set point [line_point $from $to [expr {$k * $length / $count}]]
    insert_buffer -buffer_cell $line_buffer -load_pins [pin_of $load] -location $point \
      -buffer_name clkbuf_$name -net_name clknet_$name
    set repeater [[[$load getNet] getFirstOutput] getInst]
    lappend repeaters $point $repeater
    set load [$repeater findITerm A]
  }
  return $repeaters
}

# An area's line ends in the middle of its band, which is then halved, with
# lines of equal length to the middle of each half, down to segments no wider
# than segment_width um. Each segment gets a tree from the builder. The
# builder skips a net that a cell of its own list drives, so the branch
# buffers are of another size.
set segment_width 75.0
set branch_buffer BUFx24_ASAP7_75t_L
proc split_band {node iterms x0 x1 y} {
  global segment_width branch_buffer
  if {$x1 - $x0 <= $segment_width} {
    return [list $node]
  }
  set middle [expr {($x0 + $x1) / 2}]
  set segments {}
  foreach {left right} [list $x0 $middle $middle $x1] {
    set half {}
    foreach iterm $iterms {
      set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
      if {$x >= $left && $x < $right} {
        lappend half $iterm
      }
    }
    if {![llength $half]} {
      continue
    }
    set center [expr {($left + $right) / 2}]
    insert_buffer -buffer_cell $branch_buffer -load_pins [lmap iterm $half {pin_of $iterm}] \
      -location [list $center $y] -buffer_name clkbuf_core_branch -net_name clknet_core_branch
    set branch [[[[lindex $half 0] getNet] getFirstOutput] getInst]
    clock_line [$branch findITerm A] [list $middle $y] [list $center $y] 1
    lappend segments {*}[split_band $branch $half $left $right $y]
  }
  return $segments
}

# The fabric registers stand in one row along the south edge, and the
# easternmost of them set the tree's insertion delay, which the fabric
# inputs' hold and setup pay for through the derates. The south band is
# therefore fed by a spine that runs from the junction along the band, east
# and west, and each segment of the band hangs on the spine where it lies,
# so that no clock runs out to the band's middle and back through halving
# lines. The other areas leave from a hub up the west strip.
lassign [lmap value [lrange [[$core_root getFirstOutput] getAvgXY] 1 2] {ord::dbu_to_microns $value}] mux_x mux_y
foreach area {north south_west south_east} {
  if {![dict exists $area_pins $area]} {
    error "core_clk area $area has no registers"
  }
}
set south_pins [concat [dict get $area_pins south_west] [dict get $area_pins south_east]]
set area_pins [dict remove $area_pins south_west south_east]

set area_taps [dict create]
set area_spans [dict create]
proc pin_span {iterms} {
  set xs [lmap iterm $iterms {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
  set ys [lmap iterm $iterms {ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 0.001}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list $x0 $x1 $y]
}
dict for {area iterms} $area_pins {
  lassign [pin_span $iterms] x0 x1 y
  insert_buffer -buffer_cell $branch_buffer -load_pins [lmap iterm $iterms {pin_of $iterm}] \
    -location [list [expr {($x0 + $x1) / 2}] $y] -buffer_name clkbuf_core_$area -net_name clknet_core_$area
  dict set area_taps $area [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  dict set area_spans $area [list $x0 $x1 $y]
}
set hub_areas [dict keys $area_taps]

# south segments
lassign [pin_span $south_pins] south_x0 south_x1 south_y
set segment_count [expr {int(ceil(($south_x1 - $south_x0) / $segment_width))}]
set south_segments {}
for {set k 0} {$k < $segment_count} {incr k} {
  set left [expr {$south_x0 + $k * ($south_x1 - $south_x0) / $segment_count}]
  set right [expr {$south_x0 + ($k + 1) * ($south_x1 - $south_x0) / $segment_count}]
  set members {}
  foreach iterm $south_pins {
    set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    if {$x >= $left && $x < $right} {
      lappend members $iterm
    }
  }
  if {![llength $members]} {
    continue
  }
  insert_buffer -buffer_cell $branch_buffer -load_pins [lmap iterm $members {pin_of $iterm}] \
    -location [list [expr {($left + $right) / 2}] $south_y] \
    -buffer_name clkbuf_core_south_$k -net_name clknet_core_south_$k
  dict set area_taps south_$k [[[[lindex $members 0] getNet] getFirstOutput] getInst]
  dict set area_spans south_$k [list $left $right $south_y]
  lappend south_segments south_$k
}

# junction and hub
proc area_center {area} {
  lassign [dict get $::area_spans $area] x0 x1 y
  return [list [expr {($x0 + $x1) / 2}] $y]
}
set hub_x [expr {min($upper_left, $lower_left) - 10.0}]
set junction [list $hub_x $mux_y]
set hub_y [expr {([lindex [area_center north] 1] + $mux_y) / 2}]
if {[dict exists $area_taps middle]} {
  set hub_y [lindex [area_center middle] 1]
}
set hub [list $hub_x [expr {min($upper_top, max($mux_y, $hub_y))}]]
insert_buffer -buffer_cell $branch_buffer \
  -load_pins [lmap area $hub_areas {pin_of [[dict get $area_taps $area] findITerm A]}] \
  -location $hub -buffer_name clkbuf_core_hub -net_name clknet_core_hub
set hub_buffer [[[[[dict get $area_taps north] findITerm A] getNet] getFirstOutput] getInst]

# the spine's ends hang on the junction first, the segments between them later
set east_end [lindex $south_segments end]
set west_end [lindex $south_segments 0]
if {[lindex [area_center $west_end] 0] >= $hub_x} {
  set west_end ""
}
set junction_loads [list [pin_of [$hub_buffer findITerm A]] [pin_of [[dict get $area_taps $east_end] findITerm A]]]
if {$west_end ne ""} {
  lappend junction_loads [pin_of [[dict get $area_taps $west_end] findITerm A]]
}
insert_buffer -buffer_cell $branch_buffer -load_pins $junction_loads \
  -location $junction -buffer_name clkbuf_core_junction -net_name clknet_core_junction
set junction_buffer [[[[$hub_buffer findITerm A] getNet] getFirstOutput] getInst]
clock_line [$junction_buffer findITerm A] [list $mux_x $mux_y] $junction 0
clock_line [$hub_buffer findITerm A] $junction $hub 1
puts [format "core_clk junction at %.1f %.1f, hub at %.1f %.1f" {*}$junction {*}$hub]

# Each segment's tap takes the spine net that passes it: the output of the
# last repeater between the junction and the tap.
set spine_east [clock_line [[dict get $area_taps $east_end] findITerm A] $junction [area_center $east_end] 1]
set spine_west {}
if {$west_end ne ""} {
  set spine_west [clock_line [[dict get $area_taps $west_end] findITerm A] $junction [area_center $west_end] 1]
}
set junction_net [[$junction_buffer findITerm Y] getNet]
set area_starts [dict create]
foreach area $south_segments {
  set center [area_center $area]
  set spine [expr {[lindex $center 0] >= $hub_x ? $spine_east : $spine_west}]
  set reach [line_length $junction $center]
  set source $junction_net
  set start $junction
  set best 0.0
  foreach {point repeater} $spine {
    set distance [line_length $junction $point]
    if {$distance <= $reach && $distance > $best} {
      set best $distance
      set source [[$repeater findITerm Y] getNet]
      set start $point
    }
  }
  dict set area_starts $area $start
  if {$area in [list $east_end $west_end]} {
    continue
  }
  set input [[dict get $area_taps $area] findITerm A]
  $input disconnect
  $input connect $source
}
puts [format "core_clk south spine: %d segments, %d repeaters east, %d west" \
  [llength $south_segments] [expr {[llength $spine_east] / 2}] [expr {[llength $spine_west] / 2}]]

set segment_taps {}
foreach area $south_segments {
  set segment [dict get $area_taps $area]
  lappend segment_taps $segment
  lappend root_drivers $segment [$segment getPlacementStatus]
  $segment setPlacementStatus FIRM
}
foreach area $hub_areas {
  set tap [dict get $area_taps $area]
  lassign [dict get $area_spans $area] x0 x1 y
  dict set area_starts $area $hub
  clock_line [$tap findITerm A] $hub [area_center $area] 1
  set iterms [dict get $area_pins $area]
  set segments [split_band $tap $iterms $x0 $x1 $y]
  foreach segment $segments {
    lappend segment_taps $segment
    lappend root_drivers $segment [$segment getPlacementStatus]
    $segment setPlacementStatus FIRM
  }
  puts "core_clk area $area: [llength $iterms] registers in [llength $segments] segments"
}
puts "core_clk registers outside the areas: [llength $strays]"
set tree_names [concat [lmap tap $segment_taps {[[$tap findITerm Y] getNet] getName}] [lrange $root_names 1 end]]

# The partitions, the corridor and the notch leave the top an L of narrow
# bands. Avoiding them moved branch points of core_clk up to 400 um from their
# sinks, so the trees are built over them and legalization moves the buffers
# a few tens of um instead.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets $tree_names \
  -dont_use_dummy_load \
  -no_obstruction_aware \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

foreach {driver status} $root_drivers {
  $driver setPlacementStatus $status
}
source [file join [file dirname [info script]] cts_port.tcl]

# buffers of a tree and the nets at its bottom, which drive register clock pins
proc tree_walk {root} {
  set buffers {}
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return [list $buffers $leaves]
}

proc tree_leaves {root} {
  return [lindex [tree_walk $root] 1]
}

proc driver_location {net} {
  return [lrange [[$net getFirstOutput] getAvgXY] 1 2]
}

# The macros of a pair face one channel, so their clock pins lie together
# and each group gets one buffer. A core_clk group hangs beside the nearest
# leaf buffer of its tree, on the same net. A port clock group hangs on the
# partition's clock net, behind delay buffers that stand for the tree inside
# the partition; their number is set once the trees are legalized.
set pair_reach [ord::microns_to_dbu 12.0]
set port_of_root [dict create]
for {set port 0} {$port < 8} {incr port} {
  dict set port_of_root [[lindex $roots [expr {$port + 2}]] getName] $port
}
set hung 0
set port_groups {}
dict for {root_name iterms} $ram_pins {
  set leaves [tree_leaves [$block findNet $root_name]]
  if {![llength $leaves]} {
    error "the tree of $root_name has no register leaves"
  }
  set groups {}
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $pair_reach} {
        lset groups $g 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group x y members
    if {[dict exists $port_of_root $root_name]} {
      set port [dict get $port_of_root $root_name]
      set source [[[$block findInst u_port$port] findITerm port_clk] getNet]
    } else {
      set best ""
      foreach leaf $leaves {
        lassign [driver_location $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      set source [[[[[lindex $best 1] getFirstOutput] getInst] findITerm A] getNet]
    }
    set pins {}
    foreach iterm $members {
      $iterm connect $source
      lappend pins [pin_of $iterm]
      incr hung
    }
    insert_buffer -buffer_cell $ram_clock_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_ram_$hung -net_name clknet_ram_$hung
    if {[dict exists $port_of_root $root_name]} {
      lappend port_groups $port [[[[lindex $members 0] getNet] getFirstOutput] getInst]
    }
  }
}
puts "macro clock pins hung on register trees: $hung"

# A register outside the areas is driven by a buffer of its own beside the
# nearest segment's tap, from the tap's input. The trimming below makes up
# the difference to the segment's tree.
set stray_count 0
foreach iterm $strays {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach tap $segment_taps {
    lassign [lrange [[$tap findITerm Y] getAvgXY] 1 2] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  set tap [lindex $best 1]
  $iterm connect [[$tap findITerm A] getNet]
  incr stray_count
  lassign [lrange [[$tap findITerm Y] getAvgXY] 1 2] tx ty
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [pin_of $iterm] \
    -location [list [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]] \
    -buffer_name clkbuf_core_stray_$stray_count -net_name clknet_core_stray_$stray_count
}

set_propagated_clock [all_clocks]
detailed_placement -max_displacement {100 50}

# Legalization moves some tree buffers off their wires. Each driver in a tree
# whose slowest load sees more than the slew limit is sized up, a step a pass.
set steps {BUFx4f BUFx8 BUFx12f BUFx16f BUFx24}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach net $roots {
    foreach inst [lindex [tree_walk $net] 0] {
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set step [lsearch -exact $steps $size]
      if {$step < 0 || $step == [llength $steps] - 1} {
        continue
      }
      set worst 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [sta::pin_property [pin_of $iterm] slew_max_rise])}]
        }
      }
      if {$worst > $clock_slew_limit} {
        resize $inst [lindex $steps [expr {$step + 1}]]_ASAP7_75t_L
        incr resized
      }
    }
  }
  puts "clock buffers sized up in pass $pass: $resized"
  if {$resized == 0} {
    break
  }
}

# The partition's own tree, from its Liberty view at the slow corner
proc partition_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("port_clk")} $text]
  set body [string range $text $start [expr {$start + 2000}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> value]} {
    error "no clock tree path on port_clk in $lib_file"
  }
  return $value
}
set internal [partition_latency [lindex [dict get $block_libs slow] 1]]

# Delay buffers ahead of each port macro group bring its clock to the
# partition's registers, in two rounds measured at the slow corner.
set delay_step 22
set delayed 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach {port buffer} $port_groups {
    set target [expr {[sta::pin_property [get_pins u_port$port/port_clk] arrival_max_rise] + $internal}]
    set arrival 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [expr {max($arrival, [sta::pin_property [pin_of $iterm] arrival_max_rise])}]
      }
    }
    set count [expr {int(round(($target - $arrival) / $delay_step))}]
    lassign [lrange [[$buffer findITerm A] getAvgXY] 1 2] x y
    for {set k 0} {$k < $count} {incr k} {
      incr delayed
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of [$buffer findITerm A]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_ram_delay_$delayed -net_name clknet_ram_delay_$delayed
    }
  }
}
puts "port macro groups: [expr {[llength $port_groups] / 2}], delay buffers $delayed, partition tree [format %.1f $internal] ps"

# Forwarded PCS clocks
# From the mux, pcs_clk_N reached its pins some 400 ps ahead of the data that
# the partition launches at the end of its own tree. A buffer at the
# partition's clock pin now drives both the pin and the port's output buffer,
# so that the forwarded clock starts where the data does and runs the same way
# to the notch. The long wire is repeated once the tree stands.
set forwarded 0
for {set port 0} {$port < 8} {incr port} {
  set out_net [[$block findBTerm pcs_clk_$port] getNet]
  set output [[$out_net getFirstOutput] getInst]
  if {![string match BUF* [[$output getMaster] getName]]} {
    error "pcs_clk_$port is not driven by a port buffer"
  }
  set clock_pin [[$block findInst u_port$port] findITerm port_clk]
  [$output findITerm A] connect [$clock_pin getNet]
  resize $output BUFx4f_ASAP7_75t_L
  lassign [lrange [$clock_pin getAvgXY] 1 2] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [list [pin_of $clock_pin] [pin_of [$output findITerm A]]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_pcs_$port -net_name clknet_pcs_$port
  incr forwarded
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
puts "forwarded PCS clocks leaving from the partitions' clock pins: $forwarded"

# The areas' trees differ in depth and their lines in length. Each area's
# tap is delayed to bring the middle of its arrivals to that of the latest
# area, measured at the slow corner. Whole line stages come first, laid out
# back along the line from the junction or hub and returning, so that the
# added delay scales with the lines' across corners, which stacked buffers
# alone do not. Single buffers then make up the rest. The part that every
# area on the hub lacks goes ahead of the hub.
proc area_arrivals {tap} {
  set arrivals {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend arrivals [sta::pin_property [pin_of $iterm] arrival_max_rise]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc delay_input {input round count start end} {
  global line_buffer line_step area_stages area_delays
  if {$round == 0} {
    set length [line_length $start $end]
    for {set k 1} {$k <= $count} {incr k} {
      set back [expr {min($length, $line_step * min($k, $count + 1 - $k))}]
      incr area_stages
      insert_buffer -buffer_cell $line_buffer -load_pins [pin_of $input] \
        -location [line_point $start $end [expr {$length - $back}]] \
        -buffer_name clkbuf_core_stage_$area_stages -net_name clknet_core_stage_$area_stages
    }
    return
  }
  lassign [lrange [$input getAvgXY] 1 2] x y
  for {set k 0} {$k < $count} {incr k} {
    incr area_delays
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of $input] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_core_delay_$area_delays -net_name clknet_core_delay_$area_delays
  }
}

# The south band holds every fabric register. Its segments are balanced
# fabric_advance ps ahead of the other areas at the slow corner, which put
# the fabric registers up to 26 ps before the core_clk mean in run
# top_cts_tree_1. That gains the fabric inputs' hold at the fast corner for
# less setup than delay cells on the data would cost, and stays inside the
# 30 ps that the fabric registers may lie from the mean.
set fabric_advance 30

# A segment of the south band hangs on the spine beside its own tap, so its
# stages would stack without wire and track the spine poorly across corners
# (75 ps of tilt along the band at the fast corner in run top_cts_tree_1).
# They run out along the band and back instead, like a piece of the spine.

# one line stage at the slow corner
set line_stage_delay 42
set area_step 22
set area_stages 0
set area_delays 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set middles [dict create]
  dict for {area tap} $area_taps {
    lassign [area_arrivals $tap] earliest latest
    puts [format "core_clk area %s, round %d: %.1f to %.1f ps" $area $round $earliest $latest]
    dict set middles $area [expr {($earliest + $latest) / 2}]
  }
  set target 0.0
  dict for {area middle} $middles {
    set target [expr {max($target, $middle + ($area in $south_segments ? $fabric_advance : 0))}]
  }
  set counts [dict map {area middle} $middles {
    set goal [expr {$target - ($area in $south_segments ? $fabric_advance : 0)}]
    if {$round == 0} {
      expr {int(($goal - $middle) / $line_stage_delay)}
    } else {
      expr {int(round(($goal - $middle) / $area_step))}
    }
  }]
  set shared [tcl::mathfunc::min {*}[lmap area $hub_areas {dict get $counts $area}]]
  delay_input [$hub_buffer findITerm A] $round $shared $junction $hub
  dict for {area count} $counts {
    if {$area in $hub_areas} {
      incr count -$shared
    }
    set start [dict get $area_starts $area]
    if {$area in $south_segments} {
      lassign [area_center $area] x y
      set excursion [expr {($x >= $hub_x ? -1 : 1) * $count * $line_step / 2}]
      set start [list [expr {min($south_x1, max($south_x0, $x + $excursion))}] $y]
    }
    delay_input [[dict get $area_taps $area] findITerm A] $round $count $start [area_center $area]
  }
  puts "core_clk hub, round $round: $shared shared"
}
puts "core_clk area line stages $area_stages, delay buffers $area_delays"

# The leaves of core_clk still spread by more than the specification's skew.
# Leaves that arrive early against most others of their side, the south band
# or the rest, get up to four delay buffers ahead of their driver, measured
# at the slow corner. The sides are trimmed apart to keep the fabric advance.
estimate_parasitics -placement
set arrivals [dict create]
set branch_registers {}
foreach leaf [tree_leaves $core_root] {
  set latest 0
  set branches 0
  set registers {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [sta::pin_property [pin_of $iterm] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      lappend registers [list $arrival $iterm]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
        && ![string match clkbuf_ram* [[$iterm getInst] getName]]} {
      incr branches
    }
  }
  # a net that also feeds further branches is left alone, since delay there
  # would move every leaf below it
  set side [expr {[ord::dbu_to_microns [lindex [driver_location $leaf] 1]] < $lower_bottom ? "south" : "rest"}]
  if {$latest > 0 && $branches == 0} {
    dict lappend arrivals $side [list $latest $leaf]
  } else {
    foreach register $registers {
      lappend branch_registers [list $side {*}$register]
    }
  }
}
set bulks [dict map {side items} $arrivals {
  set sorted [lsort -real -index 0 $items]
  lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}] 0
}]
set trim_target 10
set trim_step 20
set trimmed 0
foreach item [concat {*}[lmap side [dict keys $arrivals] {lmap item [dict get $arrivals $side] {list $side {*}$item}}]] {
  lassign $item side arrival leaf
  set bulk [dict get $bulks $side]
  set count [expr {min(4, int(($bulk - $trim_target - $arrival) / $trim_step))}]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] x y
  for {set k 0} {$k < $count} {incr k} {
    incr trimmed
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of [$driver findITerm A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
  }
}

# A register on a net that also feeds branches gets its delay at its own
# clock pin. One such register set the skew alone in run top_cts_tree_1,
# 16 ps before the next.
foreach item $branch_registers {
  lassign $item side arrival iterm
  set count [expr {min(4, int(([dict get $bulks $side] - $trim_target - $arrival) / $trim_step))}]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  for {set k 0} {$k < $count} {incr k} {
    incr trimmed
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of $iterm] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
  }
}
dict for {side bulk} $bulks {
  puts [format "core_clk leaves, %s: %d, 95th percentile %.1f ps" $side [llength [dict get $arrivals $side]] $bulk]
}
puts "core_clk trim delay buffers $trimmed"

# Sign-off holds the fabric registers within 30 ps of the core_clk mean. A
# south leaf whose earliest register lies more than fabric_floor ps before
# the mean at the slow corner is delayed to come inside it.
set fabric_floor 25
estimate_parasitics -placement
lassign [::clock_arrival::measure core_clk] - core_pins core_means
set mean [dict get $core_means slow]
set slow_arrivals [dict create]
dict for {pin pin_corners} $core_pins {
  dict set slow_arrivals [get_full_name $pin] [dict get $pin_corners slow]
}
set lifted 0
foreach item [dict get $arrivals south] {
  set leaf [lindex $item 1]
  set earliest ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set name [get_full_name [pin_of $iterm]]
      if {[dict exists $slow_arrivals $name]} {
        set offset [expr {([dict get $slow_arrivals $name] - $mean) * 1e12}]
        if {$earliest eq "" || $offset < $earliest} {
          set earliest $offset
        }
      }
    }
  }
  if {$earliest eq "" || $earliest >= -$fabric_floor} {
    continue
  }
  set count [expr {int(ceil((-$fabric_floor - $earliest) / $trim_step))}]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] x y
  for {set k 0} {$k < $count} {incr k} {
    incr lifted
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of [$driver findITerm A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_lift_$lifted -net_name clknet_lift_$lifted
  }
}
puts [format "core_clk mean %.1f ps at the slow corner, south leaves lifted by %d buffers" [expr {$mean * 1e12}] $lifted]
detailed_placement -max_displacement {100 50}

source [file join [file dirname [info script]] cts_shift.tcl]

estimate_parasitics -placement
report_clock_latency_figures $top_out/4_2_cts_clock.figures
write_db $top_out/4_2_cts.odb
