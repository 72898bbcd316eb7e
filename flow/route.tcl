# Global route, repair on routed estimates, antennas and detailed route
source flow/common.tcl
source flow/timing.tcl

load_libraries
read_db $::env(BUILD_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(SDC_FLOW) placement
apply_dont_use

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_macro_extension 2

# Global route
# A run with overflow stops here, since detailed routing would not close it.
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route

# Repair on routed estimates
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold $::env(ROUTE_HOLD_MARGIN)
# Hold-delay cells are weak drivers, so slew is repaired once more.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_legal
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route.congestion_repair.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage global_route_repair
report_corners global_route_repair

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
