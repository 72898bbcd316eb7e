# Top clock tree: register trees from the root mux, a delay-matched feed to
# the partitions, and the four branches balanced at SS before timing repair
source flow/common.tcl
source flow/timing.tcl
source flow/top_clock.tcl

# Each pass loads one corner. With both loaded, OpenSTA gives a divided
# clock the slow corner's latency up to its divider gate at the fast corner
# too, which would have hold repaired on crossings that are not short. The
# tree pass builds and balances the tree at SS and repairs it, the hold pass
# repairs hold at FF, and the setup pass repairs at SS what that cost.
set pass $::env(VIEW_CORNER)
set corner [dict get {tree slow hold fast setup slow} $pass]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
set libraries [dict get [list slow [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)]] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
read_db $::env(BUILD_DIR)/[expr {$pass eq "tree" ? "place" : "cts"}].odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {$pass eq "tree"} {
  read_constraints $::env(SDC_FLOW)
} else {
  read_timing $::env(SDC_FLOW) placement
}
apply_dont_use
set block [ord::get_db_block]

proc report_single {name corner} {
  set scene [sta::find_scene $corner]
  set values {}
  foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                   [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
    lappend values [expr {$value * 1e12}]
  }
  puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name $corner {*}$values]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.$corner.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.$corner.hold.rpt
}

proc report_insertion_single {corner} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e12}] }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s %s: %d leaves, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

proc direct_partition_nets {} {
  set direct {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend direct [$net getName] }
    }
  }
  return [lsort -unique $direct]
}

# Hold at FF, then setup at SS
if {$pass ne "tree"} {
  report_single cts_${pass}_before $corner
  # Nets from a pin straight into a partition take no hold buffers, which
  # went to the logic strip, and their wires over the partitions overflowed
  # M6 in global routing. The rx port buffers' nets are dont-touch already.
  set direct [direct_partition_nets]
  if {[llength $direct]} { set_dont_touch [get_nets $direct] }
  if {$pass eq "hold"} {
    repair_hold $::env(HOLD_MARGIN)
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    estimate_parasitics -placement
    repair_hold $::env(HOLD_MARGIN)
  }
  if {[llength $direct]} { unset_dont_touch [get_nets $direct] }
  detailed_placement
  check_legal
  connect_supplies
  estimate_parasitics -placement
  save_stage cts
  if {$pass eq "setup"} {
    check_constrained
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_clock_slew
    write_def $::env(BUILD_DIR)/cts.def
  }
  report_single cts_$pass $corner
  report_insertion_single $corner
  exit
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { flow_error "no instance $name" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { flow_error "no pin $name/$pin" }
  return $iterm
}

proc microns {value} { return [ord::dbu_to_microns $value] }

# Floorplan facts
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PARTITION_BLOCK)} { lappend partitions $inst }
  if {$master in $::env(MACROS)} { lappend srams $inst }
}
if {[llength $partitions] != 4} { flow_error "expected four partitions, found [llength $partitions]" }
set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
set core [$block getCoreArea]
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set column_east 0
foreach inst $partitions { set column_east [expr {max($column_east, [[$inst getBBox] xMax])}] }
set column_east [microns $column_east]
set root_x [expr {$column_east + $::env(MACRO_HALO) + 2.0}]

# Root mux and divider gates
# They sit at the die's middle latitude, just east of the partition column,
# so that the feeds to the four partition pins are equal by construction.
set root_mux u_clock_gen.u_root_mux.u_mux
set gates {half u_clock_gen.u_half_gate.u_icg qtr u_clock_gen.u_qtr_gate.u_icg}
place_inst -name $root_mux -location [list $root_x $middle] -status PLACED
place_inst -name [dict get $gates half] -location [list $root_x [expr {$middle + 1.08}]] -status PLACED
place_inst -name [dict get $gates qtr] -location [list $root_x [expr {$middle - 1.08}]] -status PLACED
detailed_placement
set root_net [[find_iterm $root_mux Y] getNet]

# Partitions and SRAMs off the root trees
# The tree builder would put the partition pins on a macro tree balanced to
# arrive with the flops, 250 ps too late for the partitions' own trees. With
# the SRAMs on the clk_half macro tree, it delayed every register tree to
# match them, to 627 ps at SS. Both get feeds of their own below.
set partition_pins {}
foreach inst $partitions {
  set iterm [$inst findITerm clk_core]
  if {[$iterm getNet] ne $root_net} { flow_error "[$inst getName]/clk_core is not on [$root_net getName]" }
  $iterm disconnect
  lappend partition_pins $iterm
}
set sram_pins {}
foreach inst $srams {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_half"} { flow_error "[$inst getName]/clk is not on clk_half" }
  $iterm disconnect
  lappend sram_pins $iterm
}

