source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/5_1_global_route.odb
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_top_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc $top_out/5_2_route_drc.rpt \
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
