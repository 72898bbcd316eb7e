# Clock insertion, skew and crossing skew of one top stage at one corner,
# the partitions by their timing views: a partition's registers are placed
# at its clock pin's arrival plus its own mean insertion (final.insertion)
source flow/common.tcl
source flow/timing.tcl

proc stage_error {message} {
  puts "STAGE ERROR $message"
  exit 1
}

set corner $::env(CLOCKS_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach lib $::env(CLOCKS_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(CLOCKS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(CLOCKS_PARASITICS)
if {$parasitics eq "placement"} { set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER) }
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $::env(CLOCKS_SPEF_OUT)
  write_spef $parasitics
}
read_timing $::env(CLOCKS_SDC) $parasitics

set partition_tree ""
set insertion [open $::env(PARTITION_INSERTION)]
foreach line [split [read $insertion] "\n"] {
  if {[regexp "^clk_core $corner (\[0-9.\]+)\$" $line -> value]} { set partition_tree $value }
}
close $insertion
if {$partition_tree eq ""} { stage_error "no clk_core $corner insertion in $::env(PARTITION_INSERTION)" }

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Arrival of a register clock pin, or of a partition's registers behind its pin
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { set edge rise }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times $clock]} { return "" }
  set value [ps [lindex [dict get $times $clock] 1]]
  if {[[[$pin instance] cell] name] eq $::env(PARTITION_BLOCK)} { set value [expr {$value + $::partition_tree}] }
  return $value
}

# Insertion and skew by clock
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_BLOCK)} continue
  set pin [sta::find_pin [$inst getName]/clk_core]
  if {$pin eq "NULL"} { stage_error "no clock pin on [$inst getName]" }
  lappend partition_pins $pin
}
if {![llength $partition_pins]} { stage_error "no $::env(PARTITION_BLOCK) instance" }
dict for {clock pins} [::clock_arrival::latencies [list $::env(PARTITION_BLOCK)]] {
  if {$clock ni {clk_core clk_half clk_qtr}} continue
  set values {}
  dict for {pin corners} $pins { lappend values [ps [lindex $corners 1]] }
  if {$clock eq "clk_core"} {
    foreach pin $partition_pins { lappend values [arrival $pin clk_core] }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "CLOCKS insertion %s %d %.1f %.1f %.1f skew %.1f" $clock [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# Crossing flops
# Capture registers and clock gates of one clock whose data or enable comes
# from a register or a partition of another, found from each endpoint's
# fan-in as in the flat timing.
foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
  set captures {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$path_end is_output_delay]} continue
      dict set captures [$path_end pin] [[$path_end target_clk_path] pin]
    }
  }
  set worst 0.0
  set where ""
  set count 0
  dict for {endpoint capture_pin} $captures {
    set capture_time [arrival $capture_pin $capture]
    if {$capture_time eq ""} { stage_error "no $capture arrival at [get_full_name $capture_pin]" }
    foreach launch_pin [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      if {[$launch_pin is_top_level_port]} continue
      set launch_time [arrival $launch_pin $launch]
      if {$launch_time eq ""} continue
      incr count
      set skew [expr {abs($capture_time - $launch_time)}]
      if {$skew > $worst} {
        set worst $skew
        set where "[get_full_name $launch_pin] [format %.1f $launch_time] to [get_full_name $capture_pin] [format %.1f $capture_time]"
      }
    }
  }
  puts [format "CLOCKS crossing %s %s %d %.1f %s" $launch $capture $count $worst $where]
}
puts "CLOCKS done"
