# Worst hold path through every hold cell of a routed level at one corner,
# as one CSV row a cell, for scripts/hold_classes.py
source flow/common.tcl
source flow/timing.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
set corner $::env(HOLD_CORNER)
define_corners $corner
foreach lib $::env(HOLD_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(HOLD_SDC) $::env(HOLD_SPEF)
sta::set_analysis_type_cmd on_chip_variation

set block [ord::get_db_block]
set macros $::env(HOLD_MACROS)

proc ps {value} { format %.2f [expr {$value * 1e12}] }

# Clock net at a register's clock pin, or the kind of a pin without one
proc pin_place {pin} {
  if {[get_property $pin is_port]} { return port }
  set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$db_inst getMaster] getName]
  if {$master in $::macros} { return macro:$master }
  foreach iterm [$db_inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return logic
}

# Early clock arrival at the register that launches a path, zero at a port
proc launch_latency {start clock} {
  if {[get_property $start is_port]} { return 0.0 }
  set clock_pin [sta::find_pin "[get_full_name [get_cells -of_objects $start]]/CLK"]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} { return 0.0 }
  set vertex [lindex [$clock_pin vertices] 0]
  set key [list $clock $::corner rise]
  set found [::clock_arrival::edges $vertex rise min]
  if {![dict exists $found $key]} { flow_error "no $clock arrival at [get_full_name $clock_pin]" }
  return [dict get $found $key]
}

# Pins that a hold cell delays: its loads, seen through the hold cells,
# buffers and inverters that follow it. The worst path is looked up by its
# end, because a search through some pins of the top (those that select a
# clock) does not end. Where the loads are no timing endpoints, a level
# without such pins (HOLD_THROUGH=1) searches through the cell instead.
proc repaired_pins {inst} {
  set pins {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {$master in $::env(HOLD_CELLS) || [string match BUF* $master] || [string match INV* $master]} {
          lappend cells $next
        } else {
          lappend pins [sta::find_pin [$load getName]]
        }
      }
      foreach bterm [$net getBTerms] { lappend pins [get_ports [$bterm getName]] }
    }
  }
  if {![llength $pins]} { flow_error "hold cell [$inst getName] drives no pin" }
  return $pins
}

set out [open $::env(HOLD_OUT) w]
puts $out "cell,corner,slack,arrival,hold_delay,launch,clock_skew,capture,required,library_hold,start,end,start_clock,end_clock,start_net,end_net"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HOLD_CELLS)} continue
  set name [$inst getName]
  set ends [find_timing_paths -to [repaired_pins $inst] -path_delay min -sort_by_slack]
  if {![llength $ends] && $::env(HOLD_THROUGH)} {
    set ends [find_timing_paths -through [get_pins $name/A] -path_delay min -sort_by_slack]
  }
  if {![llength $ends]} {
    puts $out "$name,$corner,,,,,,,,,,,,,"
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]

  # Delay through the hold cells on the path, wires into them included
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set arrival [$point arrival]
    set pin [$point pin]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set db_cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$db_cell getMaster] getName] in $::env(HOLD_CELLS)} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }

  set start [get_property $end startpoint]
  set start_clock [get_name [get_property $end startpoint_clock]]
  set finish [get_property $end endpoint]
  set row [list $name $corner [ps [$end slack]] [ps [$end data_arrival_time]] [ps $hold_delay] \
    [ps [launch_latency $start $start_clock]] [ps [$end clk_skew]] [ps [$end target_clk_delay]] [ps [$end data_required_time]] [ps [$end margin]] \
    [get_full_name $start] [get_full_name $finish] \
    [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
    [pin_place $start] [pin_place $finish]]
  puts $out [join $row ,]
  incr count
}
close $out
puts "hold classes $corner: $count cells"
