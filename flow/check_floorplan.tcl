set flow_dir [file dirname [file normalize [info script]]]
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$block_name/setup.tcl

# TARGETS
set target_utilisation 0.53
set target_aspect 1.5
set target_die_width 286.74
set target_die_height 191.16
set target_srams 7
set target_chains 16
set top_signal_layer M7

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells without taps, and macros, over the core
proc utilisation {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [area_of $master]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# SETTINGS
verdict [expr {$utilisation == $target_utilisation && $aspect_ratio == $target_aspect}] \
  "flow settings utilisation $utilisation and aspect $aspect_ratio (targets $target_utilisation and $target_aspect)"

# DATABASES
# The placed database by default, or the routed one once the block is finished
set database $build_dir/2_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database

# The outline was sized at RTL freeze for 53% of the scan netlist of that time (53.13% in the
# whole rows) and is fixed since, so the current netlist's share is a figure, and the outline
# below is the check.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/1_floorplan.odb
set sized [utilisation [[$floorplan_db getChip] getBlock]]
puts [format "info  utilisation of the scan netlist %.2f%% in the fixed outline (%.2f%% at RTL freeze)" \
  [expr {100 * $sized}] 53.13]
odb::dbDatabase_destroy $floorplan_db

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Port buffers and repair add cells, so the placed figure may rise by a few points.
set placed [utilisation $block]
verdict [expr {$placed >= $target_utilisation - 0.005 && $placed <= $target_utilisation + 0.04}] \
  [format "utilisation after placement %.2f%% (target %.0f%%, up to 4 points over)" [expr {100 * $placed}] [expr {100 * $target_utilisation}]]

# The outline was fixed at RTL freeze: 177 rows of 1.08 um, 3:2.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict [expr {abs($die_width - $target_die_width) < 0.001 && abs($die_height - $target_die_height) < 0.001}] \
  [format "die %.2f x %.2f um, %.0f um2 (outline fixed at %.2f x %.2f um)" $die_width $die_height \
  [expr {$die_width * $die_height}] $target_die_width $target_die_height]

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $target_aspect) < 0.001}] \
  [format "die %.3f x %.3f um, aspect %.4f (target %.4f)" [microns [$die dx]] [microns [$die dy]] $ratio $target_aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $target_srams}] "[llength $macros] SRAMs placed ($target_srams planned)"

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]

  # Pins on one side edge, east or west
  set east 0
  set west 0
  set elsewhere 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      incr east
    } elseif {[$pin xMin] == [$box xMin]} {
      incr west
    } else {
      incr elsewhere
    }
  }
  set side [expr {$east > 0 ? "east" : "west"}]
  verdict [expr {$elsewhere == 0 && ($east == 0 || $west == 0)}] \
    "$name ([$macro getOrient]) has its pins on its $side edge ($east east, $west west, $elsewhere elsewhere)"

  # No row and no cell within the halo
  set low_x [expr {[$box xMin] - $halo}]
  set low_y [expr {[$box yMin] - $halo}]
  set high_x [expr {[$box xMax] + $halo}]
  set high_y [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach object [concat [$block getRows] [$block getInsts]] {
    if {$object eq $macro} {
      continue
    }
    set other [$object getBBox]
    if {[$other xMin] < $high_x && [$other xMax] > $low_x && [$other yMin] < $high_y && [$other yMax] > $low_y} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keeps rows and cells $macro_halo um away ($intruders inside)"

  # Channel beside the pin edge, two strap pitches less a bank wide, up to the next macro or the core edge
  set channel_width [expr {2 * $strap_pitch - [microns [expr {[$box xMax] - [$box xMin]}]]}]
  set channel [expr {round($channel_width * [$block getDbUnitsPerMicron])}]
  if {$side eq "east"} {
    set reach [expr {[$core xMax] - [$box xMax]}]
  } else {
    set reach [expr {[$box xMin] - [$core xMin]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
    } elseif {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
    }
  }
  verdict [expr {$reach >= $channel - 1}] [format "%s has %.2f um beside its pin edge (at least %.2f)" $name [microns $reach] $channel_width]
}

# PINS
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

set sides {
  ref_* east
  shp_* north mw_* north csr_* north clk north rst_n north scan_* north
  src_* west col_* west
  res_* south
}
set layers {north M5 south M5 east M4 west M4}
set wrong {}
set unassigned {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend unassigned $name
    continue
  }
  incr counted
  set edge [edge_of $bterm]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$edge ne $expected || $layer ne [dict get $layers $expected]} {
    lappend wrong "$name on $edge $layer"
  }
}
verdict [expr {[llength $unassigned] == 0}] "every port belongs to an interface group ([llength $unassigned] do not: [lrange $unassigned 0 4])"
verdict [expr {[llength $wrong] == 0}] "$counted ports on their planned edge and layer ([llength $wrong] not: [lrange $wrong 0 4])"

