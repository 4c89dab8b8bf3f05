set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final/$block_name.odb

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, as in the kit's SRAM
# abstracts. The M4 and M5 pins lie inside these blockages and are reached from the edge.
write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef

# NETLISTS
# Fill, tap and decap cells have no timing view, so the integration netlist leaves them out. The
# layout netlist keeps every cell and the supplies, as LVS compares it with the GDS.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $view_dir/$block_name.v
write_verilog -include_pwr_gnd $view_dir/${block_name}_lvs.v
