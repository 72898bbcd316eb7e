# Late clk_core leaves of the top, on the filled and extracted block
# The tree stage splits a leaf net whose slew is too high between two new
# buffers below the leaf buffer, which puts one more stage ahead of those
# registers (run C8: 30 registers of g_port[2].u_link at up to 604.9 ps at
# SS in the flat design, against the 600 ps insertion limit, and 100.5 ps of
# clk_core skew). The drivers of registers later than CLOCK_LATE_LIMIT are
# swapped for their SLVT twins, which have the same footprint and pins, so
# the routing and fill stay as they are. Where a driver is SLVT already, its
# own driver is taken next.
source flow/common.tcl
source flow/timing.tcl

set previous $::env(PREVIOUS)
set name $::env(STAGE)
set limit $::env(CLOCK_LATE_LIMIT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
read_db $::env(BUILD_DIR)/$previous.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing $::env(SDC_FLOW) $::env(BUILD_DIR)/$previous.spef
set block [ord::get_db_block]

proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# The top's own clk_core registers over the limit at SS, and the latest
proc late_registers {limit} {
  set late {}
  set worst 0.0
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getName] in [concat $::env(MACROS) $::env(PARTITION_BLOCK)]} continue
      set value [expr {[dict get $corners slow] * 1e12}]
      set worst [expr {max($worst, $value)}]
      if {$value > $limit} { lappend late $iterm }
    }
  }
  return [list $late $worst]
}

lassign [late_registers $limit] late worst
puts [format "clk_core registers over %s ps at SS: %d, latest %.1f ps" $limit [llength $late] $worst]
set swapped {}
for {set round 1} {$round <= 3 && [llength $late]} {incr round} {
  # One level a round: a register whose path has a driver swapped in this
  # round waits for the next timing.
  set count 0
  set this_round {}
  foreach iterm $late {
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && ![dict exists $this_round [$driver getName]] && [slvt_twin [$driver getMaster]] eq ""} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
    }
    if {$driver eq "" || [dict exists $this_round [$driver getName]]} continue
    dict set this_round [$driver getName] 1
    dict set swapped [$driver getName] [[$driver getMaster] getName]
    $driver swapMaster [slvt_twin [$driver getMaster]]
    incr count
  }
  lassign [late_registers $limit] late worst
  puts [format "round %d: %d clock drivers swapped to SLVT, %d registers over %s ps, latest %.1f ps" \
    $round $count [llength $late] $limit $worst]
  if {!$count} break
}
dict for {inst master} $swapped { puts "  $inst from $master" }
if {[llength $late]} { flow_error "[llength $late] clk_core registers stay over $limit ps at SS" }

save_stage $name
file copy -force $::env(BUILD_DIR)/$previous.spef $::env(BUILD_DIR)/$name.spef
file copy -force $::env(BUILD_DIR)/$previous.insertion $::env(BUILD_DIR)/$name.insertion
