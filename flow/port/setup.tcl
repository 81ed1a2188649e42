set design bmtx_port
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build [file normalize $::env(PORT_BUILD)]
source $root/flow/lib/asap7.tcl

set threads $::env(THREADS)
if {$threads > 8} {
  set threads 8
}

# cells and corners
set vts {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set corners {slow SS fast FF}
set sdc_file $root/constraints/bmtx_port.sdc

# floorplan targets
set utilization 0.52
set pin_layer M5
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6

# scan
set scan_chains 4
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# first stage of the bmtx_sync wrapper, which no chain may end on
set sync_first_stage {*u_stage0}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# repair
# repair aims above zero, because the info update of the scheduler read 30 ps worse
# at global route than after the tree in one run
set setup_margin 20
set hold_margin 12
set max_utilization 70

# fill, each cell in every Vt flavor, since the placer matches a filler to its neighbors' implant
set fill_cells {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# global route: a quarter of each layer's tracks kept free for detailed routing
set layer_adjustment 0.25

# routed ECO: Vt swap on paths below the margin, in rounds
set eco_setup_margin 3
set eco_rounds 6
