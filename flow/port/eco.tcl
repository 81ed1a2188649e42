source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_asap7_views $corners $vts
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_input.spef

# Vt swap on the routed block: every flavor has the same footprint and pins, so
# the wires stay as routed and only the masters change
proc faster_flavor {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

set hold_before [worst_hold]
set swapped_total 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set swapped 0
  set seen [dict create]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      # flops on the path are swapped too (a faster clock to output); clock gates keep their Vt
      if {[dict exists $seen $name] || [string match {ICG*} $master]} {
        continue
      }
      dict set seen $name 1
      set target [faster_flavor $master]
      if {$target eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      incr swapped
    }
  }
  puts "eco round $round: [llength $ends] endpoints below $eco_setup_margin ps, $swapped cells to a faster Vt"
  incr swapped_total $swapped
  if {$swapped == 0} {
    break
  }
}

# a faster data path must not open a hold miss
set hold_after [worst_hold]
puts "eco: $swapped_total cells swapped, hold worst [format %.1f $hold_before] to [format %.1f $hold_after] ps"
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "eco: the Vt swap opened a hold miss ([format %.1f $hold_after] ps)"
}

report_stage eco $build/5_3_eco.figures
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/5_3_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/5_3_eco_hold.rpt
write_db $build/5_3_eco.odb
