# SCAN CHAINS IN ORDER OF CLOCK ARRIVAL
# The placement stage stitches each chain by location alone (scan_stitch.tcl), before the tree
# exists. Neighbours then sit on different leaf nets, and a shift path into a register whose clock
# comes later than its predecessor's needs hold cells: on run 12, 10,356 of the ECO stage's 14,204
# hold cells were on scan paths. Once the tree is built, this script keeps each chain's registers
# and ends and orders them again:
# - registers on one leaf net follow each other, since their clock paths part only at the leaf
#   and the timer's early and late derates then cost the shift path between them next to nothing;
# - the leaf groups go in bins of their mean early arrival, the latest bin first, so that a shift
#   path between groups goes from a later clock to an earlier one except inside one bin;
# - within a bin the groups, and within a group the registers, run along the stripe in bands
#   that the chain crosses east and west in turn; successive bins run north to south and back,
#   and the last ends at the north edge, where the scan outputs are.
# A synchroniser's first stage still never ends a chain.
#
# restitch_scan_chains BIN_WIDTH BY_LEAF returns the nets whose pins changed.

namespace eval scan_restitch {
  variable band_height 2.16
  variable group_band 8.64
}

proc scan_restitch::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The loads that a net reaches through buffers: input pins of other cells and output ports
proc scan_restitch::sinks {net} {
  set iterms {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend bterms $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}

# The registers of chain INDEX in shift order, from the net behind its scan input's buffer to
# the register that drives its scan output
proc scan_restitch::trace {block index} {
  set buffer [$block findInst scan_in_buffer_$index]
  if {$buffer eq "NULL"} {
    error "scan_in_buffer_$index not found"
  }
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while 1 {
    lassign [sinks $net] iterms bterms
    set scan_inputs {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      }
    }
    set ports {}
    foreach bterm $bterms {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend ports $bterm
      }
    }
    if {[llength $scan_inputs] == 1 && [llength $ports] == 0} {
      set flop [[lindex $scan_inputs 0] getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > $limit} {
        error "chain $index does not end"
      }
    } elseif {[llength $scan_inputs] == 0 && [llength $ports] == 1} {
      return $flops
    } else {
      error "chain $index: net [$net getName] reaches [llength $scan_inputs] scan inputs and [llength $ports] scan outputs"
    }
  }
}

# The load on a register's output net through which its chain reaches the scan output. A buffer
# that also drives functional loads is passed through, so that moving the attachment moves the
# scan output alone: on run 20 the buffer nearest the old last register also fed three lanes'
# source data, and moving its input to the new last register broke equivalence.
proc scan_restitch::output_attachment {net index} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [sinks [$output getNet]] iterms bterms
    foreach bterm $bterms {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        if {[llength $iterms] == 0 && [llength $bterms] == 1} {
          return $iterm
        }
        return [output_attachment [$output getNet] $index]
      }
    }
  }
  error "no path from [$net getName] to scan_out\[$index\]"
}

# The driver that each functional input pin reaches back through buffers; scan, enable and clock
# pins are left out, since the stitch changes them
proc scan_restitch::functional_sources {block} {
  set origin {}
  set sources {}
  foreach inst [$block getInsts] {
    if {[is_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {![dict exists $origin $name]} {
        dict set origin $name [source_of $net]
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [dict get $origin $name]
    }
  }
  return $sources
}

proc scan_restitch::source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "[$net getName] (port)"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName] (open input)"
    }
  }
  error "buffer chain from [$net getName] longer than 100"
}

# Rows of {item x y} ordered along the stripe in bands of BAND um, southwards if SOUTH is 1
proc scan_restitch::serpentine {rows south band} {
  set band_dbu [ord::microns_to_dbu $band]
  set bands {}
  foreach row $rows {
    dict lappend bands [expr {[lindex $row 2] / $band_dbu}] $row
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$south} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set band [lreverse $band]
    }
    set order [concat $order $band]
    set east [expr {!$east}]
  }
  return $order
}

