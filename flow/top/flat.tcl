set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/asap7.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {400g 200g shift} || $corner ni {slow fast}} {
  error "flat: no session for mode $mode and corner $corner"
}
set session ${mode}_$corner
set out [file normalize $::env(FLAT_OUT)]
set started [clock milliseconds]
proc step {label} {
  puts [format "flat: %-40s %6.1f s" $label [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
sta::set_thread_count [expr {min($::env(THREADS), 8)}]

# a failed run leaves no figures behind
file mkdir $out
foreach suffix {figures summary rpt sdc} {
  file delete -force $out/$session.$suffix
}

# Run a command with its messages captured. A failure stops the run, as does
# any warning that the proc named by allowed does not accept.
proc run_checked {label allowed command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "flat: $label failed: $result"
  }
  set refused {}
  foreach line [split $log \n] {
    if {[regexp {^Warning} $line] && ($allowed eq "" || ![$allowed $line])} {
      lappend refused $line
    }
  }
  if {[llength $refused]} {
    error "flat: $label gave [llength $refused] warnings:\n[join [lrange $refused 0 19] \n]"
  }
  return $result
}

# inputs
set top_netlist [file normalize $::env(TOP_NETLIST)]
set port_netlist [file normalize $::env(PORT_NETLIST)]
set port_spef [file normalize $::env(PORT_SPEF)]
set top_spef $::env(TOP_SPEF)
set top_annotated [expr {$top_spef ne "none"}]
set inputs [list $top_netlist $port_netlist $port_spef]
if {$top_annotated} {
  set top_spef [file normalize $top_spef]
  lappend inputs $top_spef
} else {
  puts "flat: TOP_SPEF is none, so top wires not annotated"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat: no input $file"
  }
}

# standard cells of every Vt at the corner, and the macro's typical view
# the platform's suppression file uses an openroad command
suppress_msg 1212
foreach lib [asap7_liberty [dict get {slow SS fast FF} $corner] {L R SL}] {
  read_liberty $lib
}
read_liberty $::asap7_dir/lib/NLDM/fakeregfile_64x64.lib
step liberty

# both levels, the partition as a module of the top
proc physical_black_box {line} {
  return [regexp {module (FILLER|DECAP|TAPCELL)\S*_ASAP7_75t_(L|R|SL) not found} $line]
}
read_verilog $port_netlist
read_verilog $top_netlist
run_checked link physical_black_box {link_design bmtx}
step link
set ports {0 1 2 3 4 5 6 7}
foreach n $ports {
  set cell [get_cells -quiet u_port$n]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "bmtx_port" || ![get_property $cell is_hierarchical]} {
    error "flat: u_port$n is no instance of the partition's module"
  }
}

# parasitics, the top first: a partition's port nets join the top's networks
if {$top_annotated} {
  if {![run_checked "read_spef $top_spef" "" {read_spef $top_spef}]} {
    error "flat: read_spef $top_spef failed"
  }
}
foreach n $ports {
  if {![run_checked "read_spef u_port$n" "" {read_spef -path u_port$n $port_spef}]} {
    error "flat: read_spef -path u_port$n failed"
  }
}
step parasitics

# Every driver with a net must be annotated, which leaves out CTS dummy loads.
# Without the top's SPEF only the partitions' drivers are held to it, and they
# may miss loads at the top only. A top driver then misses its loads inside a
# partition too, since its own node is not in the network.
proc in_partition {name} {
  return [regexp {^u_port[0-7]/} $name]
}
# A driver with no net, or whose net reaches no load (the FIFO macros' unread
# bits), has no wire for the extractor to write.
proc drives_a_load {name} {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} result]
set annotation [sta::redirect_string_end]
if {$failed} {
  error "flat: report_parasitic_annotation failed: $result"
}
set section ""
set driver ""
set found {}
set listed {unannotated 0 partial 0}
set faults {}
set unconnected 0
set top_unannotated 0
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict incr listed $section
    if {$section eq "partial"} {
      if {$top_annotated} {
        lappend faults "partially annotated: $driver"
      } elseif {![in_partition $driver]} {
        incr top_unannotated
      }
    } elseif {!$top_annotated && ![in_partition $driver]} {
      incr top_unannotated
    } elseif {![drives_a_load $driver]} {
      incr unconnected
    } else {
      lappend faults "unannotated: $driver"
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[in_partition $driver] && [in_partition $load]} {
      lappend faults "unannotated load: $load of $driver"
    }
  } else {
    error "flat: unparsed line in the annotation report: $line"
  }
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated] \
    || [dict get $found partial] != [dict get $listed partial]} {
  error "flat: the annotation report lists other counts than it states: $found against $listed"
}
if {[llength $faults]} {
  error "flat: [llength $faults] drivers not annotated:\n[join [lrange $faults 0 19] \n]"
}
puts "flat: every driver annotated, $unconnected without a net or a load"
if {!$top_annotated} {
  puts "flat: top wires not annotated, $top_unannotated top drivers without full parasitics"
}

# constraints, read as sign-off reads them, from the project's root with the tree built
set ::clock_tree_built 1
cd $root
run_checked "read_sdc" "" {read_sdc constraints/bmtx.sdc}
if {$mode eq "shift"} {
  run_checked "read_sdc" "" {read_sdc constraints/bmtx_shift.sdc}
}
write_sdc -no_timestamp $out/$session.sdc
step constraints

