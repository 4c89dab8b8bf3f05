proc banks {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "no SRAM matches $pattern"
  }
  return [lsort -dictionary $found]
}

# A bank goes on the M4 track pitch in y, which puts its pins on tracks. y is rounded down so
# that a bank flush with the core top stays inside it. x is a whole number of sites, since the
# strap pitch is.
proc place_bank {name x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]

# SRAMS
# The banks stand in facing pairs flush with the core top: the source pair at the west edge, then
# the two motion pairs. The first bank of a pair is mirrored so that its pins face east, the
# second is not, so both pin edges face one channel that holds the logic of the pair. The backs
# of two pairs face each other across the halos alone. The M9 strap pairs repeat at
# strap_pitch and are centred on every bank and every channel, which makes the channel two
# pitches less a bank wide and the gap between pairs one pitch less a bank.
set source_names [banks $source_banks]
set motion_names [banks $motion_banks]
set colloc_names [banks $colloc_banks]

set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $motion_names 0]] getMaster] getWidth]]
set channel_width [expr {2 * $strap_pitch - $bank_width}]
set pair_gap [expr {$strap_pitch - $bank_width}]
if {$pair_gap < 2 * $macro_halo} {
  error [format "a strap pitch of %.3f um leaves %.3f um between pairs, less than two halos" $strap_pitch $pair_gap]
}

set x $core_left
foreach {first second} [concat $source_names $motion_names] {
  set height [ord::dbu_to_microns [[[$block findInst $first] getMaster] getHeight]]
  place_bank $first $x [expr {$core_top - $height}] MY
  place_bank $second [expr {$x + $bank_width + $channel_width}] [expr {$core_top - $height}] R0
  set x [expr {$x + 3 * $strap_pitch}]
}
set lane_left [expr {[lindex [macro_box $second] 2] + $macro_halo}]

# The collocated bank stands under source bank 0, its pins facing east into the open core
set column_bottom [lindex [macro_box [lindex $source_names 0]] 1]
foreach name $colloc_names {
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  set column_bottom [expr {$column_bottom - 2 * $macro_halo - $height}]
  place_bank $name $core_left $column_bottom MY
}

puts [format "Channels %.2f um, pairs %.2f um apart, lanes %.2f um wide from x = %.2f um" \
  $channel_width $pair_gap [expr {$core_right - $lane_left}] $lane_left]

# SUPPLY STRAPS
set strap_offset [expr {fmod($bank_width / 2.0 - ($strap_spacing + $strap_width) / 2.0, $strap_pitch)}]

# PINS
proc spread_pins {ports edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      north {
        set layer $::pin_layer_vertical
        set location [list $position [ord::dbu_to_microns [$die yMax]]]
      }
      south {
        set layer $::pin_layer_vertical
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
      }
      east {
        set layer $::pin_layer_horizontal
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
      }
      west {
        set layer $::pin_layer_horizontal
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Reference channels, lane 0 at the north end, each beside its own lane
set lanes [llength [ports ref_req_valid*]]
set lane_height [expr {($core_top - $core_bottom) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "ref_rsp_valid\[$lane\]"]
  for {set bit [expr {168 * $lane}]} {$bit < 168 * ($lane + 1)} {incr bit} {
    lappend names "ref_rsp_data\[$bit\]"
  }
  lappend names "ref_req_credit\[$lane\]" "ref_req_valid\[$lane\]"
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "ref_req_data\[$bit\]"
  }
  set top [expr {$core_top - $lane * $lane_height}]
  spread_pins $names east [expr {$top - $lane_height}] $top
}

# Register port over the source banks, decided motion over the motion banks
set motion_left [lindex [macro_box [lindex $motion_names 0]] 0]
set motion_right [lindex [macro_box [lindex $motion_names end]] 2]
spread_pins [ports csr_clk csr_rst_n csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*] north $core_left $motion_left
spread_pins [ports mw_valid mw_ready mw_data*] north $motion_left $motion_right

# Clock, reset and scan at the west end of the lanes, shapes over the dispatcher in the north-east
set split [expr {$lane_left + 0.3 * ($core_right - $lane_left)}]
spread_pins [ports clk rst_n scan_en scan_in* scan_out*] north $motion_right $split
spread_pins [ports shp_valid shp_ready shp_data*] north $split $core_right

# Loads beside their banks
set source_bottom [lindex [macro_box [lindex $source_names 0]] 1]
set colloc_box [macro_box [lindex $colloc_names 0]]
spread_pins [ports src_valid src_ready src_data*] west $source_bottom $core_top
spread_pins [ports col_valid col_ready col_data*] west [lindex $colloc_box 1] [lindex $colloc_box 3]

# Results under the lanes
spread_pins [ports res_valid res_ready res_data*] south $lane_left $core_right