# Lane i's reference pins lie in the i-th of equal bands of the east edge from the north
set lanes 0
while {[$block findBTerm "ref_req_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set band [expr {double([$core dy]) / $lanes}]
set strays {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ref_(\w+)\[(\d+)\]$} [$bterm getName] -> field bit]} {
    continue
  }
  set lane [expr {$field eq "rsp_data" ? $bit / 168 : ($field eq "req_data" ? $bit / 64 : $bit)}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set top [expr {[$core yMax] - $lane * $band}]
  if {$centre > $top + 1 || $centre < $top - $band - 1} {
    lappend strays [$bterm getName]
  }
}
verdict [expr {$lanes > 0 && [llength $strays] == 0}] "reference pins of $lanes lanes beside their lanes, lane 0 north ([llength $strays] stray)"

# ROUTING LAYERS
proc top_of {range} {
  return [lindex [split $range -] end]
}
set layer_numbers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top [dict get $layer_numbers $top_signal_layer]
verdict [expr {[dict get $layer_numbers [top_of $signal_layers]] <= $top && [dict get $layer_numbers [top_of $clock_layers]] <= $top}] \
  "signals routed on $signal_layers, clocks on $clock_layers ($top_signal_layer at most)"

set misplaced {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set shape [$wire getWireShapeType]
      if {($shape eq "FOLLOWPIN" && $layer ni {M1 M2}) || ($shape eq "STRIPE" && $layer ni {M8 M9})} {
        lappend misplaced "[$net getName] $shape $layer"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "rails on M1 and M2, straps on M8 and M9 only ([llength [lsort -unique $misplaced]] other: [lrange [lsort -unique $misplaced] 0 3])"

set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] \
  "supply pins on [lsort -unique $supply_pins] ([llength $supply_pins] shapes)"

# SCAN CHAINS
# A chain runs from scan_in[i] through buffers to an SI pin, from that flop's QN to the next SI, and
# from the last QN to scan_out[i].
proc next_stops {net} {
  set stops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains 0
set visited {}
set broken {}
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while 1 {
    set stops [next_stops $net]
    set flops [lsearch -all -inline -index 0 $stops flop]
    set ports [lsearch -all -inline -index 0 $stops port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "[llength $flops] scan inputs and [llength $ports] scan outputs after $length flops"
      break
    }
  }
  if {$end eq "scan_out\[$index\]" && $length > 0} {
    incr chains
  } else {
    lappend broken "chain $index ends at $end"
  }
}
verdict [expr {$chains == $target_chains && [llength $broken] == 0}] "$chains of $target_chains chains run from scan_in\[i\] to scan_out\[i\] ([lrange $broken 0 2])"
verdict [expr {[dict size $visited] == $scan_flops && $scan_flops > 0}] "[dict size $visited] of $scan_flops scan flops on a chain"

# VERDICT
puts "$failures floorplan checks failed"
if {$failures > 0} {
  exit 1
}
