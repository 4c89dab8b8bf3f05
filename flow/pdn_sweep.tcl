source [file join [file dirname [info script]] setup.tcl]

# Static drop and blocked vertical tracks of the core grid for one strap pitch and stack width,
# on a placed database whose grid is built again. SWEEP_DATABASE names the database,
# SWEEP_PITCH the pitch in um and SWEEP_COLUMNS the stack width in cuts. SWEEP_CENTRE puts a
# strap pair's centre that far from the core's west edge. A second grid in the same session
# stopped pdngen (ORD-2008), so each setting runs in a session of its own.
load_database $::env(SWEEP_DATABASE)
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]

# VERTICAL TRACKS UNDER THE GRID
# A track is blocked where a supply shape on its layer, grown by the layer's spacing and half a
# wire width, covers its x anywhere in the core.
proc blocked_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set xs [$grid getGridX]
  set core [$block getCoreArea]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq $layer_name} {
            lappend spans [list [expr {[$sbox xMin] - $reach}] [expr {[$sbox xMax] + $reach}]]
          }
          continue
        }
        # A via's boxes are relative to its origin, which is found from the outline of the shape
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set via_boxes [$via getBoxes]
        set left [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]
        set shift [expr {[$sbox xMin] - $left}]
        foreach box $via_boxes {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getName] eq $layer_name} {
            lappend spans [list [expr {[$box xMin] + $shift - $reach}] [expr {[$box xMax] + $shift + $reach}]]
          }
        }
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set core_tracks 0
  set blocked 0
  set index 0
  set count [llength $spans]
  foreach x $xs {
    if {$x < [$core xMin] || $x > [$core xMax]} {
      continue
    }
    incr core_tracks
    while {$index < $count && [lindex $spans $index 1] < $x} {
      incr index
    }
    # Spans are sorted by their start, and a later span may still reach back over x
    for {set i $index} {$i < $count && [lindex $spans $i 0] <= $x} {incr i} {
      if {[lindex $spans $i 1] >= $x} {
        incr blocked
        break
      }
    }
  }
  return [list $blocked $core_tracks]
}

set strap_pitch $::env(SWEEP_PITCH)
set stack_columns $::env(SWEEP_COLUMNS)
set strap_offset [expr {fmod($::env(SWEEP_CENTRE) - ($strap_spacing + $strap_width) / 2.0, $strap_pitch)}]

pdngen -ripup
pdngen -reset
source $flow_dir/pdn.tcl

set line [format "pitch %.2f columns %d" $strap_pitch $stack_columns]
foreach layer {M3 M5 M7} {
  lassign [blocked_tracks $layer] blocked total
  append line [format "  %s %d of %d (%.1f%%)" $layer $blocked $total [expr {100.0 * $blocked / $total}]]
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -source_type STRAPS
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $report -> drop]} {
    error "no worst drop in the report of $net"
  }
  append line [format "  %s %.2f mV" $net [expr {1000.0 * $drop}]]
}
puts "SWEEP $line"
