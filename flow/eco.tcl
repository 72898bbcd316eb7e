# Threshold-voltage ECO on the filled and extracted block
# Cells on the failing setup paths at SS are swapped for their SLVT twins,
# which have the same footprint and pins, so the routing and fill stay as
# they are. Hold at SS is checked after the swaps.
source flow/common.tcl
source flow/timing.tcl

set previous $::env(PREVIOUS)
set name $::env(STAGE)
# SS alone is loaded: with FF beside it, OpenSTA mixed the corners' latency
# up to the divider gates, and the top's worst setup path read 175 ps worse
# than one corner at a time (run T3).
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
read_db $::env(BUILD_DIR)/$previous.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(SDC_FLOW) $::env(BUILD_DIR)/$previous.spef
set block [ord::get_db_block]
set db [ord::get_db]

proc report_slow {name} {
  set values {}
  foreach value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                   [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
    lappend values [expr {$value * 1e12}]
  }
  puts [format "%s slow: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name {*}$values]
}
report_slow ${name}_before
set hold_before [sta::worst_slack_cmd min]

proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# A level may ask for setup slack to keep (FINAL_SETUP_MARGIN, in ps): the
# swaps then take every path under it, not only the failing ones.
set margin [expr {[info exists ::env(FINAL_SETUP_MARGIN)] ? $::env(FINAL_SETUP_MARGIN) : 0}]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack -corner slow -slack_max $margin]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
      set master [$inst getMaster]
      set twin [slvt_twin $master]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      dict set swapped [$inst getName] [$master getName]
      incr count
    }
  }
  puts [format "round %d: %d paths under %s ps, %d cells swapped to SLVT" $round [llength $paths] $margin $count]
  if {!$count} break
}
# Slew misses: the driver of each pin over its limit becomes SLVT
for {set round 1} {$round <= 3} {incr round} {
  tee -variable report { report_check_types -max_slew -violators }
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [$driver instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq ""} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  puts [format "slew round %d: %d drivers swapped to SLVT" $round $count]
  if {!$count} break
}
puts "swapped: [dict size $swapped] cells"
dict for {inst master} $swapped { puts "  $inst from $master" }

# A faster cell can only shorten hold paths. Any new hold miss at SS stops
# the run; a miss that was there before is left to the report. Hold at FF
# is judged by sign-off and the flat timing.
set hold_after [sta::worst_slack_cmd min]
if {$hold_after < 0 && $hold_after < $hold_before - 1e-13} {
  report_slow $name
  flow_error "the swaps leave a hold miss"
}

save_stage $name
write_def $::env(BUILD_DIR)/$name.def
write_verilog $::env(BUILD_DIR)/$name.v
file copy -force $::env(BUILD_DIR)/$previous.spef $::env(BUILD_DIR)/$name.spef
file copy -force $::env(BUILD_DIR)/$previous.insertion $::env(BUILD_DIR)/$name.insertion
report_slow $name
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GDS, as in the fill stage
set block_gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : ""}]
exec klayout -zz -r flow/stream_gds.py -rd design=$design -rd def_file=$::env(BUILD_DIR)/$name.def \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join [lmap lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {file normalize $lef}]] \
  -rd gds_files=[join $::env(GDS_LIBRARIES)] -rd block_gds_files=[join $block_gds] \
  -rd empty_cells=[join $::env(MACROS)] -rd out_file=$::env(BUILD_DIR)/$name.gds >@ stdout 2>@ stderr
