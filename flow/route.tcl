source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl

# Global routing with the latency balance, the repair on the router's parasitics and detailed
# routing run in three sessions, so that a change to a later one restarts from the database of
# the one before. ROUTE_STEP selects one (global, repair or detail).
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
  report_tns -digits 1

  # LATENCY BALANCE ON THE ROUTER'S PARASITICS
  # The tree stage balances its groups on placement parasitics, which the routes do not keep: on
  # run 17 the groups' mean arrivals lay within 26 ps of each other after the tree stage and
  # spread from 492 to 616 ps at global route, with the free clock's registers earliest, since
  # the gated branches carry the longer wires. The same balance runs again here, with the
  # router's parasitics and an incremental route after each round.
  set pad_prefix clkbuf_route_pad
  set balance_update {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  global_route -start_incremental
  source $flow_dir/$block_name/clock_balance.tcl
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  source $flow_dir/clock_report.tcl
  write_db $build_dir/4_1_balance.odb
  exit
}

# One incremental route of what a pass has added, resized or moved. Such a route may end
# congested (GRT-0116): on run 25 the route after the second setup pass did so four times,
# although that pass had inserted 27 buffers and resized 62 cells, and a full route of the same
# placement then ended with no overflow after 9 extra iterations. The incremental router
# reroutes only the nets that a pass touched, with few extra iterations, so it cannot move the
# other nets out of a crowded cell. The congested database is kept under another name, and the
# design is routed again in full with the global stage's layer adjustments and extra
# iterations. If that route also ends congested, the stage fails, so that no detailed route
# starts on overflow.
proc end_route {} {
  global build_dir report_dir
  if {[catch {global_route -end_incremental} message]} {
    puts "Warning: an incremental route of the repair ends with overflow ($message); routing again in full"
    write_db $build_dir/4_1_global_route_congested.odb
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    if {[catch {global_route -congestion_iterations 50 -verbose \
                  -congestion_report_file $report_dir/congestion_repair_full.rpt} message]} {
      puts "Error: the full route after it also ends with overflow ($message), see $report_dir/congestion_repair_full.rpt"
      exit 1
    }
  }
}

proc route_again {} {
  global_route -start_incremental
  detailed_placement
  end_route
}

# Setup and hold on the router's parasitics
proc report_routed {} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Each setup pass is bounded, so that endpoints that no move improves cannot hold the stage.
proc setup_pass {} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 3000 -verbose
}

# The hold passes may use the hold cells and see the scan enable free, so that shift paths get
# their hold cells with the rest, and they keep 30 ps of setup. With none, on run 20, they put
# hold cells on input and address segments that setup-critical paths share (mw_valid into the
# motion bank gate's enable, shp_valid into csr.shapes_q, the lanes' collocated address into its
# bank), and the incremental route after the last pass took those paths from 0 to -116.1 ps.
proc hold_pass {} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 12 -setup_margin 30 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
}

if {$step eq "repair"} {
  load_database $build_dir/4_1_balance.odb
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # REPAIR ON ROUTED PARASITICS
  # The router's wires are far longer than the placement's estimate where the lanes' logic
  # fills the channels between the SRAMs (run 17: a 30 um net of lane 0's list builder routed
  # in 73.5 um, 12.5 fF of wire against 5.3 fF), so the tree stage's repair leaves those paths
  # short. Setup and hold are repaired here on the router's parasitics, which read within a
  # few ps of extraction on run 16 (setup -212.6 ps against -208.4, hold -49.5 against -60.2),
  # so that the detailed route draws the final netlist and no ECO stage is needed. The hold
  # margin covers run 16's 10.7 ps between the two. With 15 ps, on run 17, it took 7,613 endpoints
  # and more than 40 minutes.
  if {![info exists ::env(SKIP_REPAIR)] || !$::env(SKIP_REPAIR)} {
    repair_design -slew_margin 20 -cap_margin 10
    route_again

    # USEFUL SKEW AT CLOCK GATES
    # Run 19's worst extracted paths ended at clock gate enables (lane 2's list entry gates, the
    # source and motion bank gates), which met here or missed by up to 56 ps. On run 20 the setup
    # repair spent 13 minutes on lane 2's entry gate enables at -89.9 ps without a gain, since
    # sizing cannot win back the gate's clock lead (228 ps on lane 0's). Gates whose enable has
    # less than 30 ps are moved later within their branch's launch and hold slack, before the
    # setup repair, and before the hold repair takes that hold slack up.
    estimate_parasitics -global_routing
    set skew_select 30
    set skew_target 30
    set skew_prefix route_skew
    global_route -start_incremental
    source $flow_dir/$block_name/gate_skew.tcl
    detailed_placement
    end_route
    report_routed

    setup_pass
    route_again
    hold_pass

    # The hold cells' own wires cost setup that the resizer's estimate misses: on run 17, after
    # the incremental route that placed them, the worst setup slack read -86.9 ps against -31.1
    # before. Setup is repaired once more on the rerouted nets.
    route_again
    estimate_parasitics -global_routing
    setup_pass

    # The second setup repair reopened hold on run 19 (scan inputs of lane 1's list builder,
    # -38.9 ps at sign-off), and sign-off read 29 pins over the slew limit at FF. A last hold
    # pass, which keeps setup, and a slew and capacitance pass close the sequence.
    route_again
    estimate_parasitics -global_routing
    hold_pass
    repair_design -slew_margin 20 -cap_margin 10
  }

  global_route -start_incremental
  detailed_placement
  optimize_mirroring

  # PASSES ON THE LAST ROUTE
  # On run 22 every setup pass met on the router's figures, and the incremental route after the
  # last hold and slew passes took lane 0's history copies to -104.3 ps, which extraction then
  # read within 1 ps. In a replay of the stage from its second setup pass, the capture clock of
  # those registers (the list builder's setup gate) read 640.2 ps before that route and 471.1 ps
  # after it; why the figure before the route was that far off was not found. A setup pass on
  # that route, its route, a hold pass that keeps 30 ps of setup and its route took the replay
  # from -124.5 to -26.1 ps, with hold from -31.2 to -19.8 ps (run 23: -14.8 ps and -25.4 ps).
  if {![info exists ::env(SKIP_REPAIR)] || !$::env(SKIP_REPAIR)} {
    end_route
    report_routed
    setup_pass
    route_again
    estimate_parasitics -global_routing
    hold_pass
    global_route -start_incremental
    detailed_placement
  }
  check_placement -verbose

  end_route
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
