# DESIGN
set top mrg
set macro_masters {fakeram_256x128 fakeram_256x64}
set motion_banks *motion*
set source_banks *source*
set colloc_banks *colloc*

# FLOORPLAN
# The outline was fixed at RTL freeze (run 10): 177 rows, 286.74 x 191.16 um. The utilisation
# sized it then and is the floorplan check's reference now.
set utilisation 0.53
set aspect_ratio 1.5
set die_height 191.16
set core_margin 1.08
set macro_halo 1.08

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# POWER GRID
set strap_pitch 18.9
set strap_width 1.2
set strap_spacing 0.6
set mesh_width 0.1
set mesh_pitch 2.16
set cut_pitch 0.114
set stack_columns 2
set rail_cut_pitch 0.54

# PLACEMENT
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set place_density 0.60

# THREADS
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
