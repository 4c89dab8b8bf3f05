source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

# Global and detailed routing run in two sessions, so that a change to detailed routing alone
# restarts from the globally routed database. ROUTE_STEP selects one.
set step $::env(ROUTE_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

if {$step eq "global"} {
  load_database $build_dir/3_cts.odb
  set ::clock_tree_built 1
  read_constraints

  # GLOBAL ROUTE
  # The first detailed route (run 7) left most of its 43,000 violations after the first pass
  # on M2 (end-of-line keep-outs and shorts at pin access), then M3. Global routing leaves
  # more of those two layers free for the detailed router.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # REPAIR ON ROUTED PARASITICS
  # Slew and capacitance only. Timing repair on the global router's parasitics updates them
  # through the router after each change: on run 11, setup repair of the worst 5% took 80
  # minutes (-107.2 to -62.5 ps), and hold repair then went at about one endpoint a second
  # over some 15,000. The tree stage repairs setup on placement parasitics, and the ECO stage
  # repairs hold and setup on the extracted ones.
  if {![info exists ::env(SKIP_REPAIR)] || !$::env(SKIP_REPAIR)} {
    repair_design
  }

  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
  check_supplies

  write_db $build_dir/4_1_global_route.odb

  # REPORTS
  estimate_parasitics -global_routing
  report_stage
  exit
}

load_database $build_dir/4_1_global_route.odb

# DETAILED ROUTE
# The layers come from set_routing_layers in the database's settings. ROUTE_ITERATIONS
# ends the search early for a first measured layout; the router's default runs until clean.
set iterations {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -save_guide_updates \
  {*}$iterations \
  -verbose 1

write_db $build_dir/4_route.odb
