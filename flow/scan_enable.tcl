source [file join [file dirname [info script]] setup.tcl]

# Shift mode leaves scan_en free, so its transition from the port is timed there against the
# 10 ns clock. Every scan enable pin of a flop and every test pin of a clock gate must be an
# endpoint of a path from the port, with setup met at SS and hold at FF.
load_database $::env(SCAN_ENABLE_DATABASE)
set ::clock_tree_built [expr {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""}]
if {![info exists ::env(SCAN_ENABLE_SDC)] || $::env(SCAN_ENABLE_SDC) eq ""} {
  set ::env(SCAN_ENABLE_SDC) $flow_dir/$block_name/shift.sdc
}
set ::env(SDC) $::env(SCAN_ENABLE_SDC)
read_constraints
if {$::clock_tree_built} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SCAN_ENABLE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# SCAN ENABLE PINS
set block [ord::get_db_block]
set enable_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      incr enable_pins
    }
  }
}
if {$enable_pins == 0} {
  error "scan_enable: no scan enable pin in the design"
}

# PATHS FROM THE PORT
set source [get_ports scan_en]
set failed 0
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -from $source -path_delay $delay -corner $corner \
               -group_path_count [expr {2 * $enable_pins}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [llength $paths]
  if {$endpoints == 0} {
    puts "scan_enable: FAIL no timed path from scan_en at $corner ($delay)"
    incr failed
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  # Slack comes in the kit's time unit, ps
  set worst_ps [format %.1f $worst]
  report_checks -from $source -path_delay $delay -corner $corner -format full_clock_expanded
  puts "scan_enable: $delay at $corner, $endpoints of $enable_pins scan enable pins timed, worst slack $worst_ps ps"
  if {$endpoints < $enable_pins} {
    puts "scan_enable: FAIL [expr {$enable_pins - $endpoints}] scan enable pins without a timed path at $corner"
    incr failed
  }
  if {$worst < 0} {
    puts "scan_enable: FAIL negative $delay slack at $corner"
    incr failed
  }
}
if {$failed > 0} {
  error "scan_enable: $failed failures"
}
puts "scan_enable: pass"
