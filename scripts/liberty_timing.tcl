# Boundary timing of a routed level at one corner, read by scripts/check_liberty.py

proc session_error {message} {
  puts "LIBERTY ERROR $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set start [clock seconds]
set_thread_count $::env(LT_THREADS)

# Libraries of the corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(LT_LIBS) {
  if {![file readable $lib]} { session_error "Liberty file $lib not found" }
  read_liberty $lib
}

# Layout, parasitics and constraints
# The parasitics go in before the SDC, because its port delays are placed at
# the register nearest the mean clock arrival, and again after it, because a
# set_load read after them is timed wrongly until then. The SDC is read with
# timing_view set, as the views are written, so that both sides see the same
# port environment.
foreach file [list $::env(LT_DB) $::env(LT_SPEF) $::env(LT_SDC)] {
  if {![file readable $file]} { session_error "$file not found" }
}
read_db $::env(LT_DB)
read_spef $::env(LT_SPEF)
set ::clock_tree_built 1
set ::timing_view 1
tee -variable messages [list read_sdc $::env(LT_SDC)]
set bad [lsearch -all -inline -regexp [split $messages "\n"] {^\[?(WARNING|ERROR)}]
if {[llength $bad]} { session_error "[llength $bad] warnings while reading $::env(LT_SDC): [lindex $bad 0]" }
set_propagated_clock [all_clocks]
read_spef $::env(LT_SPEF)

puts "LIBERTY loaded in [expr {[clock seconds] - $start}] s"
set out [open $::env(LT_TABLE) w]
fconfigure $out -buffering line
puts $out "corner $::env(LT_CORNER)"

# Clock ports and the macros that paths may pass
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne "" && [get_full_name $source] ni $clock_ports} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set macro_masters {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram_* $master] || $master eq $::env(LT_BLOCK)} { dict set macro_masters [get_full_name $inst] $master }
}

# A clock whose source is an inner pin, such as a divider gate, has no pin
# in a timing model, so it is named with its own name.
proc clock_port {clock} {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in $::clock_ports} { return [get_full_name $source] }
  }
  return "[get_name $clock]@inner"
}

# Macros that the data path or its end touches, such as an SRAM with only a
# typical view
proc macros_on {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $::macro_masters $inst]} {
      set master [dict get $::macro_masters $inst]
      if {$master ni $found} { lappend found $master }
    }
  }
  return [expr {[llength $found] ? [join $found ,] : "-"}]
}

# Port selection
# The same ports are compared at every corner, so they are chosen once, at
# the slow corner: the two data inputs and the two outputs with the least
# setup slack, the input with the least hold slack, and every clock port.
set selection $::env(LT_PORTS)
if {$selection eq ""} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::env(LT_ASYNC)} { lappend inputs $port }
  }
  foreach {kind side count} {setup max 2 hold min 1 output max 2} {
    set ranked {}
    foreach port [expr {$kind eq "output" ? [all_outputs] : $inputs}] {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend ranked [list $slack [get_full_name $port]]
      }
    }
    set taken 0
    foreach entry [lsort -real -index 0 $ranked] {
      set port [lindex $entry 1]
      if {$taken == $count || [lsearch -exact $selection $port] >= 0} continue
      lappend selection $kind $port
      puts $out "select $kind $port [format %.2f [lindex $entry 0]]"
      incr taken
    }
    if {$taken < $count} { session_error "only $taken $kind ports with a constrained path" }
    puts "LIBERTY $kind ports chosen at [expr {[clock seconds] - $start}] s"
  }
  foreach port $clock_ports {
    lappend selection clock $port
    puts $out "select clock $port"
  }
} else {
  foreach {kind port} $selection { puts $out "select $kind $port" }
}

# Net capacitance at a port, and the external load on an output
proc port_net_report {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { session_error "no port $port in the layout" }
  sta::with_output_to_variable text [list report_net [[$bterm getNet] getName]]
  return $text
}

