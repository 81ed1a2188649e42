source [file join [file dirname [info script]] .. .. flow lib asap7.tcl]

set level $::env(HANDOFF_LEVEL)
set views [file normalize $::env(HANDOFF_VIEWS)]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
sta::set_thread_count [expr {min($::env(THREADS), 8)}]

# Run a command with its messages captured; an error or any warning fails the read.
proc read_checked {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {$failed} {
    error "handoff sta: $label failed: $result"
  }
  if {[llength $warnings]} {
    error "handoff sta: $label gave [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
  }
  return $result
}

# cell libraries of the corner, then the views below this level
# the platform's suppression file uses an openroad command
suppress_msg 1212
foreach lib [asap7_liberty [dict get {slow SS typ TT fast FF} $corner] {L R SL}] {
  read_liberty $lib
}
foreach lib [string map [list CORNER $corner] $::env(HANDOFF_LIBS)] {
  read_checked "read_liberty $lib" {read_liberty $lib}
}

# netlist, parasitics and constraints as a timing tool reads them
read_checked "read_verilog $level.v" {read_verilog $views/$level.v}
read_checked "link_design $level" {link_design $level}
if {![read_checked "read_spef ${level}_$corner.spef" {read_spef $views/${level}_$corner.spef}]} {
  error "handoff sta: read_spef ${level}_$corner.spef failed"
}
read_checked "read_sdc ${level}_$mode.sdc" {read_sdc $views/${level}_$mode.sdc}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "handoff sta: ${level}_$mode.sdc defines no clock"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [format "handoff sta %s %s %s: netlist, SPEF and SDC read, clocks %d, setup %.1f ps, hold %.1f ps" \
  $level $mode $corner $clocks $setup $hold]

# the timing model's pins against the netlist's ports, with their directions
set model $views/${level}_${mode}_$corner.lib
if {$::env(HANDOFF_MODEL)} {
  read_checked "read_liberty [file tail $model]" {read_liberty $model}
  set cell [get_lib_cells -quiet ${level}_${mode}_$corner/$level]
  if {[llength $cell] != 1} {
    error "handoff sta: no cell $level in [file tail $model]"
  }
  set pins [dict create]
  foreach pin [get_lib_pins ${level}_${mode}_$corner/$level/*] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set faults {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $pins $name]} {
      lappend faults "no pin $name"
    } elseif {[dict get $pins $name] ne [get_property $port direction]} {
      lappend faults "$name is [dict get $pins $name] in the model"
    }
    dict unset pins $name
  }
  set arc_sets [$cell timing_arc_sets]
  set arc_pins [dict create]
  foreach arc_set $arc_sets {
    # a pulse-width check has no from pin
    foreach pin [list [$arc_set from] [$arc_set to]] {
      if {$pin ne "NULL"} {
        dict set arc_pins [get_name $pin] 1
      }
    }
  }

  # write_timing_model gives the supplies as plain input pins, without arcs
  foreach name [dict keys $pins] {
    if {$name ni {VDD VSS} || [dict exists $arc_pins $name]} {
      lappend faults "pin $name is no port"
    }
  }
  if {[llength $faults]} {
    error "handoff sta: [file tail $model] differs from the netlist in [llength $faults] pins:\n[join [lrange $faults 0 9] \n]"
  }
  set arcs [llength $arc_sets]
  if {$arcs == 0} {
    error "handoff sta: [file tail $model] has no timing arc"
  }
  append summary [format ", %s read with %d pins and %d arc sets" [file tail $model] [llength [get_ports *]] $arcs]
}
puts $summary
