source [file join [file dirname [info script]] .. flow top setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# One mode and one corner a session, as in sign-off: with several corners
# loaded, a generated clock's latency mixes them.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$mode ni {400g 200g} || ![dict exists $corners $corner]} {
  error "clock_report: mode $mode or corner $corner unknown"
}

# specification's targets, in ps
set port_insertion_limit 600.0
set port_skew_limit 100.0
set core_skew_limit 80.0

read_db $::env(CLOCK_DB)
define_corners $corner
foreach lib [concat [asap7_liberty [dict get $corners $corner] $vts] [dict get $block_libs $corner]] {
  read_liberty -corner $corner $lib
}
source $::asap7_dir/liberty_suppressions.tcl
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_top_parasitics
set spef [file rootname $::env(CLOCK_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
if {$buffers == 0} {
  error "clock_report: [file tail $::env(CLOCK_DB)] has no clock tree"
}

# The partition's own tree is in its Liberty view as a clock tree path on
# port_clk; a view without one cannot be measured.
proc partition_latency {lib_file} {
  set text [read [set channel [open $lib_file]]][close $channel]
  set start [string first {pin("port_clk")} $text]
  if {$start < 0} {
    error "clock_report: no port_clk pin in $lib_file"
  }
  set body [string range $text $start [expr {$start + 2000}]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> value]} {
    error "clock_report: no max_clock_tree_path on port_clk in $lib_file"
  }
  return $value
}
set internal [partition_latency [lindex [dict get $block_libs $corner] 1]]

proc late_arrival {pin} {
  set value [sta::pin_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }
  return $value
}

# sinks: register clock pins, the macros' clock pins and the partitions' clock pins
set clock_names [concat core_clk ring_clk [lmap n {0 1 2 3 4 5 6 7} {string cat port_clk_ $n}]]
set sinks [dict create]
foreach clock $clock_names {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set sinks $clock [get_full_name $pin] 0.0
  }
}
foreach pin [get_pins -quiet u_port*/port_clk] {
  set clock [get_full_name [get_property $pin clocks]]
  dict set sinks $clock [get_full_name $pin] $internal
}

set figures [list mode $mode corner $corner parasitics [list $parasitics] partition_internal_ps [format %.1f $internal]]
set missed {}
foreach clock $clock_names {
  if {![dict exists $sinks $clock]} {
    error "clock_report: $clock has no sinks"
  }
  if {[string match port_clk_* $clock]} {
    set source [expr {$mode eq "400g" ? "lineA" : "lineB"}]_clk_[string range $clock 9 end]
  } else {
    set source $clock
  }
  set origin [late_arrival [[sta::top_instance] find_pin $source]]
  set low {}
  set high {}
  dict for {name extra} [dict get $sinks $clock] {
    set value [expr {[late_arrival [get_pins $name]] - $origin + $extra}]
    if {$low eq "" || $value < [lindex $low 0]} {
      set low [list $value $name]
    }
    if {$high eq "" || $value > [lindex $high 0]} {
      set high [list $value $name]
    }
  }
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  lappend figures \
    ${clock}_sinks [dict size [dict get $sinks $clock]] \
    ${clock}_insertion_min_ps [format %.1f [lindex $low 0]] \
    ${clock}_insertion_max_ps [format %.1f [lindex $high 0]] \
    ${clock}_skew_ps [format %.1f $skew] \
    ${clock}_earliest [list [lindex $low 1]] \
    ${clock}_latest [list [lindex $high 1]]

  if {[string match port_clk_* $clock]} {
    if {[lindex $high 0] > $port_insertion_limit} {
      lappend missed "$clock insertion [format %.1f [lindex $high 0]] ps over $port_insertion_limit"
    }
    if {$skew > $port_skew_limit} {
      lappend missed "$clock skew [format %.1f $skew] ps over $port_skew_limit"
    }
  } elseif {$clock eq "core_clk" && $skew > $core_skew_limit} {
    lappend missed "core_clk skew [format %.1f $skew] ps over $core_skew_limit"
  }
}

# slack of the same session, for the flow's own paths in this mode and corner
set scene [sta::find_scene $corner]
lappend figures \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

set out [open $::env(CLOCK_FIGURES) w]
foreach {key value} $figures {
  puts $out "$key $value"
  puts [format "%-30s %s" $key $value]
}
foreach line $missed {
  puts $out "missed $line"
}
close $out
if {[llength $missed]} {
  error "clock_report: [llength $missed] targets missed in $mode at $corner:\n[join $missed \n]"
}
