# Shift-mode constraints of bmtx that follow constraints/bmtx.sdc in shift mode
# alone (signoff/bmtx.toml, and the layout flow's shift sessions after the
# routed top's functional repair).
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
  error "bmtx_shift.sdc: read in shift mode only"
}

# A bracketed name matches only by wildcard, one character in openroad and two
# in sta (as in bmtx.sdc).
set shift_bracket [expr {[llength [get_cells -quiet {g_port?0?.*}]] ? "?" : "??"}]

# The first stage of each synchronizer that is a scan flop: those of the FIFO
# pointers, the register ring's handshake and port reset, and the read side's
# state. The clock muxes' synchronizers are plain flops, which capture D in
# shift too, and keep their hold check.
proc shift_sync_first_stages {} {
  set b $::shift_bracket
  set patterns {}
  foreach n {0 1 2 3 4 5 6 7} {
    set port "g_port$b$n$b"
    set cross "u_ring.g_cross$b$n$b.u_cross"
    lappend patterns \
      "$port.u_fifo.u_write_gray_sync*u_stage0/D" \
      "$port.u_fifo.u_read_gray_sync*u_stage0/D" \
      "$cross.u_request_sync*u_stage0/D" \
      "$cross.u_ack_sync*u_stage0/D" \
      "$cross.u_port_reset_sync*u_stage0/D" \
      "u_rst.$port.u_read_live_sync*u_stage0/D"
  }
  return [get_pins $patterns]
}

# Synchronizer inputs in shift. In the functional modes each of these D pins
# ends a crossing that bmtx.sdc bounds with set_max_delay and frees of hold.
# In shift every clock pin takes scan_clk, so the crossings become paths of
# one clock through trees of different insertion: at FF the first stages of
# the write pointer synchronizers were clocked up to about 120 ps after their
# launch flops (run top_route_9), and delay cells added there for shift hold
# broke the 600 ps functional bound by 305.5 ps (run top_signoff_10). Shift
# holds scan_en at 1 (bmtx.sdc), and each of these pins is the D input of a
# scan flop (SDFH), whose next state is SI while SE is 1, so nothing on D is
# captured in this mode. The layout flow proves that of every pin listed here
# in each shift session (flow/top/shift_proof.tcl: the cell is a scan flop,
# the pin is its D and SE reads a constant 1), and stops otherwise. The scan
# path into SI of the same flops keeps its hold check.
set_false_path -hold -to [shift_sync_first_stages]
