source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

load_database $build_dir/2_place.odb
read_constraints
estimate_parasitics -placement

# CLOCK TREE
source $flow_dir/$block_name/clock.tcl
detailed_placement
check_supplies

# The port budgets count from the mean arrival of the built tree, so the constraints are read
# again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $flow_dir/clock_report.tcl

# LATENCY BALANCE
source $flow_dir/$block_name/clock_balance.tcl

# SCAN ORDER
# The chains were stitched by location before the tree existed. They are stitched again by leaf
# net and early clock arrival, in bins of 15 ps (scan_restitch.tcl). On run 11's repaired tree,
# with placement parasitics and scan_en free, 8,419 of the 26,225 scan inputs had less than 5 ps
# of hold (193.0 ns in all below that margin, worst -113.9 ps); stitched again, 791 (6.5 ns,
# worst -47.8 ps), for 18% more length between successive flops of a chain (86.3 to 101.8 mm).
source $flow_dir/scan_restitch.tcl
restitch_scan_chains 15 1
estimate_parasitics -placement
write_db $build_dir/3_1_tree.odb
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
source $flow_dir/clock_report.tcl

# REPAIR
# SKIP_REPAIR = 1 takes the tree to routing as built, for a first measured pass.
if {![info exists ::env(SKIP_REPAIR)] || !$::env(SKIP_REPAIR)} {
  # SETUP REPAIR
  # Margin in ps over the estimated parasitics, which sign-off's extraction replaces
  set setup_margin 10

  # The worst share of failing endpoints, in percent. The stage registers share a few load
  # enables, so repairing their worst paths mends the rest, and a full pass took hours.
  set repair_share 5
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_share -verbose
  detailed_placement

  # HOLD REPAIR
  # Hold is repaired here once the chains follow the tree, so that the router draws the hold
  # cells with the rest and the ECO stage is left a few endpoints. Allowed to break setup on
  # run 11's restitched tree, the repair took the worst setup slack from -93.1 to -166.4 ps.
  # Without that leave the resizer backs a cell out only where the block's worst slack falls
  # below the margin, so a failing path other than the worst can still take one: on run 14
  # the worst slack stayed at -61.6 ps and the total went from -31.0 to -40.2 ns. The kit's
  # hold cells and scan_en are freed for this repair only, as in the ECO stage.
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -setup_margin $setup_margin -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build_dir/3_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage
source $flow_dir/clock_report.tcl