# Clock trees
# The scan clocks share pins with the functional ones (CTS-0114), so they
# are taken off for the build and come back with the SDC.
delete_generated_clock [get_clocks {scan_half scan_qtr}]
delete_clock [get_clocks scan_clk]

# Divided clocks
# The logic strip is 20 um wide and as tall as the die. The tree builder
# spread the clk_half leaves along it unevenly (run T10: 126 ps of skew, the
# latest leaf 96 ps behind its wire), and built a subtree of about 100 ps
# below each clock gate, so that a gate's clock pin stood that far ahead of
# its registers and of the clk_core flops that launch its enable (108.6 ps
# of crossing skew). Each divided clock now has a trunk with a tap for every
# port band, the tree builder works within each band, and the gates are
# copied beside their registers.
set bands [port_bands $partitions]
set tap_nets {}
foreach {domain gate} $gates {
  set net [[find_iterm $gate GCLK] getNet]
  set copies [clone_clock_gates $net $bands $::env(CTS_GATE_CLUSTER) $::env(CTS_GATE_SPAN) $::env(CTS_GATE_CELL)]
  puts "clock gate copies on clk_$domain: $copies"
  lappend tap_nets {*}[build_trunk $domain $net $bands $::env(CTS_TRUNK_BUFFER)]
}
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -repair_clock_nets -clk_nets [concat [list [$root_net getName]] $tap_nets]
detailed_placement

# Slow clock nets
# Along the narrow strip the builder hangs up to 14 leaves over 120 um on one
# buffer, with 195 ps of slew at their inputs, and leaves small gated nets
# that span several ports to a repeater. The loads of such a net are split by
# latitude between two new buffers at their centres.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    set clock [string match clknet_* [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
      }
    }
    if {!$clock || $driver eq "" || [llength $loads] < 4} continue
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $group]}]]
      insert_buffer -net [$net getName] -load_pins [lmap iterm $group {$iterm getName}] \
        -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list $x $y] -buffer_name clksplit -net_name clknet_split
    }
    incr split
  }
  return $split
}
foreach round {1 2} {
  set count [split_slow_clock_nets $::env(CTS_MAX_SLEW)]
  puts "clock nets split for slew, round $round: $count"
  if {!$count} break
}
detailed_placement

