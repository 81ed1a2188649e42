set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/asap7.tcl

set top_out [file normalize $::env(TOP_OUT)]
set threads [expr {min($::env(THREADS), 8)}]
set_thread_count $threads

# views
set vts {L R}
set corners {slow SS fast FF}
set macro_lef $::asap7_dir/lef/fakeregfile_64x64.lef
set port_lef [file normalize $::env(PORT_LEF)]

# the macro ships one typical view, used at both corners
set macro_lib $::asap7_dir/lib/NLDM/fakeregfile_64x64.lib
set block_libs [dict create \
  slow [list $macro_lib [file normalize $::env(PORT_LIB_SLOW)]] \
  fast [list $macro_lib [file normalize $::env(PORT_LIB_FAST)]]]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# TOP_SDC can name another constraint file, to try a change before it lands
set sdc_file $root/constraints/bmtx.sdc
if {[info exists ::env(TOP_SDC)]} {
  set sdc_file [file normalize $::env(TOP_SDC)]
}

proc read_top_liberty {} {
  global corners vts block_libs
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach lib [concat [asap7_liberty $process $vts] [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  source $::asap7_dir/liberty_suppressions.tcl
}

proc read_top_views {} {
  global vts macro_lef port_lef
  foreach lef [concat [asap7_lefs $vts] [list $macro_lef $port_lef]] {
    read_lef $lef
  }
  read_top_liberty
}

proc set_top_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_top_parasitics {} {
  set_asap7_parasitics

  # the platform gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clocks run on M5 and M6, where the platform's 51 ohm/um estimate is far too high
  set_wire_rc -clock -layer M5
}

# Every endpoint has a constraint, every register a clock, and no loop is cut.
# The check of several clocks a pin is left out: scan_clk is declared in the
# functional modes, and check_setup counts it at the test muxes that case
# analysis closes, though no path is timed from it there.
# Outside shift mode the SDC declares every path from the scan pins false, and
# check_setup lists the endpoints that only those pins reach (the partitions'
# scan inputs, the first flop of each chain) as unconstrained. Such endpoints,
# and only those, are passed.
proc check_top_constrained {} {
  with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set left {}
  set skipped 0
  foreach line [split $found "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      continue
    }
    if {$::env(SIGNOFF_MODE) ne "shift" && [string match "  *" $line] && [scan_only_endpoint $name]} {
      incr skipped
      continue
    }
    lappend left $line
  }
  if {[llength $left]} {
    error "check_top_constrained:\n[join $left \n]"
  }
  if {$skipped} {
    puts "check_top_constrained: $skipped endpoints reached only from the scan pins, untimed outside shift mode"
  }
}

proc scan_only_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  # through the pin buffers and shift-mode hold cells back to the driving port
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*} [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
