source [file join [file dirname [info script]] setup.tcl]

load_netlist $::env(NETLIST)
set block [ord::get_db_block]
set db [ord::get_db]

# AREA
# Scan replaces each DFFHQN with the SDFH of the same drive after this step, so the core
# is sized for the scan netlist by adding the difference of the two masters per flop.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}
set sized_area [expr {$cell_area + $scan_area + $macro_area}]
set core_target [expr {$sized_area / $utilisation}]

# OUTLINE
# The die is exactly aspect_ratio wide. Its height is a multiple of 1.08 um, so that rows
# fall on the die's M2 track pattern and the width is a whole number of sites.
# A block whose outline was fixed at RTL freeze gives die_height and keeps it, whatever the
# current netlist's size; otherwise the height follows the utilisation.
if {[info exists die_height]} {
  puts [format "Die height fixed at %.2f um" $die_height]
} else {
  set height [expr {((1.0 + $aspect_ratio) * $core_margin + sqrt(pow((1.0 + $aspect_ratio) * $core_margin, 2) - $aspect_ratio * (4.0 * $core_margin * $core_margin - $core_target))) / $aspect_ratio}]
  set die_height [expr {round($height / 1.08) * 1.08}]
}
if {abs($die_height / 1.08 - round($die_height / 1.08)) > 1e-6} {
  error "die height $die_height um is not a multiple of 1.08 um"
}
set die_width [expr {$die_height * $aspect_ratio}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "Cells %.1f um2, %d flops, scan %.1f um2, macros %.1f um2" $cell_area $flop_count $scan_area $macro_area]
puts [format "Die %.3f x %.3f um, core %.1f um2, utilisation %.2f%%" $die_width $die_height $core_area [expr {100.0 * $sized_area / $core_area}]]

# MACROS AND PINS
suppress_message PPL 70
source $flow_dir/$block_name/floorplan.tcl

# Every macro placed, on the manufacturing grid, inside the core and clear of the others
set core_box [$block getCoreArea]
set manufacturing_grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not placed"
  }
  if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every port on a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# SCAN FLOPS
if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/pdn.tcl
check_supplies

# Every row segment ends in a tap, so a segment that the grid misses shows up here as an unconnected tap
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/1_floorplan.odb
