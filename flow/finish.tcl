source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

load_database $build_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
check_supplies

# FINAL DATABASE
# Sign-off reads the database and the GDS streamed from this DEF, and writes its own netlist.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$block_name.odb
write_def $final_dir/$block_name.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$block_name.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $final_dir/${block_name}_power.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$block_name.spef

# The extracted parasitics reach the timer only through the SPEF, read for each corner. Without it
# the reports of runs 7 and 10 timed the routed block without wires (setup +72 ps, insertion 40%
# below the estimates).
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$block_name.spef
}

# REPORTS
report_stage
source $flow_dir/clock_report.tcl

# PICTURE
# The routed block at 0.5 um a pixel, without the supply mesh, which would hide the wires
save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  [file normalize runs/${block_name}_route.png]
