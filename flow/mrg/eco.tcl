source [file join [file dirname [info script]] gate_skew.tcl]

# PORT REGISTERS AT THE MEAN ARRIVAL
# The port budgets count from the mean clock arrival, so a port register must see it within 5%
# of the period. The clock report below names the port registers and the mean. A register more
# than the window late moves from its leaf net to the net above its leaf buffer; one more than
# the window early gets buffers ahead of its clock pin. A move that leaves it further from the
# mean is undone. The net above a leaf also drives other buffers, and the extracted parasitics
# of a net do not see a pin moved onto it, so each such net takes at most four registers.
set port_window 25
set moves_per_net 4
set port_reach 20.0
set moved_onto {}
source $flow_dir/clock_report.tcl
# Only clk's port registers: csr_clk's have a budget of their own and met it on runs 10 and 11.
set clk_pins {}
set late_arrivals {}
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend late_arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set clk_pins [[$iterm getInst] getName] $pin
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]
set balanced 0
foreach name [dict keys $port_registers] {
  if {![dict exists $clk_pins $name]} {
    continue
  }
  set pin [dict get $clk_pins $name]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  if {$offset > $port_window} {
    set leaf [$iterm getNet]
    set driver [[$leaf getFirstOutput] getInst]
    if {![regexp {^BUFx} [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[dict exists $moved_onto [$parent getName]] && [dict get $moved_onto [$parent getName]] >= $moves_per_net} {
      continue
    }
    # The timer cannot see the wire that the move adds, so a register far from every pin of the
    # net above stays: run 12 moved colloc.ready_q, which stands alone beside its SRAM, and
    # sign-off read 221.8 ps of slew at its clock pin.
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach other [$parent getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [ord::dbu_to_microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $port_reach} {
      puts [format "%s: %.1f ps from the mean, %s um from the net above its leaf, left" $name $offset $nearest]
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    set moved [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($moved) >= abs($offset)} {
      $iterm disconnect
      $iterm connect $leaf
      continue
    }
    dict incr moved_onto [$parent getName]
  } elseif {$offset < -$port_window} {
    lassign [$inst getLocation] x y
    set added 0
    while {$added < 4 && [get_property $pin arrival_max_rise] - $mean < -$port_window / 2.0} {
      insert_buffer -buffer_cell $skew_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_skew_${balanced}_$added -net_name port_skew_net_${balanced}_
      incr added
    }
  } else {
    continue
  }
  puts [format "%s: %.1f ps from the mean, now %.1f ps" $name $offset \
    [expr {[get_property $pin arrival_max_rise] - $mean}]]
  incr balanced
}
puts "$balanced port registers moved towards the mean arrival"

# HOLD
# The SRAMs need 50 ps of hold on every input at every corner, and the scan paths are timed
# with the enable free. The resizer adds at most one buffer to a path in each pass over all
# failing endpoints. On run 10's routed block, with buffers alone, one pass (14,330 endpoints,
# 19,472 buffers, +4.7% area) left the collocated SRAM's write data at -106.6 ps, where the first
# 1,350 iterations had left it (+0.5% area). With the kit's hold cells (HB1xp67 to HB4xp67) free,
# which the flow otherwise bars with every fractional-size cell, the first 1,350 iterations took
# the worst hold from -128.3 to -65.6 ps (+0.6% area). They are freed for this repair only.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
# One pass on run 11 took the worst hold from -127.6 to -62.0 ps and the total from -206.9 to
# -12.9 ns, and left its worst endpoint, a scan input, as it was. The repair runs again while the
# total falls by a tenth or more, at most three passes in all.
set hold_total [total_negative_slack -min]
for {set pass 0} {$pass < 3 && $hold_total < 0} {incr pass} {
  repair_timing -hold -hold_margin 5 -allow_setup_violations -verbose
  set hold_now [total_negative_slack -min]
  puts [format "hold pass %d: worst %.1f ps, total %.1f ps, was %.1f ps" $pass [worst_slack -min] \
    $hold_now $hold_total]
  if {$hold_now < 0.9 * $hold_total} {
    break
  }
  set hold_total $hold_now
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# SETUP
repair_timing -setup -setup_margin 0 -repair_tns 20 -verbose

# SLEW AND CAPACITANCE
# The global routing stage repairs them on its own estimate. On run 13 the extracted block had
# 69 pins over the slew limit at SS and one hold cell over its capacitance limit.
repair_design
