source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

read_db $top_out/2_1_floorplan.odb
set block [ord::get_db_block]
read_top_liberty

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5/M6 straps at the platform's pitch, M7 to M9 above. The
# block is fed from its M9 straps, so they are its supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# The M6 pair nearest the horizontal notch edge must end inside the core. In
# the halo above it, the pair and the M5 and M7 straps that rise to it run
# beside the PCS pins of ports 5 to 7, and detailed routing stalled at 147
# shorts and spacing violations there. The offset is taken from the notch, so
# that the pair ends 0.15 um below the core edge whatever the partition height.
set m6_pitch 4.32
set m6_pair_top [expr {0.144 + 0.096 + 0.288}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set notch_core_top [[odb::dbDoubleProperty_find $block notch_core_top] getValue]
set m6_offset [expr {fmod($notch_core_top - 0.15 - $m6_pair_top - $core_bottom, $m6_pitch)}]
set m6_offset [expr {round($m6_offset / 0.004) * 0.004}]
puts "M6 strap offset [format %.3f $m6_offset] um"
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0
# M8 and M9 carry power only and are dense, since the macro rows draw about
# 8 mW a macro. With M9 every 43.2 um the macros midway between two pairs
# dropped 21 mV, most of it along M8.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 22.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each row reach the M4 supply pins
define_pdn_grid -name ram -macro -cells fakeregfile_64x64 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

# Two M7 pairs over each macro take its current from M6 straight up to M8.
# The top's M7 every 21.6 um left most macros up to 12 um of M6 away from a
# strap.
add_pdn_stripe -grid ram -layer M7 -width 1.0 -spacing 0.6 -pitch 4.0 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ram -layers {M7 M8}

# partitions: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name port -macro -cells bmtx_port -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid port -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies VDD VSS 1
write_db $top_out/2_floorplan.odb
