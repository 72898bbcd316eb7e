# Fill, extraction, final timing and the hand-off files of the routed block
source flow/common.tcl
source flow/timing.tcl

load_libraries
read_db $::env(BUILD_DIR)/$::env(PREVIOUS).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set stage_name $::env(STAGE)
set block [ord::get_db_block]

# Fill
# Every free site gets a filler or a decap, so that the rows and wells are
# continuous in the GDS.
filler_placement $::env(FILL_CELLS)
check_legal
connect_supplies

save_stage $stage_name
write_def $::env(BUILD_DIR)/$stage_name.def
write_verilog $::env(BUILD_DIR)/$stage_name.v

# Extraction
# The kit has one set of extraction rules, and the SPEF is read for each
# corner so that both see it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/$stage_name.spef
read_timing $::env(SDC_FLOW) $::env(BUILD_DIR)/$stage_name.spef {slow fast}

report_stage $stage_name
report_corners $stage_name
report_insertion
report_clock_slew

# Mean insertion of each clock at each corner, from the block pin. The top
# balances its feed to a partition against this file.
# The top drives a partition's clock pin from a buffer beside it, which
# gives a sharper edge than the SDC's port driver (29 ps less at SS), so the
# insertion is measured behind that buffer.
if {[info exists ::env(PARTITION_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell $::env(PARTITION_CLOCK_DRIVER) -pin Y [get_ports clk_core]
}
set insertion [open $::env(BUILD_DIR)/$stage_name.insertion w]
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e12}] }
    }
    if {[llength $values]} {
      puts $insertion [format "%s %s %.1f" $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}
close $insertion
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Cell counts
set physical {}
foreach pattern [concat $::env(FILL_CELLS) [list $::env(TAP_CELL)]] { lappend physical $pattern }
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts physical
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock_buffers
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
puts "cells: $counts"
puts [format "standard cell area without fill and taps: %.1f um2" [expr {[rsz::design_area] * 1e12}]]

# GDS
# The cells stay instances of the kit's own layouts. KLayout is given the
# LEF files by absolute path, since the platform's layer file names them
# relative to the DEF.
set block_gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : ""}]
exec klayout -zz -r flow/stream_gds.py -rd design=$design -rd def_file=$::env(BUILD_DIR)/$stage_name.def \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join [lmap lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {file normalize $lef}]] \
  -rd gds_files=[join $::env(GDS_LIBRARIES)] -rd block_gds_files=[join $block_gds] \
  -rd empty_cells=[join $::env(MACROS)] -rd out_file=$::env(BUILD_DIR)/$stage_name.gds >@ stdout 2>@ stderr