# Divider gates straight from the root
# The tree builder took the gates as sinks of a small tree of their own. They
# are moved to the root net so that each divided clock has a branch of its
# own to balance, and the buffers left without loads are removed.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr count } }
  return $count
}
foreach {domain name} $gates {
  set iterm [find_iterm $name CLK]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root_net
  while {$net ne $root_net && [sink_count $net] == 0} {
    set driver ""
    foreach term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    puts "removed [$driver getName] without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Partition feed
# One buffer at the root drives a north and a south buffer, each halfway
# between its two partition pins, and they drive one buffer beside each pin,
# so every pin sees the same wire, load and edge.
foreach iterm $partition_pins { $iterm connect $root_net }
# The nets changed since the last estimate would stop insert_buffer (EST-0104).
estimate_parasitics -placement
set pin_names {}
set pin_y {}
foreach iterm $partition_pins {
  lappend pin_names [[$iterm getInst] getName]/clk_core
  set box [$iterm getBBox]
  lappend pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set feed_x [expr {$column_east + $::env(MACRO_HALO) + 0.5}]
insert_buffer -net [$root_net getName] -load_pins $pin_names -buffer_cell $::env(CTS_ROOT_BUFFER) \
  -location [list $feed_x $middle] -buffer_name clkfeed_root -net_name clk_feed
set feed_root [driver_of [lindex $pin_names 0]]
foreach {side first second} {north 2 3 south 0 1} {
  insert_buffer -net [[net_of [lindex $pin_names $first]] getName] \
    -load_pins [list [lindex $pin_names $first] [lindex $pin_names $second]] \
    -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $feed_x [expr {([lindex $pin_y $first] + [lindex $pin_y $second]) / 2}]] \
    -buffer_name clkfeed_$side -net_name clk_feed_$side
}
foreach name $pin_names y $pin_y {
  insert_buffer -load_pins [list $name] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $feed_x $y] -buffer_name clkfeed_pin -net_name clk_feed_pin
}

# SRAM feed
# The SRAMs stand in one row of four for each port. A buffer beside the
# divider gate drives a north and a south buffer, each of them two row
# buffers, and each row buffer a buffer beside the clock pin of each SRAM
# of its port, which keeps the edge at the pin sharp.
set half_net [[find_iterm [dict get $gates half] GCLK] getNet]
set rows {}
foreach iterm $sram_pins {
  $iterm connect $half_net
  if {![regexp {\[(\d)} [[$iterm getInst] getName] -> port]} { flow_error "no port index in [[$iterm getInst] getName]" }
  dict lappend rows $port [[$iterm getInst] getName]/clk
}
set sram_x [expr {$root_x + 4.0}]
set row_x 0.0
set row_y {}
foreach port {0 1 2 3} {
  set sum 0.0
  foreach name [dict get $rows $port] {
    set box [[$block findITerm $name] getBBox]
    set sum [expr {$sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set row_x [expr {max($row_x, [microns [$box xMin]])}]
  }
  dict set row_y $port [expr {$sum / [llength [dict get $rows $port]]}]
}
set row_x [expr {$row_x - 30.0}]
insert_buffer -net [$half_net getName] -load_pins [concat {*}[dict values $rows]] \
  -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list $sram_x $middle] -buffer_name clksram_root -net_name clk_sram
set sram_root [driver_of [lindex [dict get $rows 0] 0]]
foreach {side first second} {north 0 1 south 2 3} {
  set loads [concat [dict get $rows $first] [dict get $rows $second]]
  insert_buffer -net [[net_of [lindex $loads 0]] getName] -load_pins $loads -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $row_x [expr {([dict get $row_y $first] + [dict get $row_y $second]) / 2}]] \
    -buffer_name clksram_$side -net_name clk_sram_$side
}
foreach port {0 1 2 3} {
  set loads [dict get $rows $port]
  insert_buffer -net [[net_of [lindex $loads 0]] getName] -load_pins $loads -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $row_x [dict get $row_y $port]] -buffer_name clksram_row -net_name clk_sram_row
  foreach name $loads {
    set box [[$block findITerm $name] getBBox]
    insert_buffer -load_pins [list $name] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -location [list [expr {[microns [$box xMin]] - 2.0}] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name clksram_pin -net_name clk_sram_pin
  }
}

# Branch heads on the root net
set heads [dict create partition [list $feed_root/A] sram [list $sram_root/A] \
  half [list [dict get $gates half]/CLK] qtr [list [dict get $gates qtr]/CLK] core {}]
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$name ni [concat {*}[dict values $heads]]} { dict lappend heads core $name }
}
if {![llength [dict get $heads core]]} { flow_error "the clk_core tree has no root on [$root_net getName]" }
puts "clk_core tree roots: [dict get $heads core]"

# Band balancing
# The bands of a divided clock hold different loads, so the early taps get
# delay buffers until each band's mean is close to the latest.
foreach {domain clock} {half clk_half qtr clk_qtr} {
  balance_bands $clock $domain $bands $::env(CTS_BAND_TOLERANCE) $::env(CTS_DELAY_BUFFER)
  pad_early_leaves $clock $::env(CTS_LEAF_TOLERANCE) $::env(CTS_DELAY_BUFFER)
}

# Balancing
# Every branch is brought to the latest one at SS with delay buffers next
# to the root mux. The partition branch counts the partition's own tree,
# measured on its routed layout, from its pin to its registers.
set_propagated_clock [all_clocks]
set partition_tree ""
set insertion [open $::env(PARTITION_INSERTION)]
foreach line [split [read $insertion] "\n"] {
  if {[regexp {^clk_core slow ([0-9.]+)$} $line -> value]} { set partition_tree $value }
}
close $insertion
if {$partition_tree eq ""} { flow_error "no clk_core slow insertion in $::env(PARTITION_INSERTION)" }
puts [format "partition tree at SS: %.1f ps" $partition_tree]