proc total_capacitance {port} {
  set text [port_net_report $port]
  if {![regexp {Total capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> cap]} { session_error "no capacitance for $port" }
  return $cap
}

proc external_load {port} {
  set text [port_net_report $port]
  set pattern [string map {[ \\[ ] \\]} $port]
  if {![regexp -line "^ $pattern output port pin (\[0-9.\]+)" $text -> cap]} { return 0.0 }
  return $cap
}

# Boundary arcs
# Each value is referenced to the port and the clock pin as a timing model
# counts it: data delay from the port, clock latency from the clock pin, and
# the register's own check, without port delays or clock uncertainty.
proc report_arcs {derate} {
  foreach {kind port} $::selection {
    puts "LIBERTY $derate $kind $port at [expr {[clock seconds] - $::start}] s"
    foreach edge {rise fall} {
      switch $kind {
        setup - hold {
          set side [expr {$kind eq "setup" ? "max" : "min"}]
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
            -group_path_count 20 -endpoint_path_count 1]
          set worst {}
          foreach end $ends {
            if {[$end is_unconstrained] || ![$end is_check]} continue
            set data [$end path]
            set capture [$end target_clk_path]
            set data_delay [expr {[$data arrival] - [[$data start_path] arrival]}]
            # The capture clock path of a clock generated inside the level
            # starts at its generator with the source latency up to it as its
            # arrival, so the latency is counted from the clock edge, which
            # takes it in, as the timing model does from the port.
            set latency [expr {[$capture arrival] - [[$end target_clk_edge] time]}]
            set value [expr {$kind eq "setup" ? $data_delay - $latency + [$end margin] : $latency - $data_delay + [$end margin]}]
            set clock [clock_port [$end target_clk]]
            if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
              dict set worst $clock [list $value [get_full_name [$end pin]] [macros_on [concat [$data pins] [$end pin]]]]
            }
          }
          dict for {clock entry} $worst {
            lassign $entry value endpoint macros
            puts $::out "arc $port $kind $edge $derate [picoseconds $value] $clock $endpoint $macros"
          }
        }
        output {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
            -group_path_count 20 -endpoint_path_count 1]
          foreach end $ends {
            if {[$end is_unconstrained]} continue
            # Every launching clock rises at time 0, so the arrival at the
            # port is the clock-to-output time.
            set data [$end path]
            set start [[$data start_path] pin]
            puts $::out "arc $port clock_to_output $edge $derate [picoseconds [$data arrival]]\
              [clock_port [$end target_clk]] [get_full_name $start] [macros_on [$data pins]]"
          }
        }
      }
    }
  }
}

# Clock tree paths
# A timing model's minimum and maximum clock tree path of a clock pin are the
# earliest and the latest arrival at a register behind it. They are read here
# at every register clock pin, clock gates left out as in the port budgets'
# measure, for the port's own clock and every clock generated from it that
# the views are written with as that port (LT_ALIASES). A generated clock's
# arrival includes its source latency, so each counts from the port.
# report_clock_latency was not used: it gave scan_clk a latest path of 3.3 ns
# at SS that no register's clock path shows.
proc report_clock_tree {derate} {
  # {port {port clock {clocks whose registers count}}}
  set related {}
  foreach clock [all_clocks] {
    set port [clock_port $clock]
    if {$port in $::clock_ports} { dict set related $port [get_name $clock] [list [get_name $clock]] }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $::env(LT_ALIASES) $name]} continue
    set port [dict get $::env(LT_ALIASES) $name]
    if {![dict exists $related $port]} { session_error "$name is written as $port, which is no clock port" }
    dict for {port_clock clocks} [dict get $related $port] {
      dict set related $port $port_clock [concat $clocks [list $name]]
    }
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
        # Only the upright edge, as a register of that edge sees the clock
        if {[lindex $key 2] ne $edge} continue
        set clock [lindex $key 0]
        if {$side eq "min" && (![dict exists $early $clock] || $seconds < [dict get $early $clock])} {
          dict set early $clock $seconds
        }
        if {$side eq "max" && (![dict exists $late $clock] || $seconds > [dict get $late $clock])} {
          dict set late $clock $seconds
        }
      }
    }
  }
  dict for {port groups} $related {
    dict for {port_clock clocks} $groups {
      set mins {}
      set maxes {}
      foreach clock $clocks {
        if {[dict exists $early $clock]} { lappend mins [dict get $early $clock]; lappend maxes [dict get $late $clock] }
      }
      if {![llength $mins]} { session_error "no register arrival for the clocks of $port ($clocks)" }
      puts $::out "tree $port $port_clock $derate [picoseconds [tcl::mathfunc::min {*}$mins]] [picoseconds [tcl::mathfunc::max {*}$maxes]]"
    }
  }
}

# A filtered search from one port ran for minutes on the top unless the whole
# design had been timed first, so each pass starts with a full update.
sta::with_output_to_variable unused {report_worst_slack -max}
report_arcs ocv
report_clock_tree ocv
puts "LIBERTY arcs with derates at [expr {[clock seconds] - $start}] s"

# The timing model is written with the derates set aside, so the values that
# are compared with it come from a second pass without them.
unset_timing_derate
sta::with_output_to_variable unused {report_worst_slack -max}
report_arcs nominal
report_clock_tree nominal

foreach {kind port} $selection {
  if {$kind eq "output"} {
    puts $out "load $port [external_load $port]"
  } else {
    puts $out "capacitance $port [total_capacitance $port]"
  }
}
puts $out "end"
close $out
