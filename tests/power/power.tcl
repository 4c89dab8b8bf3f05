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
  report_parasitic_annotation
}

# ACTIVITY
read_vcd -scope power_trace/bench/dut $::env(VCD)
report_activity_annotation
report_power -digits 5
