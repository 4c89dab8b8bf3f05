set handoff_dir $::env(HANDOFF_DIR)
set block_name $::env(BLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

# The kit's libraries put timing groups on some output pins, which the reader reports each time
suppress_message STA 1212

# KIT AT SS
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64} {
  read_liberty $liberty_dir/$master.lib
  read_lef $platform/lef/$master.lef
}

# INTEGRATION NETLIST
read_verilog $handoff_dir/$block_name.v
link_design $block_name
puts "netlist $block_name [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port direction]"
}

# PARASITICS
# Unread inputs, unused SRAM outputs and the clock tree's dummy loads drive nets without wires, so
# only a driver with loads must have parasitics.
read_spef $handoff_dir/$block_name.spef
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set without_loads 0
set with_loads 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # A port's net carries the port's name in a flat netlist, and an unused output has no net
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet [get_full_name [get_ports $name]]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    incr with_loads
    puts "unannotated $name"
  } else {
    incr without_loads
  }
}
regexp {Found (\d+) unannotated drivers} $report -> listed
regexp {Found (\d+) partially unannotated drivers} $report -> partial
puts "annotation $with_loads $without_loads $listed $partial"

# MODES
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc $handoff_dir/$mode.sdc
  puts "mode $mode: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
puts "end of views"
