# Partition views for the top: abstract LEF and one timing view a corner
source flow/common.tcl

# Each corner is written in a session of its own, because with both corners
# loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
# The SRAM views are typical only; a partition has a view for each corner.
set block_libs [lmap lib $::env(BLOCK_SLOW_LIBS) {string map [list _slow.lib _$corner.lib] $lib}]
foreach lib [concat $libs $::env(MACRO_LIBS) $block_libs] { read_liberty $lib }
read_db $::env(BUILD_DIR)/$::env(PREVIOUS).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view is written without the port driver, which write_timing_model
# would count into every arc.
set ::timing_view 1

# The routed partition is timed on its extracted parasitics and its built
# tree, and its views go to views/. The placed one keeps ideal clocks and
# estimated wires.
# A level whose ports meet clocks generated inside it names constraints of
# its own for its views (VIEW_SDC).
set routed [expr {$::env(PREVIOUS) eq "final"}]
if {$routed} {
  set sdc [expr {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne "" ? $::env(VIEW_SDC) : $::env(SDC_FLOW)}]
  # Parasitics before and after the SDC, as in flow/timing.tcl's read_timing
  read_spef $::env(BUILD_DIR)/final.spef
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BUILD_DIR)/final.spef
  set out $::env(BUILD_DIR)/views
  file mkdir $out
} else {
  read_constraints $::env(SDC_FLOW)
  estimate_parasitics -placement
  set out $::env(BUILD_DIR)
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
