set handoff_dir $::env(HANDOFF_DIR)
set block_name $::env(BLOCK)

foreach corner {ss ff} {
  read_liberty $handoff_dir/${block_name}_$corner.lib
  set cell [get_lib_cells ${block_name}_$corner/$block_name]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  puts "model $corner [get_full_name $cell] arcs $arcs"
  foreach pin [get_lib_pins ${block_name}_$corner/$block_name/*] {
    if {![$pin is_bus]} {
      puts "liberty $corner [get_full_name $pin] [get_property $pin direction]"
    }
  }
}
puts "end of views"
