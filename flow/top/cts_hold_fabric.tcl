source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# The fabric inputs count from the mean core_clk arrival through a reference
# pin, and with both corners loaded that pin's latency mixes them, so the
# fabric inputs read as met. They are repaired here one corner and mode a
# session, as sign-off times them, and the functional hold repair leaves
# them: first at FF in 400g, then at SS in 400g, where the 5% derates on the
# longer tree take more, and last at SS and FF in shift, where the budget
# counts from the mean scan_clk arrival. Each pass after the first adds no
# more delay than the path's setup at 400g SS leaves.
set corner_name $::env(FABRIC_CORNER)
set mode $::env(FABRIC_MODE)
read_db $top_out/$::env(FABRIC_IN).odb
set corners [dict create $corner_name [dict get $corners $corner_name]]
read_top_liberty
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]

set fabric_inputs [get_ports {fab_valid_* fab_data_* fab_end_*}]
set other_inputs {}
foreach port [all_inputs] {
  if {![regexp {^fab_(valid|data|end)_} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement

# Delay goes on the fabric side of each path, at the first input after the
# port's buffer. At the register itself it would also slow the valid stage's
# synchronous reset, which already misses setup at the slow corner.
# In shift the search for these paths had not ended after 45 minutes, so the
# shift session takes them from the 400g session at SS, with their budgets.
set budget_file $top_out/4_4_fabric_setup.txt
set endpoints {}
set delay_pins [dict create]
set budget [dict create]
if {$mode eq "shift"} {
  set in [open $budget_file]
  set saved [read $in]
  close $in
  dict for {endpoint item} $saved {
    lappend endpoints $endpoint
    dict set delay_pins $endpoint [lindex $item 0]
    dict set budget $endpoint [lindex $item 1]
  }
} else {
  foreach path [find_timing_paths -from $fabric_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set loads {}
    foreach pin [[$path path] pins] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    set endpoint [get_full_name [$path pin]]
    lappend endpoints $endpoint
    dict set delay_pins $endpoint [lindex $loads [expr {min(1, [llength $loads] - 1)}]]
  }
}
if {[llength $endpoints] == 0} {
  error "cts_hold_fabric: no fabric input paths"
}

# A delay cell at the slow corner takes about 2.2 times its fast delay once
# derated (0.95 early, 1.05 late), and the fabric inputs have little more
# setup than that to spare, so each path gets what it lacks and no more.
# repair_timing overshot by 27 ps on the median path in run top_cts_tree_1,
# which cost about 60 ps of setup. The cells are LVT, whose delay grows
# least from the fast to the slow corner (RVT about 2.4 times), each listed
# with its fast delay on a light load.
set hold_margin 5
set setup_margin 5
set scale [dict get {fast 1.0 slow 2.2} $corner_name]
set delay_cells {}
foreach {cell delay} {HB4xp67_ASAP7_75t_L 35 HB3xp67_ASAP7_75t_L 27 HB2xp67_ASAP7_75t_L 20 HB1xp67_ASAP7_75t_L 13 BUFx2_ASAP7_75t_L 11} {
  lappend delay_cells $cell [expr {$delay * $scale}]
}
set stem fabric_hold_[string index $corner_name 0][string index $mode 0]
set inserted 0
proc add_delay {name cell} {
  global inserted stem
  set pin [get_pins $name]
  lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
  incr inserted
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${stem}_$inserted -net_name ${stem}_net_$inserted
}

# setup that each path may give up, from 400g at SS
if {$corner_name eq "slow" && $mode eq "400g"} {
  foreach endpoint $endpoints {
    set pin [dict get $delay_pins $endpoint]
    dict set budget $endpoint [expr {[get_property [get_pins $pin] slack_max] - $setup_margin}]
  }
}

# The first pass stops a few ps short, and later passes top up.
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  set short 0
  foreach endpoint $endpoints {
    set need [expr {$hold_margin - [get_property [get_pins $endpoint] slack_min]}]
    if {$need <= 0} {
      continue
    }
    incr short
    set goal [expr {$pass == 0 ? $need - 4 : $need}]
    while {$goal > 0} {
      set chosen ""
      foreach {cell delay} $delay_cells {
        if {$delay <= $goal + 3 * $scale} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        if {$pass == 0} {
          break
        }
        lassign [lrange $delay_cells end-1 end] chosen delay
      }
      if {[dict size $budget]} {
        set cost [expr {$delay * 2.2 / $scale}]
        if {$cost > [dict get $budget $endpoint]} {
          break
        }
        dict set budget $endpoint [expr {[dict get $budget $endpoint] - $cost}]
      }
      add_delay [dict get $delay_pins $endpoint] $chosen
      incr added
      set goal [expr {$goal - $delay}]
    }
  }
  puts "fabric hold, pass $pass: $short paths short, $added cells"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement -max_displacement {100 50}
check_placement -verbose
global_connect

estimate_parasitics -placement
set worst ""
foreach endpoint $endpoints {
  set slack [get_property [get_pins $endpoint] slack_min]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "fabric hold cells %d, worst fabric hold at %s in %s %.1f ps" $inserted $corner_name $mode $worst]
if {[dict size $budget]} {
  set out [open $budget_file w]
  dict for {endpoint left} $budget {
    puts $out [list $endpoint [list [dict get $delay_pins $endpoint] $left]]
  }
  close $out
}
report_checks -path_delay min -from $fabric_inputs -group_path_count 20 -format end > $top_out/$::env(FABRIC_OUT).rpt
write_db $top_out/$::env(FABRIC_OUT).odb
