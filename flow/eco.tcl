source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

# Timing repair on the routed block with its extracted parasitics, as a stage between detailed
# routing and finishing. Only the cells that the edits add or resize move; the nets on them get
# new guides, and the detailed route then draws every signal net again. The edits and the
# detailed route run in two sessions (ECO_STEP edit or
# route): in one session on run 11, the router's memory came on top of the timer's, the
# parasitics' and the resizer's, and the kernel stopped it at 44.3 GB.
set step $::env(ECO_STEP)
if {$step eq "route"} {
  load_database $build_dir/4_2_eco_edit.odb

  # Every signal wire is taken away and routed again along the guides of the incremental global
  # route, as on runs 12 and 13 (run 13: clean after eight passes, 3 h 44 min on 12 threads).
  # With the untouched wires kept, run 14's route stopped on a pin without an access point
  # (DRT-1231, a scan flop's enable pin) on a net that the edits had not touched and, once that
  # net's wire was taken away too, reported about 1.8 million violations at 30% of its first
  # pass; a route with no edit at all over the routing stage's clean block stopped on the same
  # pin. On this block the router does not take up its own finished wires.
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$destroyed signal wires taken away"

  # DETAILED ROUTE
  # ECO_ROUTE_ITERATIONS ends it after that many passes, as ROUTE_ITERATIONS does the routing
  # stage's; empty, it runs until clean.
  set iterations {}
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  }
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -save_guide_updates {*}$iterations -verbose 1
  check_supplies
  write_db $build_dir/4_2_eco.odb
  exit
}

load_database $build_dir/4_route.odb
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The same extraction as the finishing stage's, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/4_route.spef
}
report_stage

# EDITS
# Each signal net's pins are listed before the edits, so that a net whose pins change (a moved
# clock pin, a pin swap, loads handed to a clone) is routed again even where no cell on it is
# new or resized: its old wire would still reach a pin that now belongs to another net.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
source $flow_dir/$block_name/eco.tcl

# PLACEMENT OF NEW AND RESIZED CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "[llength $changed] cells added or resized"

# The wires of every net on a changed cell, and of every net whose pins changed, are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
set repinned 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || ![dict exists $pins_before [$net getName]]} {
    continue
  }
  if {[dict get $pins_before [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
puts "$rerouted nets on changed cells and $repinned nets with changed pins to route again"
global_route -end_incremental
check_supplies

write_db $build_dir/4_2_eco_edit.odb
