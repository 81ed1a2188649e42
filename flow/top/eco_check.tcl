source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# Slack of a routed database with one corner and one mode loaded, as sign-off
# times it. The first session on a database extracts it; this session writes
# no database, because extraction drops the router's patches.
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set corners [dict create $corner [dict get $corners $corner]]
set spef $top_out/$stage.spef

# The parasitics are read ahead of the constraints too, because the port
# budgets take the clocks' mean arrival while the SDC is read.
read_db $top_out/$stage.odb
read_top_liberty
if {![file exists $spef] || [file mtime $spef] < [file mtime $top_out/$stage.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc_strict $sdc_file
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_proof.tcl]
  read_sdc_strict $shift_sdc_file
  shift_proof
}
read_spef -corner $corner $spef

proc violating_ends {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}

set scene [sta::find_scene $corner]
set figures [list \
  stage $stage \
  mode $mode \
  corner $corner \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
  setup_violations [violating_ends max] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]] \
  hold_violations [violating_ends min]]
set name $top_out/${stage}_${mode}_$corner
set out [open $name.figures w]
foreach {key value} $figures {
  puts $out "$key $value"
  puts [format "%-18s %s" $key $value]
}
close $out
report_checks -path_delay max -group_path_count 20 -format end > ${name}_setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> ${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > ${name}_hold.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> ${name}_hold.rpt
