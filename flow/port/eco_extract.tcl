source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# parasitics of the routed block for the ECO; this session writes no database,
# because extraction drops the router's patches
read_asap7_views $corners $vts
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
