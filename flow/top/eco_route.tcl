source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# The detailed router loads the whole top even for a thousand nets (35 GB
# with 4 threads in run top_eco_1, beside the timing data of the repair), so
# it runs in a session of its own on the repaired database and its guides.
# It still passes over the whole die in every iteration, as a full route
# does (run eco_split_1).
read_db $top_out/5_3_eco_grid.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Nets whose pins the router found without access point in an earlier start
# (DRT-1231) lose their wires and are routed again from their guides: the
# committed list, and the one the make recipe keeps for this build.
set block [ord::get_db_block]
set pin_lists [list $root/flow/top/eco_route_pins.txt $top_out/5_3_eco_route_pins.found]
set rerouted 0
foreach pin_list $pin_lists {
  if {![file exists $pin_list]} {
    continue
  }
  set f [open $pin_list]
  foreach line [split [read $f] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set cut [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco_route: no instance for pin $line ($pin_list)"
    }
    set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco_route: no pin $line ($pin_list)"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "eco_route: pin $line has no net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    puts "eco_route: net [$net getName] of pin $line routed again"
  }
  close $f
}
puts "eco_route: $rerouted wires destroyed for pins without access point"
detailed_route \
  -output_drc $top_out/5_3_eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# antennas
if {[check_antennas -report_file $top_out/5_3_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route \
    -output_drc $top_out/5_3_eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $top_out/5_3_antennas.rpt
}
write_db $top_out/5_3_eco_route.odb
