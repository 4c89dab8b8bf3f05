set handoff_dir $::env(HANDOFF_DIR)
set block_name $::env(BLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/$block_name.lef
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  error "$block_name.lef has no macro $block_name"
}
puts "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      puts "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] $corners"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  puts "obstruction [$layer getName] [$layer getType] $corners"
}

# TIMING MODELS
foreach corner {ss ff} {
  read_liberty $handoff_dir/${block_name}_$corner.lib
  foreach pin [get_lib_pins ${block_name}_$corner/$block_name/*] {
    if {![$pin is_bus]} {
      puts "liberty $corner [get_full_name $pin] [get_property $pin direction]"
    }
  }
}
puts "end of views"
