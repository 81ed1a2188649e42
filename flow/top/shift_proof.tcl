# Proof of the hold exception of constraints/bmtx_shift.sdc, in a session of
# shift mode with both SDC files read: every pin that the exception names is
# the D pin of a scan flop whose SE pin the case analysis holds at 1, so the
# flop loads SI and no value on D is captured. Stops at the first pin that is
# not. SHIFT_PROOF_PINS names a file of further pins to prove, one a line,
# which lets the proof be seen to fail on a bad input.

# the shift-mode constraints read after bmtx.sdc; TOP_SHIFT_SDC can name another
set shift_sdc_file $root/constraints/bmtx_shift.sdc
if {[info exists ::env(TOP_SHIFT_SDC)]} {
  set shift_sdc_file [file normalize $::env(TOP_SHIFT_SDC)]
}

proc shift_proof {} {
  set pins [shift_sync_first_stages]
  if {[info exists ::env(SHIFT_PROOF_PINS)]} {
    set f [open $::env(SHIFT_PROOF_PINS)]
    foreach line [split [read $f] "\n"] {
      set line [string trim $line]
      if {$line ne "" && [string index $line 0] ne "#"} {
        lappend pins {*}[get_pins $line]
      }
    }
    close $f
  }
  if {![llength $pins]} {
    error "shift_proof: no pin to prove"
  }
  set proved 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^SDFH} $cell]} {
      error "shift_proof: $name is on $cell, not a scan flop"
    }
    if {[get_property $pin lib_pin_name] ne "D"} {
      error "shift_proof: $name is not the D pin of its flop"
    }
    set enable [get_pins -quiet [get_full_name $inst]/SE]
    if {![llength $enable]} {
      error "shift_proof: [get_full_name $inst] has no SE pin"
    }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "1"} {
      error "shift_proof: SE of [get_full_name $inst] reads '$value' in shift mode, not 1"
    }
    incr proved
  }
  puts "shift_proof: $proved synchronizer D pins proved, each on a scan flop with SE at 1"
  return $proved
}
