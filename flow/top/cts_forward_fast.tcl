source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# Fast-corner figures for the forwarded-clock step of the setup repair after
# the tree: for each port, the hold slack of its PCS outputs and the hold
# that one delay buffer at pcs_clk_N's output buffer takes. The fast corner
# alone is loaded, as in sign-off, since with both a generated clock's
# latency mixes them. The buffers are measured and thrown away: this
# session writes no database.
read_db $top_out/4_2_cts.odb
set corners {fast FF}
read_top_liberty
set ::env(SIGNOFF_MODE) 400g
set ::clock_tree_built 1
# the SDC picks each budget's reference register by the clock arrivals that
# it reads, so the wires are estimated first
set_top_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_file
set_top_dont_use
estimate_parasitics -placement
source [file join [file dirname [info script]] forward.tcl]

set out [open $top_out/4_2_forward_fast.txt w]
for {set port 0} {$port < 8} {incr port} {
  lassign [forward_figures $port] - hold
  forward_delay $port 1
  estimate_parasitics -placement
  lassign [forward_figures $port] - hold1
  puts $out [format "%d %.1f %.1f" $port $hold [expr {$hold - $hold1}]]
  puts [format "port %d: PCS hold %.1f ps at the fast corner, %.1f ps a buffer" $port $hold [expr {$hold - $hold1}]]
}
close $out