proc branch_arrivals {partition_tree} {
  estimate_parasitics -placement
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      if {$clock ni {clk_core clk_half clk_qtr}} continue
      set cell [[[$pin instance] cell] name]
      if {$cell eq $::env(PARTITION_BLOCK)} continue
      set branch [expr {$cell in $::env(MACROS) ? "sram" : [dict get {clk_core core clk_half half clk_qtr qtr} $clock]}]
      dict lappend sums $branch [expr {[dict get $corners slow] * 1e12}]
    }
  }
  foreach port {0 1 2 3} {
    set vertex [lindex [[sta::find_pin u_port$port/clk_core] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk_core slow]} { flow_error "no clk_core arrival at u_port$port/clk_core" }
    dict lappend sums partition [expr {[dict get $arrival clk_core slow] * 1e12 + $partition_tree}]
  }
  set means {}
  foreach branch {core half qtr partition sram} {
    if {![dict exists $sums $branch]} { flow_error "no leaves found for the $branch branch" }
    set values [dict get $sums $branch]
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Mean arrival at SS of the registers on each leaf net, earliest and latest
proc report_leaves {} {
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow] || $clock ni {clk_core clk_half clk_qtr}} continue
      set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $pin]]]]
      dict lappend leaves "$clock $net" [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set rows {}
  dict for {key values} $leaves {
    lappend rows [list {*}$key [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set rows [lsort -real -index 3 $rows]
  foreach row [concat [lrange $rows 0 4] [lrange $rows end-9 end]] {
    puts [format "leaf %s %s: %d registers, mean %.1f ps" {*}$row]
  }
}

# The SRAMs and the clk_half flops both hang behind the divider gate, so
# they are first balanced against each other there. The four root branches
# are then brought to the latest, clk_half counting at its later side.
set half_regs {}
foreach iterm [$half_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$name ne "$sram_root/A"} { lappend half_regs $name }
}
dict set heads half_regs $half_regs
puts "clk_half tree roots: $half_regs"

set tolerance $::env(CTS_BALANCE_TOLERANCE)
set branches {core half qtr partition sram half_regs}
set step [dict create]
set added [dict create]
foreach branch $branches {
  dict set step $branch 18.0
  dict set added $branch 0
}
set balanced 0
for {set round 1} {$round <= 8} {incr round} {
  set means [branch_arrivals $partition_tree]
  puts [format "balance round %d: core %.1f half %.1f qtr %.1f partition %.1f sram %.1f ps" $round \
    [dict get $means core] [dict get $means half] [dict get $means qtr] [dict get $means partition] \
    [dict get $means sram]]
  set half_late [expr {max([dict get $means half], [dict get $means sram])}]
  set lags [dict create sram [expr {$half_late - [dict get $means sram]}] \
    half_regs [expr {$half_late - [dict get $means half]}]]
  set root_means [dict create core [dict get $means core] half $half_late \
    qtr [dict get $means qtr] partition [dict get $means partition]]
  set target [tcl::mathfunc::max {*}[dict values $root_means]]
  dict for {branch mean} $root_means { dict set lags $branch [expr {$target - $mean}] }

  set balanced 1
  dict for {branch lag} $lags {
    if {$lag <= $tolerance} continue
    set balanced 0
    set count [expr {max(1, int(floor($lag / [dict get $step $branch])))}]
    for {set i 0} {$i < $count} {incr i} {
      set index [dict get $added $branch]
      set loads [dict get $heads $branch]
      set net [[net_of [lindex $loads 0]] getName]
      # insert_buffer takes the net from a single load pin itself (RSZ-0069).
      set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
      set location [expr {$branch in {sram half_regs} ? [list $sram_x [expr {$middle + 2.0}]] \
        : [list [expr {$root_x + 1.0}] $middle]}]
      insert_buffer {*}$net_option -load_pins $loads -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -location $location -buffer_name clkdelay_${branch}_$index -net_name clk_delay_${branch}_$index
      dict incr added $branch
    }
  }
  if {$balanced} break
  detailed_placement
}
puts "delay buffers per branch: $added"
if {!$balanced} { flow_error "clock branches not balanced within $tolerance ps after eight rounds" }

# Port delays follow the built tree
read_timing $::env(SDC_FLOW) placement
report_single cts_tree $corner
report_insertion_single $corner
report_leaves

# Timing repair at SS
repair_design -slew_margin 10 -cap_margin 10
puts "clock nets split for slew after repair: [split_slow_clock_nets $::env(CTS_MAX_SLEW)]"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement
set direct [direct_partition_nets]
set_dont_touch [get_nets $direct]
repair_hold $::env(HOLD_MARGIN)
unset_dont_touch [get_nets $direct]
detailed_placement
optimize_mirroring
check_legal
connect_supplies

estimate_parasitics -placement
save_stage cts
check_constrained
report_single cts $corner
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_insertion_single $corner
report_clock_slew
set means [branch_arrivals $partition_tree]
puts [format "branches at SS: core %.1f half %.1f qtr %.1f partition %.1f sram %.1f ps" \
  [dict get $means core] [dict get $means half] [dict get $means qtr] [dict get $means partition] \
  [dict get $means sram]]
