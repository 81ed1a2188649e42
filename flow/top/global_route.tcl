source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/4_cts.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_top_dont_use
set_max_fanout 20 [current_design]

# Signals stop at M7; M8 and M9 carry the grid alone. A quarter of each
# layer's tracks is kept for detailed routing, which leaves the corridor the
# 70% use it was sized for.
# The global router takes M7 as blocked over a partition when M7 is the top
# of its range, because the abstract obstructs M6 beneath it; the vertical
# crossings of a partition then land on M3 and M5 with no capacity. M8 stays
# in the range with its capacity taken away, so that M7 is open over the
# partitions and no signal is given an M8 guide.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_iterations 50 -congestion_report_file $top_out/5_1_congestion.rpt -verbose

# No repair here. With global route parasitics, repair_design ran for more
# than 30 minutes on this top without finishing its first pass, and the
# setup misses left after the tree's repair come mostly from the clock trees
# and the reset bounds. Hold was repaired after the tree at the fast corner
# alone, with a margin for routing.

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $top_out/5_1_antennas.rpt

estimate_parasitics -global_routing
check_top_constrained
report_stage global_route $top_out/5_1_global_route.figures
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $top_out/5_1_setup.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $top_out/5_1_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $top_out/5_1_hold.rpt
report_checks -path_delay min -scenes fast -digits 1 >> $top_out/5_1_hold.rpt
write_guides $top_out/5_1_route.guide
write_db $top_out/5_1_global_route.odb