# A synchroniser's first stage (mrg_sync) may not end a chain, as in scan_stitch.tcl
proc scan_restitch::first_stage_from_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds only synchroniser first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Reorders chain INDEX by early clock arrival in bins of BIN_WIDTH ps. Returns the nets whose
# pins changed.
proc scan_restitch::restitch {block index bin_width by_leaf arrivals} {
  variable band_height
  variable group_band
  set flops [trace $block $index]
  set old_last [lindex $flops end]
  set attachment [output_attachment [[$old_last findITerm QN] getNet] $index]

  # Registers on one leaf net of the tree form a group: their clock paths part only at the leaf,
  # so the timer's early and late derates cost a shift path between them next to nothing. A
  # group's arrival is its registers' mean early arrival, and its place their centre.
  set groups {}
  foreach flop $flops {
    if {![dict exists $arrivals [$flop getName]]} {
      error "[$flop getName]/CLK has no clock arrival"
    }
    set key [expr {$by_leaf ? [[[$flop findITerm CLK] getNet] getName] : [$flop getName]}]
    lassign [$flop getLocation] x y
    dict lappend groups $key [list $flop $x $y [dict get $arrivals [$flop getName]]]
  }
  set group_rows {}
  set latest ""
  foreach key [dict keys $groups] {
    set members [dict get $groups $key]
    set count [llength $members]
    set sx 0
    set sy 0
    set sa 0.0
    foreach member $members {
      lassign $member flop x y arrival
      incr sx $x
      incr sy $y
      set sa [expr {$sa + $arrival}]
    }
    set arrival [expr {$sa / $count}]
    lappend group_rows [list $key [expr {$sx / $count}] [expr {$sy / $count}] $arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set bins {}
  foreach row $group_rows {
    dict lappend bins [expr {int(($latest - [lindex $row 3]) / $bin_width)}] [lrange $row 0 2]
  }
  set keys [lsort -integer [dict keys $bins]]
  set order {}
  set south [expr {[llength $keys] % 2}]
  set band [expr {$by_leaf ? $group_band : $band_height}]
  foreach key $keys {
    foreach group [serpentine [dict get $bins $key] $south $band] {
      foreach row [serpentine [dict get $groups [lindex $group 0]] $south $band_height] {
        lappend order [lindex $row 0]
      }
    }
    set south [expr {!$south}]
  }
  set order [first_stage_from_end $order]

  # Stitch
  set touched {}
  set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      dict set touched [$old getName] $old
      dict set touched [$previous getName] $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set old_out [[$old_last findITerm QN] getNet]
  if {$old_out ne $previous} {
    if {[string match *dbBTerm* $attachment]} {
      $attachment connect $previous
    } else {
      $attachment disconnect
      $attachment connect $previous
    }
    dict set touched [$old_out getName] $old_out
    dict set touched [$previous getName] $previous
  }
  return [list [llength $keys] $touched]
}

# Buffers that drove only scan inputs and now drive nothing are taken out, with their nets
proc scan_restitch::remove_dangling {block names} {
  set removed 0
  set pending $names
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
  }
  return $removed
}

proc restitch_scan_chains {bin_width by_leaf} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set arrival [get_property $pin arrival_min_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [string is double -strict $arrival]} {
      dict set arrivals [[$iterm getInst] getName] $arrival
    }
  }
  set before [scan_restitch::functional_sources $block]
  set touched {}
  set index 0
  while {[$block findBTerm scan_in\[$index\]] ne "NULL"} {
    lassign [scan_restitch::restitch $block $index $bin_width $by_leaf $arrivals] bin_count chain_touched
    set touched [dict merge $touched $chain_touched]
    puts "scan_restitch: chain $index in $bin_count arrival bins, [dict size $chain_touched] nets changed"
    incr index
  }
  set removed [scan_restitch::remove_dangling $block [dict keys $touched]]
  puts "scan_restitch: $index chains, [dict size $touched] nets changed, $removed buffers left without load taken out"

  # The stitch must leave every functional input on the driver it had.
  set after [scan_restitch::functional_sources $block]
  set changed {}
  dict for {pin source} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $source} {
      lappend changed $pin
    }
  }
  if {[llength $changed] > 0 || [dict size $after] != [dict size $before]} {
    error "scan_restitch: [llength $changed] functional inputs changed driver, first [lrange $changed 0 4]"
  }
  puts "scan_restitch: [dict size $after] functional inputs keep their drivers"
  set live {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend live $net
    }
  }
  return $live
}
