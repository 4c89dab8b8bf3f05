# SRAM CLOCK PINS
# The tree builder would put the seven SRAMs on a macro tree of their own, clocked well ahead
# of the registers around them. Their clock pins are taken off their nets here and hung on the
# nearest leaf of the same gated net once the register tree is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "[llength $macro_clocks] SRAM clock pins taken off the tree"

# TREE
# Lane gates, stage gates and the shared units' gates hang on the root net. A leaf buffer drives
# at most 16 sinks within 30 um, which keeps the clock pins' slew well under the kit's 60 ps at
# the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# REGISTERS FAR FROM THEIR LEAF
# A gated net with few, scattered registers can leave some of them far from their leaf buffer:
# on run 10, 93 registers stood more than 45 um from it, up to 130 um, and a port register's
# clock pin reached 185 ps of slew. Each group of such registers gets a buffer of its own at the
# group's centre, driven from the leaf buffer's input net, so that the group sees the leaf's
# level and the long wire carries a buffer input instead of the registers' clock pins. A leaf
# driven by the clock gate itself is left as built, since the gate's input net is ungated.
set far_limit 45.0
set group_diameter 20.0
set far_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUFx|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  # Greedy groups: the first remaining register and every other one within the diameter of it
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {[ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $group_diameter} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lappend far_groups [list [[[$driver getInst] findITerm A] getNet] $group]
  }
}
set far_count 0
foreach entry $far_groups {
  lassign $entry source_net group
  set sum_x 0
  set sum_y 0
  foreach member $group {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $far_buffer clkbuf_far_$far_count]
  set net [odb::dbNet_create $block clknet_far_$far_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr far_count
}
puts "[llength $far_groups] groups of registers far from their leaf buffer, each on a buffer of its own"

# SRAMS ON THE REGISTER TREE
# Each SRAM is clocked at the level of the leaf, below its own gate, whose driver is nearest
# its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

# A buffer beside the SRAM's clock pin takes the place of the leaf buffer, driven from the
# leaf's own input net, so that the SRAM sees the leaf's level and the long wire from the tree
# to the pin carries a buffer input rather than the SRAM's clock pin.
# The SRAM's clock pin loads 25 fF: a BUFx4 took 115 ps to drive it on run 10, a BUFx12f about a
# third of that.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $macro_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for $inst_name"
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  set source_net $best
  if {[regexp {^BUFx} [[$leaf_driver getMaster] getName]]} {
    set source_net [[$leaf_driver findITerm A] getNet]
  }

  set name [string map {. _ \\ {} [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block $macro_clock_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin edge, east of a mirrored SRAM and west of one that is not
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.0] - [$macro_clock_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s through %s, leaf driver %.1f um away" $inst_name \
    [$source_net getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
}
