# One flat timing session: one mode at one corner, run by scripts/flat_timing.py

proc session_error {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set start [clock seconds]

# Libraries of the session's corner
if {[info commands suppress_msg] ne ""} { suppress_msg 1212 1111 }
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} { session_error "Liberty file $lib not found" }
  read_liberty $lib
}

# Netlists
# Cells without a timing view are allowed only as fill, decap or tap cells,
# because link_design turns every unknown master into a black box.
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} { session_error "netlist $netlist not found" }
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} { session_error "cannot link $::env(FLAT_TOP)" }
set leaves 0
set physical 0
set unresolved {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[get_property $inst liberty_cell] ne "NULL"} {
    incr leaves
    continue
  }
  set master [get_property $inst ref_name]
  set known 0
  foreach pattern $::env(FLAT_PHYSICAL) {
    if {[string match $pattern $master]} { set known 1 }
  }
  if {$known} {
    incr physical
  } else {
    dict lappend unresolved $master [get_full_name $inst]
  }
}
if {[dict size $unresolved]} {
  dict for {master insts} $unresolved {
    puts "FLAT ERROR no timing view or netlist for $master ([llength $insts] instances, such as [lindex $insts 0])"
  }
  exit 1
}
puts "FLAT cells $leaves $physical"

# Parasitics
# read_spef -path accepts a path that matches no instance without a word, so
# every instance is looked up first.
foreach spef [list $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {$spef ne "" && ![file readable $spef]} { session_error "SPEF $spef not found" }
}
read_spef $::env(FLAT_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  set found [get_cells -quiet $instance]
  if {![llength $found] || ![get_property $found is_hierarchical]} {
    session_error "no partition instance $instance in $::env(FLAT_TOP)"
  }
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# A driver without parasitics is harmless only where its net has no load,
# such as the dummy loads of the clock tree.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set floating 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
  if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    session_error "report_parasitic_annotation names $name, which is not found"
  }
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    lappend missing "$section $name"
  } else {
    incr floating
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  session_error "cannot read the output of report_parasitic_annotation"
}
puts "FLAT parasitics [llength $missing] $floating"
foreach item [lrange $missing 0 9] { puts "FLAT unannotated $item" }

# Constraints
# The SDC places its port delays at the registers' mean clock arrival, which
# needs the propagated tree.
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $::env(FLAT_SDC) }
puts -nonewline $messages
set bad [lsearch -all -inline -regexp [split $messages "\n"] {^\[?(Warning|WARNING|Error|ERROR)}]
if {[llength $bad]} { session_error "[llength $bad] warnings while reading $::env(FLAT_SDC)" }
set_propagated_clock [all_clocks]
# A set_load after the parasitics is timed wrongly until they are read again.
read_spef $::env(FLAT_SPEF)
foreach instance $::env(FLAT_INSTANCES) { read_spef -path $instance $::env(FLAT_BLOCK_SPEF) }
set names {}
foreach clock [all_clocks] { lappend names [get_full_name $clock] }
puts "FLAT clocks [lsort $names]"

# Slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    puts "FLAT slack $check none"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  puts "FLAT slack $check [picoseconds $worst] [picoseconds $total] [sta::endpoint_violation_count $side]"
}
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
  foreach line [lrange [split [string trim $unconstrained] "\n"] 1 10] { puts "FLAT unconstrained_endpoint [string trim $line]" }
} elseif {[string trim $unconstrained] eq ""} {
  set count 0
} else {
  session_error "cannot read the output of check_setup: [lindex [split $unconstrained "\n"] 0]"
}
puts "FLAT unconstrained $count"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(FLAT_REPORT).hold.rpt

# Clock arrivals
# Every register clock pin with its arrival, midway between early and late,
# then every pair of flops that a path between two clocks joins. A capture
# pin that drives a clock is a clock gate whose enable crosses, and it is
# written as such rather than left out.
if {$::env(FLAT_CLOCK_DATA) ne ""} {
  set out [open $::env(FLAT_CLOCK_DATA) w]
  puts $out "corner $::env(FLAT_CORNER)"
  set leaf_count 0
  dict for {name pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      foreach {corner seconds} $corners break
      puts $out "leaf $name [get_full_name $pin] [picoseconds $seconds]"
      incr leaf_count
    }
  }
  foreach {launch capture} $::env(FLAT_CROSSINGS) {
    set captures {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_output_delay]} continue
        dict set captures [$path_end pin] [[$path_end target_clk_path] pin]
      }
    }

    # Launch flops from each endpoint's fan-in
    # Enumerating paths misses launch flops behind wide cones (run T10 found
    # 1794 of the 6524 clk_half to clk_qtr pairs at 64 paths an endpoint), so
    # the fan-in is traced instead, through the arcs that case analysis
    # leaves enabled.
    set pairs {}
    dict for {endpoint capture_pin} $captures {
      foreach launch_pin [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        if {[$launch_pin is_top_level_port]} continue
        set clocks {}
        foreach clock [get_property $launch_pin clocks] { lappend clocks [get_full_name $clock] }
        if {$launch in $clocks} { dict set pairs [list $launch_pin $capture_pin] 1 }
      }
    }
    foreach pair [dict keys $pairs] {
      set times {}
      set kind register
      foreach pin $pair clock [list $launch $capture] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
          set edge rise
          if {$clock eq $capture} { set kind gate }
        }
        set arrival [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrival $clock]} {
          session_error "no $clock arrival at [get_full_name $pin]"
        }
        lappend times [picoseconds [lindex [dict get $arrival $clock] 1]]
      }
      puts $out "crossing $launch $capture [get_full_name [lindex $pair 0]] [get_full_name [lindex $pair 1]] [join $times] $kind"
    }
    puts $out "searched $launch $capture [dict size $pairs]"
    puts "FLAT crossing $launch $capture [dict size $pairs] [dict size $captures]"
  }
  puts $out "end $leaf_count"
  close $out
}

puts "FLAT done [expr {[clock seconds] - $start}]"
