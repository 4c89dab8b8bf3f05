suppress_msg 1212

# TYPICAL LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach master {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design mrg

# A netlist with parasitics has its clock tree, whose slews set the power of every clock pin, so its
# clocks are propagated as in the flow after the tree stage.
set clock_tree_built [expr {$::env(SPEF) ne ""}]
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)

  # PARASITIC ANNOTATION
  # Drivers that reach no load (the tree's dummy loads, unread SRAM outputs, unused inputs) have no
  # parasitics and draw no switching power, so only drivers with loads are counted as missing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loaded 0
  foreach line [split $report "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    incr unannotated
    if {[string first / $name] >= 0} {
      set net [[get_pins $name] net]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
      puts "without parasitics: $name"
    }
  }
  puts "drivers without parasitics $unannotated, with loads $loaded"
}

# ACTIVITY
read_vcd -scope power_trace/bench/dut $::env(VCD)
report_activity_annotation
report_power -digits 5
