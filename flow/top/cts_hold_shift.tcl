source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# Shift mode puts every register on scan_clk. The trees now meet at one mean
# in shift, but the core and port clock paths share little of their length,
# so crossings between them (the FIFO pointer synchronizers, read_live) miss
# hold by up to about 120 ps under the derates. They are repaired here, in a
# session of the shift constraints, ahead of the functional hold repair.
set cross_pass [info exists ::env(HOLD_CROSS)]
read_db $top_out/[expr {$cross_pass ? "4_3_cts_setup.odb" : "4_4_cross_hold.odb"}]
read_top_liberty
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]

# In shift the ports are budgeted against scan_clk at 10 ns, so delay added
# to them here would go unchecked against the functional modes' setup. Their
# hold is left to the functional repair, which sees both. The scan ports are
# the exception: the functional modes false-path them, so their shift hold
# is repaired here or nowhere. So are the fabric outputs, since shift clocks
# the core tree ahead of the mean (cts_shift.tcl) and their paths are short
# against the 400 ps of their functional budget, the ring ports, whose
# functional budget is 1.6 ns against ring_clk, and the reset pins, which the
# functional modes bound by 1.6 ns and leave without a hold check.
set functional_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(scan_in|ring_in|core_rst_n|ring_rst_n|port_rst_n_)} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_out|fab_credit_|fab_ready_|ring_out)} [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
estimate_parasitics -placement

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

if {$cross_pass} {
  # The scan paths into the partitions and out of the block cross from one
  # clock tree to another and time nothing outside shift, so they take a
  # wider margin first, in a session of their own so that the other
  # endpoints' exclusion ends with it. Routed, scan_in[0] to
  # u_port0/scan_in[0] missed shift hold at SS by 47.8 ps after the repair
  # below had met it with 15 ps (run top_route_3). The synchronizer inputs
  # stay out: a margin of 60 ps there broke the 600 ps bound of a write
  # pointer crossing by 43.4 ps.
  set scan_margin 60
  set endpoints [dict create]
  foreach pin [sta::endpoints] {
    dict set endpoints [get_full_name $pin] 1
  }
  set functional_pins [get_pins {*/D */SI}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && [dict exists $endpoints [get_full_name $pin]]
            && ![string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend functional_pins $pin
        }
      }
    }
  }
  set other_inputs [get_ports [lsearch -all -inline -not -glob [lmap port [all_inputs] {get_full_name $port}] scan_in*]]
  set other_outputs [get_ports [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]]
  set_false_path -hold -to $functional_pins
  set_false_path -hold -from $other_inputs
  set_false_path -hold -to $other_outputs
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 5
  detailed_placement -max_displacement {100 50}
  check_placement -verbose
  report_worst_slack -min -digits 1
  write_db $top_out/4_4_cross_hold.odb
  exit
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

detailed_placement -max_displacement {100 50}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end > $top_out/4_4_cts_shift_hold.rpt
write_db $top_out/4_4_cts_shift.odb
