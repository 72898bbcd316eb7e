# Clock tree for clk_core, then setup and hold repair on the propagated clock
source flow/common.tcl
source flow/timing.tcl

load_stage place
apply_dont_use

# The platform estimates clock wires at 51 ohm/um, while M5, where the tree
# is routed, has 19. The estimate is taken from M5 so that the tree is not
# built for almost three times its real wire resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Clock tree
# The tree builder stops on two clocks at one pin (CTS-0114), so scan_clk is
# taken off for the build and comes back with the SDC below. The tree is
# built without a non-default rule, because timing repair on a tree with one
# stops with ODB-0445.
delete_clock [get_clocks scan_clk]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none
detailed_placement

# Port delays follow the built tree
# The SDC is read again with the tree in place, so that every port delay
# counts from the mean clock arrival at the registers.
read_timing $::env(SDC_FLOW) placement
report_stage cts_tree
report_corners cts_tree
report_insertion
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Timing repair
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN)
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_legal
connect_supplies

estimate_parasitics -placement
save_stage cts
check_constrained
report_stage cts
report_corners cts
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_insertion
report_clock_slew

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr buffers }
}
puts "clock buffers: $buffers"
write_def $::env(BUILD_DIR)/cts.def