# The unconstrained and unclocked items are counted, not refused: flat timing
# is no sign-off check, and the top's own flow answers for them.
sta::redirect_string_begin
set failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} result]
set check_text [sta::redirect_string_end]
if {$failed} {
  error "flat: check_setup failed: $result"
}
set check_items 0
foreach line [split [string trimright $check_text \n] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
    incr check_items $count
  } elseif {$line ne "" && ![regexp {^ } $line]} {
    error "flat: unparsed line from check_setup: $line"
  }
}
step check_setup

# worst slack, total negative slack and failing endpoints, in the partitions and at the top
proc endpoint_figures {side} {
  set wns Inf
  set tns 0.0
  set failing 0
  set worst {partition {Inf ""} top {Inf ""}}
  set ranked {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      error "flat: slack_$side of [get_full_name $pin] reads $slack"
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set name [get_full_name $pin]
    if {$slack != Inf} {
      lappend ranked [list $slack $name]
    }
    set level [expr {[in_partition $name] ? "partition" : "top"}]
    if {$slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $pin]
    }
    set wns [expr {min($wns, $slack)}]
  }

  # The timer's own figures must agree with the endpoints'. Pin slack is a
  # single-precision float, which is some hundredths of a ps off at 20 ns.
  set sta_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set sta_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set sta_failing [sta::endpoint_violation_count $side]
  if {abs($sta_wns - $wns) > max(0.05, 1e-5 * abs($wns)) || abs($sta_tns - $tns) > max(0.05, 1e-5 * abs($tns))
      || $sta_failing != $failing} {
    error "flat: $side slack by endpoint ($wns, $tns, $failing) differs from the timer's ($sta_wns, $sta_tns, $sta_failing)"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 19]
  return [list wns $wns tns $tns failing $failing worst $worst ranked $ranked]
}

# Paths from and to the macro, whose typical view makes their figures
# estimates, read as the worst slack at its pins. A path search from the
# macros had not ended after 20 minutes in shift mode, where scan_clk reaches
# them through the test muxes; the pins' slack comes from the timing already
# updated. A pin slack that is not a number fails the session.
proc macro_slack {side macros} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set worst Inf
  foreach pin [get_pins -of_objects $macros] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    } elseif {$slack ni {INF -INF}} {
      error "flat: slack '$slack' at [get_full_name $pin]"
    }
  }
  return $worst
}

proc ps {value} {
  if {$value == Inf} {
    return none
  }
  return [format %.1f $value]
}

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {![llength $macros]} {
  error "flat: no fakeregfile_64x64 in the design"
}
set figures [list \
  session $session \
  mode $mode \
  corner $corner \
  top_netlist $top_netlist \
  top_spef [expr {$top_annotated ? $top_spef : "none"}] \
  port_netlist $port_netlist \
  port_spef $port_spef \
  top_wires [expr {$top_annotated ? "annotated" : "not annotated"}] \
  top_drivers_unannotated $top_unannotated \
  macro_view "fakeregfile_64x64 typical at every corner, paths on it are estimates" \
  check_setup_items $check_items]
set summary "$mode $corner:"
foreach {check side} {setup max hold min} {
  set result [endpoint_figures $side]
  step "$check endpoints"
  set worst [dict get $result worst]
  set wns [dict get $result wns]
  set macro [macro_slack $side $macros]
  set macro_figure [ps $macro]
  set estimate [expr {$wns != Inf && $macro <= $wns + 0.05 ? ", an estimate (macro)" : ""}]
  step "$check macro paths"
  lappend figures \
    ${check}_wns_ps [ps $wns] \
    ${check}_tns_ps [ps [dict get $result tns]] \
    ${check}_failing_endpoints [dict get $result failing] \
    ${check}_wns_partition_ps [ps [lindex [dict get $worst partition] 0]] \
    ${check}_wns_top_ps [ps [lindex [dict get $worst top] 0]] \
    ${check}_wns_macro_ps $macro_figure
  append summary " $check [ps $wns] ps$estimate (partition [ps [lindex [dict get $worst partition] 0]], top [ps [lindex [dict get $worst top] 0]]),\
 TNS [ps [dict get $result tns]] ps, [dict get $result failing] failing;"
  set worst_$side $worst
  set ranked_$side [dict get $result ranked]
}
set seconds [expr {([clock milliseconds] - $started) / 1000}]
lappend figures run_seconds $seconds
append summary " top wires [dict get $figures top_wires]; $seconds s"

# short path report: the session's check, its worst endpoints and its worst path at each level
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
set report $out/$session.rpt.new
set stream [open $report w]
puts $stream "worst $check endpoints, $mode $corner, top wires [dict get $figures top_wires]\n"
puts $stream [format "%10s  %s" slack_ps endpoint]
foreach entry [set ranked_$side] {
  puts $stream [format "%10.1f  %s" {*}$entry]
}
puts $stream ""
close $stream
foreach level {partition top} {
  set pin [lindex [dict get [set worst_$side] $level] 1]
  if {$pin ne ""} {
    report_checks -path_delay $side -to $pin -fields {fanout cap slew} -digits 1 >> $report
  }
}
if {[string trim $check_text] ne ""} {
  set stream [open $report a]
  puts $stream $check_text
  close $stream
}
set stream [open $report]
set text [read $stream]
close $stream
if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < 1} {
  error "flat: the path report holds no path"
}
file rename -force $report $out/$session.rpt
step report

set stream [open $out/$session.figures.new w]
foreach {key value} $figures {
  puts $stream "$key $value"
}
close $stream
file rename -force $out/$session.figures.new $out/$session.figures
set stream [open $out/$session.summary w]
puts $stream $summary
close $stream
puts $summary
