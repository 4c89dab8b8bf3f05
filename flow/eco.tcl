source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

# Timing repair on the routed block with its extracted parasitics, as a stage between detailed
# routing and finishing. Only the cells that the edits add or resize move, and only the nets on
# them are routed again. The edits and the detailed route run in two sessions (ECO_STEP edit or
# route): in one session on run 11, the router's memory came on top of the timer's, the
# parasitics' and the resizer's, and the kernel stopped it at 44.3 GB.
set step $::env(ECO_STEP)
if {$step eq "route"} {
  load_database $build_dir/4_2_eco_edit.odb
  set block [ord::get_db_block]

  # DETAILED ROUTE
  # The wires of untouched nets stay. The router can stop on a pin without an access point
  # (DRT-1231) on a net that the edits did not touch (run 14: a scan flop's enable pin, with no
  # new or resized cell within two sites of it in its row): that net's wire is taken away too
  # and the route starts again, at most three times. On run 14 the route then reported about
  # 1.8 million violations at 30% of its first pass and did not finish, and a route with no edit
  # at all over the routing stage's clean block stopped on the same pin: on this block the router
  # does not take up its own finished wires (ECO = 0 in the Makefile finishes the routed block
  # without this stage). A router that has
  # stopped on an error may leave its state behind, so each attempt is a session of its own: it
  # loads the edited database afresh and takes away the wires of the nets that the earlier
  # attempts named (ECO_CLEARED, one net a line, emptied by make before the first attempt,
  # ECO_ATTEMPT 0), and ends with code 3 when another attempt is due.
  set cleared_file $::env(ECO_CLEARED)
  set cleared_nets {}
  if {[file exists $cleared_file]} {
    set channel [open $cleared_file]
    set cleared_nets [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
  }
  foreach name $cleared_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $cleared_file not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wire of $name taken away, named by an earlier attempt"
    }
  }
  set attempt $::env(ECO_ATTEMPT)
  set iterations {}
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  }
  # The error itself carries only its number, so the router's messages go to a file as well.
  set route_log $build_dir/reports/eco_route_$attempt.log
  if {[catch {
    tee -file $route_log [list detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
      -save_guide_updates {*}$iterations -verbose 1]
  } message]} {
    set channel [open $route_log]
    set lines [lsearch -all -inline [split [read $channel] "\n"] *DRT-1231*]
    close $channel
    if {$attempt >= 3 || [llength $lines] == 0} {
      error "detailed route: $message"
    }
    # The message gives the pin as the database names it, brackets escaped (run 14:
    # g_lane\[1\].lane_unit.template_stage\[84\]_reg/SE), so the words are not read as a list
    set named {}
    foreach word [regexp -all -inline {[^\s(){},;]+} [join $lines " "]] {
      set iterm [$block findITerm [string trimright $word .]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        lappend named [[$iterm getNet] getName]
        puts "DRT-1231 at $word: the next attempt takes away the wire of [[$iterm getNet] getName]"
      }
    }
    if {[llength $named] == 0} {
      error "no routed net found in: [join $lines]"
    }
    set channel [open $cleared_file a]
    puts $channel [join [lsort -unique $named] "\n"]
    close $channel
    exit 3
  }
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
