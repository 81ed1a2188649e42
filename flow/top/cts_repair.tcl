source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# the port budgets count from the tree's mean arrival, so the constraints are read once it stands
read_db $top_out/4_2_cts.odb

# Setup is repaired with the slow corner alone. With both loaded, the
# forwarded PCS clocks' latency mixes the corners, the PCS outputs read about
# 230 ps worse than in sign-off, and the repair spent all its passes on them.
set corners {slow SS}
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_dont_use
set_max_fanout 20 [current_design]
estimate_parasitics -placement

# Forwarded PCS clocks. A port's PCS data leaves its partition and runs to
# the notch, while pcs_clk_N leaves from the partition's clock pin; on the
# far ports the data's wire is the longer by up to about 500 ps at this
# corner. The PCS outputs' budget counts from the pcs_clk_N pin, so delay
# added to the forwarded clock at its output buffer moves the PCS's capture
# edge by the same amount: setup gains it and hold loses it. Each port gets
# delay buffers until its PCS outputs have forward_margin of setup (the
# tree-to-route loss was about 130 ps in run top_pcs_2), but not so many that
# hold of those outputs falls below forward_hold_floor at this corner or
# forward_fast_floor at the fast corner, and no more than forward_max_ps in
# all, which keeps the forwarded clock inside its own budget as data of
# port_clk_N (its pin is reached about 100 ps after the partition's clock
# pin, some 400 ps inside that budget). The slow corner alone is loaded, since with both the
# generated clock's latency mixes them; the fast corner's hold of each
# port's PCS outputs and the hold one buffer takes there come from a session
# of that corner alone on the same database (cts_forward_fast.tcl). Without
# that cap, in run top_gr_7, port 3 kept 18.4 ps of hold at the fast corner
# after the tree with 7 buffers, while 64.5 ps remained at the slow one.
set forward_margin 130
set forward_hold_floor 60
set forward_fast_floor 20
set forward_max_ps 250

source [file join [file dirname [info script]] forward.tcl]

set forward_fast [dict create]
set fast_file [open $top_out/4_2_forward_fast.txt]
foreach line [split [string trim [read $fast_file]] \n] {
  lassign $line port fast_hold fast_step
  dict set forward_fast $port [list $fast_hold $fast_step]
}
close $fast_file
if {[dict size $forward_fast] != 8} {
  error "4_2_forward_fast.txt holds [dict size $forward_fast] ports, not 8"
}

set forward_total 0
for {set port 0} {$port < 8} {incr port} {
  lassign [forward_figures $port] setup hold required
  set line [format "forwarded clock %d before: PCS setup %.1f hold %.1f, required %.1f" \
    $port $setup $hold $required]
  lassign [dict get $forward_fast $port] fast_hold fast_step
  set fast_count [expr {int(floor(($fast_hold - $forward_fast_floor) / max(1.0, $fast_step)))}]
  append line [format ", fast hold %.1f (%.1f a buffer)" $fast_hold $fast_step]
  if {$setup >= $forward_margin || $hold - 30 < $forward_hold_floor || $fast_count < 1} {
    puts "$line; no delay"
    continue
  }
  # one buffer measures the step, then the rest go in at once
  forward_delay $port 1
  estimate_parasitics -placement
  lassign [forward_figures $port] setup1 hold1 required1
  set step [expr {max(1.0, $required1 - $required)}]
  set count [expr {int(ceil(($forward_margin - $setup1) / $step))}]
  set count [expr {min($count, int(floor(($hold1 - $forward_hold_floor) / $step)))}]
  set count [expr {min($count, int(floor($forward_max_ps / $step)) - 1)}]
  set count [expr {min($count, $fast_count - 1)}]
  set count [expr {max(0, $count)}]
  forward_delay $port $count
  estimate_parasitics -placement
  lassign [forward_figures $port] setup2 hold2 required2
  incr forward_total [expr {$count + 1}]
  puts [format "%s; %d buffers of %.1f ps: PCS setup %.1f hold %.1f, required %.1f" \
    $line [expr {$count + 1}] $step $setup2 $hold2 $required2]
}
puts "forwarded clock delay buffers: $forward_total"

# Removing buffers left single wires of up to 375 ps between the
# remaining repeaters of long nets, so the repair keeps them.
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement -max_displacement {100 50}
check_placement -verbose

estimate_parasitics -placement
check_top_constrained
report_stage cts_setup $top_out/4_3_cts_setup.figures slow slow
report_checks -path_delay max -group_path_count 20 -format end > $top_out/4_3_cts_setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $top_out/4_3_cts_setup.rpt
write_db $top_out/4_3_cts_setup.odb
