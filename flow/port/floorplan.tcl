source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_asap7_views $corners $vts
read_verilog $build/1_synth.v
link_design $design
read_sdc_strict $sdc_file

# scan flops go in first, so the core is sized with them
set swapped [scan_swap_flops $scan_flop_map scan_en]
puts "scan flops: $swapped"

# square core at the target utilization, taps included
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * double([$tap_master getHeight]) / ($units * $units)}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set side [expr {sqrt($cell_area / $utilization)}]

# taps grow with the core, so size it twice
for {set pass 0} {$pass < 2} {incr pass} {
  set width [expr {round($side / $site_width) * $site_width}]
  set height [expr {round($side / $row_height) * $row_height}]
  set rows [expr {round($height / $row_height)}]
  set taps_per_row [expr {2 + ceil($width / (2.0 * $tap_distance))}]
  set side [expr {sqrt(($cell_area + $rows * $taps_per_row * $tap_area) / $utilization)}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $asap7_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pcs beat on the north edge, each byte beside its control bit, word 0 at the west end
set pcs_pins {}
for {set byte 0} {$byte < 40} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pcs_pins "pcs_data\[[expr {8 * $byte + $bit}]\]"
  }
  lappend pcs_pins "pcs_ctl\[$byte\]"
}

# rate_sel goes to the clock mux at the notch, east of every partition: on the
# south edge its wire ran round the partition and missed its 800 ps bound by
# 42.6 ps for port 3 (run top_gr_7)
lappend pcs_pins rate_sel
place_pins_on_edge $pcs_pins north $pin_layer

# fifo, register, clock, reset and scan pins on the south edge; the payload read data
# flanks the control group, which holds the clock pin near the middle
set payload [port_bits pay_rdata*]
set control [concat \
  [port_bits end_rdata*] end_ren [port_bits end_raddr*] pay_ren [port_bits pay_raddr*] \
  [port_bits wr_gray*] [port_bits rd_gray*] restart rst_n port_clk \
  reg_req reg_ack [port_bits reg_status*] reg_write [port_bits reg_addr*] \
  [port_bits reg_wdata*] [port_bits reg_rdata*] scan_en [port_bits scan_in*] [port_bits scan_out*]]
set south [concat [lrange $payload 0 159] $control [lrange $payload 160 end]]
place_pins_on_edge $south south $pin_layer

source [file join [file dirname [info script]] pdn.tcl]

check_supplies VDD VSS 1
report_stage floorplan $build/2_floorplan.figures
write_db $build/2_floorplan.odb
