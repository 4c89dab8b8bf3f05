# USEFUL SKEW AT CLOCK GATES
# A gate's enable is captured at the gate's clock pin, which the tree builder puts ahead of the
# registers by the depth of the gated branch. On run 11's tree, the source and collocated bank
# gates, the result gate and the lanes' template and prediction gates missed setup at their
# enables by 25 to 180 ps, while every path out of their registers and SRAMs had 40 to 300 ps
# to spare. Buffers on such a gate's clock pin move its whole branch later, which costs the
# same time in hold at the inputs of its registers and SRAMs. The move is the smallest of the
# enable's miss, the launch slack of the branch and the hold slack at the branch's data and SRAM
# inputs, each less a margin. Scan inputs are left out of the hold bound, since their buffers
# cost no functional path. A first version without the hold bound moved the collocated bank
# gate 134 ps later on run 10's routed block and took the SRAM's hold from -128 to -259 ps.
# A gate is moved when its enable's slack lies under skew_select, towards an enable slack of
# skew_target. The ECO stage moves failing enables only; the global route stage also moves those
# close to failing, since extraction read lane 2's entry gate enables 70 ps worse than the router
# on run 19.
set skew_margin 15
set skew_buffer BUFx2_ASAP7_75t_L
set skew_limit 8
if {![info exists skew_select]} {
  set skew_select 0
}
if {![info exists skew_target]} {
  set skew_target $skew_margin
}
if {![info exists skew_prefix]} {
  set skew_prefix skew
}

# Registers and SRAMs under a gated net, through buffers and nested gates
proc gated_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUFx|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# The worst slack of one kind at the sinks' pins of one direction, scan and clock pins left out:
# setup at the outputs is the slack of the paths that start in the branch, hold at the inputs
# that of the paths that end in it.
proc worst_sink_slack {sinks direction property} {
  set worst ""
  foreach inst $sinks {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==$direction"] {
      if {[get_property $pin lib_pin_name] in {CLK clk SI SE}} {
        continue
      }
      set slack [get_property $pin $property]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

set block [ord::get_db_block]
set skewed 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set enable [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==ENA"]
  set clock [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==CLK"]
  set enable_slack [get_property $enable slack_max]
  if {$enable_slack eq "" || $enable_slack >= $skew_select} {
    continue
  }
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  set launch_slack [worst_sink_slack $sinks output slack_max]
  if {$launch_slack eq ""} {
    continue
  }
  set hold_slack [worst_sink_slack $sinks input slack_min]
  if {$hold_slack eq ""} {
    set hold_slack $launch_slack
  }
  set wanted [expr {min($skew_target - $enable_slack, $launch_slack - $skew_margin, $hold_slack - $skew_margin)}]
  if {$wanted < 10} {
    puts [format "%s: enable %.1f ps, launch %.1f ps, hold %.1f ps, left as built" $name $enable_slack \
      $launch_slack $hold_slack]
    continue
  }
  set start [get_property $clock arrival_max_rise]
  lassign [$inst getLocation] x y
  set added 0
  while {$added < $skew_limit && [get_property $clock arrival_max_rise] - $start < $wanted} {
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${skew_prefix}_${skewed}_$added -net_name ${skew_prefix}_net_${skewed}_
    incr added
  }
  set moved [expr {[get_property $clock arrival_max_rise] - $start}]
  puts [format "%s: enable %.1f ps, launch %.1f ps, hold %.1f ps, clock %.1f ps later through %d buffers, enable now %.1f ps" \
    $name $enable_slack $launch_slack $hold_slack $moved $added [get_property $enable slack_max]]
  incr skewed
}
puts "$skewed clock gates moved later"

