source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# The extraction of the routed top is read ahead of the constraints too,
# because the port budgets take the clocks' mean arrival while the SDC is
# read, and without wires the fabric inputs' hold reads about 65 ps too good.
read_db $top_out/5_2_route.odb
read_top_liberty
foreach corner [dict keys $corners] {
  read_spef -corner $corner $top_out/5_2_route.spef
}
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
read_sdc_strict $sdc_file
foreach corner [dict keys $corners] {
  read_spef -corner $corner $top_out/5_2_route.spef
}
set_top_parasitics
set_top_dont_use
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# With both corners loaded the latency of a generated clock mixes them, so
# the PCS outputs read about 230 ps worse in setup than in a session of one
# corner, and their hold is distorted as after the tree. They are left out
# of this repair alone; the one-corner checks time them.
set_false_path -to [get_ports {pcs_data_* pcs_ctl_*}]

# The core_clk trim changes the clock network ahead of the repair, so the
# incremental global route starts first and sees its new nets. The clock
# nets are taken with the trim's buffers in them and kept from here on.
global_route -start_incremental
source [file join [file dirname [info script]] eco_clock.tcl]

source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set places_before [eco_cell_places $block]
set pins_before [eco_net_pins $block]

# Slew first. About 700 data nets break the 320 ps limit routed (run
# top_eco_3), most of them long wires that the router took round a
# partition. The partitions are kept only after this step, because a buffer
# ahead of a partition pin counts as a change to the partition.
set clock_nets [eco_keep_clock_network]
# A flop of another size has its clock pin elsewhere, which would reroute a
# leaf of the tree, so flops keep their masters.
set_dont_use [get_lib_cells */DFF*]
# The resizer stops (RSZ-3006) rather than skip a net with a kept load,
# such as a clock gate's enable, so those nets sit this step out.
set skipped_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend skipped_nets $net
      break
    }
  }
}
repair_design -match_cell_footprint
foreach net $skipped_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $skipped_nets] nets with a kept load left out of the slew repair"
eco_keep_blocks $block

# Setup by a faster Vt alone, which keeps every cell where it is (the last
# gasp pass would size cells up again). In run top_eco_2 the setup repair
# sized a hold cell up to a wider buffer, which was moved under a scan flop;
# the flop's scan-enable pin lost its access point and the route stopped in
# its third iteration. On the routed top the rebuffering move stops with
# RSZ-0074, because it builds its trees from global routes that the detailed
# wires replaced; a pin swap or a clone leaves nets without parasitics.
set setup_margin 5
repair_timing -setup \
  -setup_margin $setup_margin \
  -sequence vt_swap \
  -skip_last_gasp \
  -skip_pin_swap \
  -skip_gate_cloning \
  -skip_buffering \
  -skip_buffer_removal

# Hold repair keeps 8 ps of setup slack: the new nets have no parasitics
# here, and with both corners loaded the fabric inputs' budgets differ from
# one corner's, so that without it 214 fabric inputs missed setup at the
# slow corner by up to 7 ps. The weak delay cells are freed for hold
# repair alone, as after the tree.
set hold_margin 10
set hold_setup_margin 8
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
eco_release_blocks $block
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 40

eco_legalize $block $places_before
eco_unroute_changed $block $places_before $pins_before $clock_nets

global_route -end_incremental -congestion_report_file $top_out/5_3_congestion.rpt
write_db $top_out/5_3_eco.odb
