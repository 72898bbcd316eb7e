# Top global route, repair on routed estimates, antennas and detailed route
source flow/common.tcl
source flow/timing.tcl

# SS alone is loaded, because with FF beside it OpenSTA gives the divided
# clocks the slow latency up to their gates. Hold at FF was repaired on the
# tree with its margin, and the routed result is judged one corner at a time.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
read_db $::env(BUILD_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(SDC_FLOW) placement
apply_dont_use

proc report_slow {name} {
  set values {}
  foreach value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                   [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
    lappend values [expr {$value * 1e12}]
  }
  puts [format "%s slow: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name {*}$values]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.hold.rpt
}

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_macro_extension 2

# Global route
# A run with overflow stops here, since detailed routing would not close it.
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slow global_route

# Repair on routed estimates
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Nets from a pin straight into a partition take no hold buffers, which
# would sit in the logic strip with their wires over the partitions.
set direct {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend direct [$net getName] }
  }
}
set direct [lsort -unique $direct]
set_dont_touch [get_nets $direct]
repair_hold $::env(ROUTE_HOLD_MARGIN)
unset_dont_touch [get_nets $direct]
detailed_placement
check_legal
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route.congestion_repair.rpt
connect_supplies
estimate_parasitics -global_routing
report_slow global_route_repair

# Antennas
# The kit states no antenna rules, so this is normally a report of none.
tee -variable antennas { check_antennas }
if {![regexp {Found 0 net violations} $antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas
}

# Detailed route
detailed_route -output_drc $::env(BUILD_DIR)/route.drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

save_stage route
check_antennas
if {$violations > 0} { flow_error "$violations routing violations remain" }
