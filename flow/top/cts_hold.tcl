source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

set macro_pass [info exists ::env(HOLD_MACRO)]
read_db $top_out/[expr {$macro_pass ? "4_4_fabric_hold.odb" : "4_4_macro_hold.odb"}]
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]

# With both corners loaded, the latency of a generated clock mixes them, and
# the PCS outputs of ports 5 to 7 miss hold against pcs_clk by up to 110 ps
# that a session of one corner, as in sign-off, shows met by more than 100 ps.
# Their hold check is left out of this repair alone; the clock report times
# them one corner at a time.
set_false_path -hold -to [get_ports {pcs_data_* pcs_ctl_*}]

# The fabric inputs were repaired with the fast corner alone
# (cts_hold_fabric.tcl). Here their reference pin's latency mixes the
# corners, and delay added for that reading would cost setup at the slow
# corner that this session does not see.
set_false_path -hold -from [get_ports {fab_valid_* fab_data_* fab_end_*}]
estimate_parasitics -placement

# Every macro input needs about 50 ps of hold, so the weak delay cells that
# the general don't-use list bars are freed for hold repair alone.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

if {$macro_pass} {
  # The macro inputs take a wider margin first, in a session of their own so
  # that the other endpoints' exclusion ends with it. Routed, 59 of them missed
  # hold at FF by up to 8.9 ps after the repair below had met them with 15 ps
  # (run top_route_3); the other 44 misses there were fabric inputs.
  set macro_margin 25
  set endpoints [dict create]
  foreach pin [sta::endpoints] {
    dict set endpoints [get_full_name $pin] 1
  }
  set other_pins [get_pins {*/D */SI}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bmtx_port"} {
      foreach iterm [$inst getITerms] {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && [dict exists $endpoints [get_full_name $pin]]} {
          lappend other_pins $pin
        }
      }
    }
  }
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $macro_margin -max_buffer_percent 20
  detailed_placement -max_displacement {100 50}
  check_placement -verbose
  report_worst_slack -min -digits 1
  write_db $top_out/4_4_macro_hold.odb
  exit
}

set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 80

detailed_placement -max_displacement {100 50}
check_placement -verbose
global_connect

estimate_parasitics -placement
check_top_constrained
report_stage cts $top_out/4_cts.figures
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $top_out/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $top_out/4_cts_hold.rpt
report_checks -path_delay min -scenes fast -digits 1 >> $top_out/4_cts_hold.rpt
write_db $top_out/4_cts.odb
