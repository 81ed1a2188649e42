source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] shift_proof.tcl]
set_thread_count $threads

# Shift hold of the routed top, in a session of the shift constraints after
# the functional repair. The nets that the functional repair changed have
# no parasitics here; every other net keeps the routed extraction.
read_db $top_out/5_3_eco_forward.odb
read_top_liberty
foreach corner [dict keys $corners] {
  read_spef -corner $corner $top_out/5_2_route.spef
}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc_strict $sdc_file
read_sdc_strict $shift_sdc_file
shift_proof
foreach corner [dict keys $corners] {
  read_spef -corner $corner $top_out/5_2_route.spef
}
set_top_parasitics
set_top_dont_use
set_dont_use [get_lib_cells */DFF*]
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

global_route -start_incremental
set block [ord::get_db_block]
set clock_nets [eco_keep_clock_network]
eco_keep_blocks $block
set places_before [eco_cell_places $block]
set pins_before [eco_net_pins $block]

# As after the tree (cts_hold_shift.tcl), delay added to a functional port
# here would go unchecked against the functional modes' setup, so only the
# scan ports, the ring ports, the resets and the fabric outputs are repaired
# at the block's edge. Inside, the synchronizers' D pins are free of hold in
# shift (constraints/bmtx_shift.sdc, proved above), so no delay cell goes on
# a crossing that the functional modes bound; their SI pins and the scan
# paths are repaired.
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

report_worst_slack -min -digits 1
set hold_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
eco_release_blocks $block
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
report_worst_slack -min -digits 1

eco_legalize $block $places_before
eco_unroute_changed $block $places_before $pins_before $clock_nets

global_route -end_incremental -congestion_report_file $top_out/5_3_shift_congestion.rpt
write_db $top_out/5_3_eco_shift.odb
