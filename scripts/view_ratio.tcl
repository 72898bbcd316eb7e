# Shortest against longest nominal path to each partition output, one corner
# a session. A partition's timing view holds one arc a clock edge and
# output: the nominal longest path from its clock pin. The top's early
# derate on a partition must cover the shortest path as well, so this
# measures, on the routed partition in the view's own constraints, the
# arrival of the shortest and of the longest path at every output with the
# derates set to 1. scripts/view_ratio.py judges the top's derate by it.
# Inputs (environment): VR_CORNER, VR_LIBS, VR_ODB, VR_SPEF, VR_SDC, VR_OUT
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(VR_LIBS) { read_liberty $lib }
read_db $::env(VR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# As flow/abstract.tcl writes the views: no port driver, parasitics read
# before and after the constraints, the built tree propagated.
set ::timing_view 1
read_spef $::env(VR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VR_SPEF)
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}

set out [open $::env(VR_OUT).tmp w]
puts $out "# corner $::env(VR_CORNER): output clock longest_ps shortest_ps (scripts/view_ratio.tcl)"
set count 0
foreach port [get_ports -filter "direction == output"] {
  set row [list [get_full_name $port]]
  set clock -
  foreach delay {max min} {
    set paths [find_timing_paths -to $port -path_delay $delay]
    if {![llength $paths]} {
      lappend row NA
      continue
    }
    set path [lindex $paths 0]
    if {$delay eq "max"} {
      set start [get_property $path startpoint_clock]
      if {$start ne ""} { set clock [get_full_name $start] }
    }
    set points [get_property $path points]
    lappend row [format %.3f [get_property [lindex $points end] arrival]]
  }
  puts $out [join [linsert $row 1 $clock] " "]
  incr count
}
close $out
file rename -force $::env(VR_OUT).tmp $::env(VR_OUT)
puts "view ratio $::env(VR_CORNER): $count outputs written to $::env(VR_OUT)"
