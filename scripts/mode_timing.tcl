# Worst setup and hold of one mode at one corner on a routed level, read as
# sign-off reads it: one corner a session, the parasitics before and after
# the SDC, clocks propagated
source flow/common.tcl
source flow/timing.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) { read_liberty -corner $::env(TIMING_CORNER) $lib }
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(TIMING_SDC) $::env(TIMING_SPEF)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  puts "TIMING reference $clock $pin"
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "TIMING $check none"
    continue
  }
  set path [lindex $paths 0]
  puts [format "TIMING %s %.2f %s" $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -format full_clock_expanded > $::env(TIMING_OUT).setup.rpt
report_checks -path_delay min -format full_clock_expanded > $::env(TIMING_OUT).hold.rpt
