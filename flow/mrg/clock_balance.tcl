# LATENCY BALANCE
# The tree builder hangs the lane, stage and shared-unit gates on the root net as sinks and
# clocks the large gates early for their deeper branches, but the gates' clock inputs spread
# far more than their branches differ: on the frozen RTL's placement they ranged from 204 to
# 525 ps at SS, and the mean arrival below a gate from 401 to 553 ps. Each gate, and each leaf
# buffer of the free clock, is a group with the registers and SRAMs below it. A group whose mean
# arrival is earlier than the latest group's gets a chain of clock buffers in front of its
# gate's clock pin or its leaf buffer's input, in rounds, until every group's mean lies within
# balance_window of the latest.
set balance_window 10.0
set balance_rounds 4
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A first guess of one buffer's delay, high so that the first round stays short of the target
# (on the frozen RTL's tree a BUFx4 in a chain added 26 to 33 ps at SS).
# Each later round uses the delay that the previous one measured.
set pad_delay 35.0

proc is_clock_cell {inst} {
  return [regexp {^(BUFx|ICG)} [[$inst getMaster] getName]]
}

# Register and SRAM clock pins below a net, through clock buffers only
proc group_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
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
      } elseif {![is_clock_cell $inst]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [sta::get_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Groups of clk: every gate on its clock pin, and every leaf buffer of the free clock on its input
proc balance_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock_pin [$inst findITerm CLK]
      set sinks [group_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUFx* $master]} {
      set clock_pin [$inst findITerm A]
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
        continue
      }
      # A leaf of the free clock drives registers or SRAMs alone and has no gate above it
      set leaf 1
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
          set leaf 0
        }
      }
      if {!$leaf || [gated $inst]} {
        continue
      }
      set sinks [group_sinks $output_net]
    } else {
      continue
    }
    if {[root_port $clock_pin] ne "clk"} {
      continue
    }
    lappend groups [list $inst $clock_pin $sinks]
  }
  return $groups
}

# The port at the top of a clock pin's tree, through buffers and gates
proc root_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return ""
      }
      return [[lindex $bterms 0] getName]
    }
    set upper [$driver getInst]
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Whether a clock gate lies between an instance and the clock port
proc gated {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set upper [$driver getInst]
    if {[string match ICG* [[$upper getMaster] getName]]} {
      return 1
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set block [ord::get_db_block]
proc arrival_at {iterm} {
  set pin [sta::get_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    return $arrival
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The least need for delay below a clock pin: its own group's need and that of every gate and
# loose register further down. A register below a group's pin is counted in the group's mean;
# a loose one sits beside buffers or gates on a mixed net of the free clock and counts alone.
proc subtree_need {iterm in_group} {
  global group_need need_below
  set key [$iterm getId]
  if {[info exists need_below($key)]} {
    return $need_below($key)
  }
  set least ""
  if {[info exists group_need($key)]} {
    set least $group_need($key)
    set in_group 1
  }
  set net [output_net [$iterm getInst]]
  if {$net ne "NULL"} {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [$sink getId] == $key} {
        continue
      }
      set inst [$sink getInst]
      if {[is_clock_cell $inst]} {
        set below [subtree_need $sink [expr {$in_group && ![string match ICG* [[$inst getMaster] getName]]}]]
      } elseif {!$in_group} {
        set arrival [arrival_at $sink]
        set below [expr {$arrival eq "" ? "" : $::target - $arrival}]
      } else {
        continue
      }
      if {$below ne "" && ($least eq "" || $below < $least)} {
        set least $below
      }
    }
  }
  set need_below($key) $least
  return $least
}

proc insert_pads {clock_pin count} {
  global pad_master pad_prefix pad_count
  set block [ord::get_db_block]
  lassign [$clock_pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set source_net [$clock_pin getNet]
    set pad [odb::dbInst_create $block $pad_master ${pad_prefix}_$pad_count]
    set net [odb::dbNet_create $block clknet_${pad_prefix}_$pad_count]
    $net setSigType CLOCK
    [$pad findITerm A] connect $source_net
    [$pad findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $pad setLocation [expr {int($x)}] [expr {int($y)}]
    $pad setPlacementStatus PLACED
    incr pad_count
  }
}

# From the root down, each clock pin takes as many buffers as the least need below it allows,
# less what the pins above it already took. A delay that a whole branch needs is so added
# once at the branch's top rather than at each of its leaves.
proc pad_branches {net applied} {
  global pad_delay pads_above
  set added 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || ![is_clock_cell [$sink getInst]]} {
      continue
    }
    set need [subtree_need $sink 0]
    if {$need eq ""} {
      continue
    }
    set count [expr {int(($need - $applied) / $pad_delay)}]
    if {$count > 0} {
      insert_pads $sink $count
      incr added $count
    }
    set count [expr {max($count, 0)}]
    set pads_above([$sink getId]) $count
    set below [output_net [$sink getInst]]
    if {$below ne "NULL"} {
      incr added [pad_branches $below [expr {$applied + $count * $pad_delay}]]
    }
  }
  return $added
}

# Buffers of this round on the path from a group's clock pin up to the port
proc pads_on_path {iterm first} {
  global pad_prefix
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set upper [$driver getInst]
    if {[regexp "^${pad_prefix}_(\\d+)\$" [$upper getName]] && [regexp {(\d+)$} [$upper getName] -> number] && $number >= $first} {
      incr count
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $count
}

if {![info exists pad_prefix]} {
  set pad_prefix clkbuf_pad
}
if {![info exists balance_update]} {
  set balance_update {detailed_placement; estimate_parasitics -placement}
}
set block [ord::get_db_block]
set groups [balance_groups]
set root_net [[$block findBTerm clk] getNet]
set pad_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means {}
  foreach group $groups {
    lassign $group inst clock_pin sinks
    lappend means [mean_arrival $sinks]
  }
  set present [lsearch -all -inline -not -exact $means ""]
  set latest [tcl::mathfunc::max {*}$present]
  set earliest [tcl::mathfunc::min {*}$present]
  puts [format "Balance round %d: %d groups, mean arrival %.1f to %.1f ps" $round [llength $present] $earliest $latest]

  # The target is the latest group of the built tree, so that a round that overshoots cannot
  # raise it
  if {$round == 1} {
    set target $latest
  }
  if {$target - $earliest <= $balance_window} {
    break
  }

  if {[info exists round_first]} {
    set total_shift 0.0
    set total_count 0
    foreach group $groups before $previous_means after $means {
      if {$before eq "" || $after eq ""} {
        continue
      }
      set count [pads_on_path [lindex $group 1] $round_first]
      if {$count > 0} {
        set total_shift [expr {$total_shift + $after - $before}]
        incr total_count $count
      }
    }
    if {$total_count > 0 && $total_shift > 0} {
      set pad_delay [expr {$total_shift / $total_count}]
    }
    puts [format "Balance round %d: one buffer adds %.1f ps" $round $pad_delay]
  }

  array unset group_need
  array unset need_below
  array unset pads_above
  foreach group $groups mean $means {
    if {$mean ne ""} {
      set group_need([[lindex $group 1] getId]) [expr {$target - $mean}]
    }
  }
  set round_first $pad_count
  set previous_means $means
  set added [pad_branches $root_net 0.0]
  puts "Balance round $round: $added clock buffers added"
  if {$added == 0} {
    break
  }
  eval $balance_update
}
puts "[expr {$pad_count}] clock buffers ($pad_prefix) balance the groups"
