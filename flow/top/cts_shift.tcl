# In shift every test mux passes scan_clk, which reached the muxes over one
# net across the die up to 570 ps apart, and the trees behind the muxes
# differ by some 400 ps. The scan_clk branch of each mux gets a tap, fed by a
# repeated line over a shared trunk, and the taps are delayed so that the
# trees' mean arrivals meet in shift. The functional modes never use this
# branch, so their timing is unchanged.

# repair_clock_nets above repeated the pad's net along its length and hung
# the muxes at points along it. Those repeaters are taken out again.
set scan_net [[$block findBTerm scan_clk] getNet]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $scan_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
    break
  }
}
puts "scan_clk repeaters removed: $removed"

set scan_box [[$block findBTerm scan_clk] getBBox]
set pad [list [ord::dbu_to_microns [$scan_box xMin]] [ord::dbu_to_microns [$scan_box yMin]]]

# taps
set scan_groups [list \
  core [list u_core_tmux.u_mux] \
  ring [list u_ring_tmux.u_mux]]
for {set port 0} {$port < 8} {incr port} {
  lappend scan_groups port$port [list \
    "g_port\\\[$port\\\].u_clkmux.u_tmux_a.u_mux" \
    "g_port\\\[$port\\\].u_clkmux.u_tmux_b.u_mux"]
}
set scan_taps [dict create]
foreach {name muxes} $scan_groups {
  set loads {}
  set xs {}
  set ys {}
  foreach mux $muxes {
    set iterm [[$block findInst $mux] findITerm B1]
    lappend loads $iterm
    lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap iterm $loads {pin_of $iterm}] \
    -location $location -buffer_name clkbuf_scan_$name -net_name clknet_scan_$name
  set tap [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  dict set scan_taps $name [list $tap $location [lindex $muxes 0]]
}

# The port muxes lie east of the upper partitions and along the corridor
# between the rows, so one trunk runs east from the pad to port 0's mux
# column and the ports branch off there.
set hub [list [lindex [dict get $scan_taps port0] 1 0] [lindex $pad 1]]
set port_inputs {}
for {set port 0} {$port < 8} {incr port} {
  lappend port_inputs [pin_of [[lindex [dict get $scan_taps port$port] 0] findITerm A]]
}
insert_buffer -buffer_cell $line_buffer -load_pins $port_inputs -location $hub \
  -buffer_name clkbuf_scan_hub -net_name clknet_scan_hub
set hub_buffer [[[[lindex [dict get $scan_taps port0] 0] findITerm A] getNet] getFirstOutput]
set trunk [clock_line [[$hub_buffer getInst] findITerm A] $pad $hub 0 scan_line]

# the core and ring lines leave from the trunk's first repeater, so that the pad drives one load
set pad_net [[[lindex $trunk end] findITerm Y] getNet]
foreach name [dict keys $scan_taps] {
  lassign [dict get $scan_taps $name] tap location
  if {[string match port* $name]} {
    clock_line [$tap findITerm A] $hub $location 1 scan_line
  } else {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $pad_net
    clock_line [$tap findITerm A] $pad $location 1 scan_line
  }
}

# Balance in shift, estimated from this session at the slow corner: the
# arrival of scan_clk at the mux's test input, plus the functional clock's
# delay from the mux's other input to the mean of its registers, or for a
# port to the partition's clock pin and the partition's own tree. The core
# and ring taps, which lack the most, first get line stages on a loop up the
# free west edge and back, so that their added delay scales across corners
# like the trees' own, which stacked buffers do not. Stacked buffers of about
# 17 ps each then make up the rest.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set scan_step 17

# The fabric inputs and outputs count from the mean scan_clk arrival over every
# register, most of them in the partitions, with no common path credit across
# the port. The 5% early and late derates on about 1 ns of tree then take some
# 100 ps from their hold at SS, against about 115 ps of input path, so the core
# tree is balanced this far ahead of the port trees in shift. A lead of 90 ps
# moved the budgets' reference register, which lies in the core tree, as far,
# and the ring inputs then missed hold by 45.4 ps against 17.5 ps.
set core_lead 60.0
set scan_loop 300.0
set scan_stages 0
set scan_delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set estimates {}
  dict for {name item} $scan_taps {
    lassign $item tap location mux
    set mux [$block findInst $mux]
    set test [sta::pin_property [pin_of [$mux findITerm B1]] arrival_max_rise]
    set functional [sta::pin_property [pin_of [$mux findITerm A1]] arrival_max_rise]
    if {$name eq "core"} {
      set tree [mean_arrival [all_registers -clock [get_clocks core_clk] -clock_pins]]
    } elseif {$name eq "ring"} {
      set tree [mean_arrival [all_registers -clock [get_clocks ring_clk] -clock_pins]]
    } else {
      set tree [expr {[sta::pin_property [get_pins u_$name/port_clk] arrival_max_rise] + $internal}]
    }
    lappend estimates $name [expr {$test + $tree - $functional}]
  }
  dict set estimates core [expr {[dict get $estimates core] + $core_lead}]
  set target [tcl::mathfunc::max {*}[dict values $estimates]]
  dict for {name estimate} $estimates {
    puts [format "scan_clk tree %s, round %d: %.1f ps" $name $round $estimate]
    set tap [lindex [dict get $scan_taps $name] 0]
    set gap [expr {$target - $estimate}]
    lassign [lrange [[$tap findITerm A] getAvgXY] 1 2] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$round == 0 && $name in {core ring}} {
      set stages [expr {int($gap / $line_stage_delay)}]
      set toward [list $x [expr {$y + $scan_loop}]]
      for {set k 1} {$k <= $stages} {incr k} {
        incr scan_stages
        insert_buffer -buffer_cell $line_buffer -load_pins [pin_of [$tap findITerm A]] \
          -location [line_point [list $x $y] $toward [expr {min($scan_loop, $line_step * min($k, $stages + 1 - $k))}]] \
          -buffer_name clkbuf_scan_stage_$scan_stages -net_name clknet_scan_stage_$scan_stages
      }
      continue
    }
    set count [expr {int(round($gap / $scan_step))}]
    for {set k 0} {$k < $count} {incr k} {
      incr scan_delays
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [pin_of [$tap findITerm A]] \
        -location [list $x $y] \
        -buffer_name clkbuf_scan_delay_$scan_delays -net_name clknet_scan_delay_$scan_delays
    }
  }
}
puts "scan_clk line stages $scan_stages, delay buffers $scan_delays"
detailed_placement -max_displacement {100 50}

# The port clock muxes' own buffers and the scan taps' delay stacks share a
# crowded column, and the legalization after timing repair moved the mux
# buffers 40 um off their muxes (87 ps of clock slew at their registers) and
# spread a stack over 100 um (84 ps more in shift). Both are held in place.
foreach inst [$block getInsts] {
  if {[string match clkbuf_mux_* [$inst getName]] || [string match clkbuf_scan_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
