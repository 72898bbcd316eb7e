# Routed ECO: clock balance, slew, setup and hold on extracted parasitics
source flow/common.tcl
source flow/timing.tcl

# One corner a session
# With SS and FF loaded together, OpenSTA gives a divided clock the slow
# latency up to its gate at FF too. The setup pass works at SS, the hold
# pass at FF, each on the database that the pass before it routed.
set pass $::env(VIEW_CORNER)
set corner [dict get {setup slow hold fast} $pass]
set source_stage [expr {$pass eq [lindex $::env(ECO_PASSES) 0] ? $::env(PREVIOUS) : $::env(STAGE)}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
set libraries [dict get [list slow [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)]] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
read_db $::env(BUILD_DIR)/$source_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use
set block [ord::get_db_block]

proc report_pass {name} {
  set values {}
  foreach value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                   [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
    lappend values [expr {$value * 1e12}]
  }
  puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name $::corner {*}$values]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/$name.hold.rpt
}

# Extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/eco_$pass.spef
write_spef $spef
read_timing $::env(SDC_FLOW) $spef
report_pass eco_${pass}_before
report_check_types -max_slew -max_capacitance -violators

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clock pins over the slew limit
# A leaf net that the tree builder split by latitude can keep one register
# far from the rest (run T3: 70 ps at SS on a pin 74 um from its driver).
# Each such pin gets a buffer of its own halfway along the wire.
if {$pass eq "setup" && [info exists ::env(ECO_CLOCK_SLEW)]} {
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] * 1.0 > $::env(ECO_CLOCK_SLEW)} { lappend slow_pins $pin }
  }
  foreach pin $slow_pins {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach term [[$iterm getNet] getITerms] { if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } }
    if {$driver eq ""} { flow_error "no driver for the clock pin $name" }
    lassign [$driver getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    insert_buffer -load_pins [list $name] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name clkslew -net_name clknet_slew
  }
  puts "clock pins over $::env(ECO_CLOCK_SLEW) ps given a buffer: [llength $slow_pins]"
}

# Clock branches
# The top's tree was balanced on estimated wires. Each branch from the root
# mux is brought to the leaf target on the extracted wires by taking
# out or adding delay buffers at its head.
if {$pass eq "setup" && [info exists ::env(ECO_CLOCK_TARGET)] && $::env(ECO_CLOCK_TARGET) ne ""} {
  set partition_tree ""
  set insertion [open $::env(PARTITION_INSERTION)]
  foreach line [split [read $insertion] "\n"] {
    if {[regexp {^clk_core slow ([0-9.]+)$} $line -> value]} { set partition_tree $value }
  }
  close $insertion
  if {$partition_tree eq ""} { flow_error "no clk_core slow insertion in $::env(PARTITION_INSERTION)" }

  proc branch_means {partition_tree} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies] {
      if {$clock ni {clk_core clk_half clk_qtr}} continue
      dict for {pin corners} $pins {
        set cell [[[$pin instance] cell] name]
        if {$cell eq $::env(PARTITION_BLOCK)} continue
        set branch [expr {$cell in $::env(MACROS) ? "sram" : [dict get {clk_core core clk_half half_regs clk_qtr qtr} $clock]}]
        dict lappend sums $branch [expr {[dict get $corners slow] * 1e12}]
      }
    }
    foreach port {0 1 2 3} {
      set vertex [lindex [[sta::find_pin u_port$port/clk_core] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      dict lappend sums partition [expr {[dict get $arrival clk_core slow] * 1e12 + $partition_tree}]
    }
    set means {}
    dict for {branch values} $sums {
      dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
  }

  # Delay buffers of each branch, and the delay of one on its own wires
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkdelay_([a-z_]+?)_\d+$} [$inst getName] -> branch]} { dict lappend chains $branch $inst }
  }
  set step {}
  dict for {branch insts} $chains {
    set inst [lindex $insts 0]
    set in [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/A] vertices] 0] rise]
    set out [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise]
    set clock [lindex [dict keys $in] 0]
    dict set step $branch [expr {([dict get $out $clock slow] - [dict get $in $clock slow]) * 1e12}]
  }
  set means [branch_means $partition_tree]
  puts "branch means at SS before: [dict map {branch mean} $means {format %.1f $mean}]"
  puts "delay per buffer: [dict map {branch delay} $step {format %.1f $delay}]"

  # The half gate moves its registers and SRAMs together, the later of them
  # to the target; the other is padded behind the gate.
  set target $::env(ECO_CLOCK_TARGET)
  set lags [dict create]
  foreach branch {core qtr partition} { dict set lags $branch [expr {$target - [dict get $means $branch]}] }
  set half_late [expr {max([dict get $means half_regs], [dict get $means sram])}]
  dict set lags half [expr {$target - $half_late}]
  dict set lags sram [expr {$half_late - [dict get $means sram]}]
  dict set lags half_regs [expr {$half_late - [dict get $means half_regs]}]

  proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
    foreach iterm [$inst getITerms] { if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm disconnect } }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  dict for {branch lag} $lags {
    if {![dict exists $chains $branch]} {
      if {$lag > 0.0} { puts [format "branch %s is %.1f ps early and has no delay buffers" $branch $lag] }
      continue
    }
    set count [expr {int(round($lag / [dict get $step $branch]))}]
    set chain [dict get $chains $branch]
    if {$count < 0} {
      set count [expr {max($count, -[llength $chain])}]
      foreach inst [lrange $chain 0 [expr {-$count - 1}]] { remove_delay_buffer $inst }
    } else {
      set head [lindex $chain 0]
      lassign [$head getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [list [$head getName]/A] -buffer_cell $::env(CTS_DELAY_BUFFER) \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clkdelay_${branch}_eco -net_name clk_delay_${branch}_eco
      }
    }
    puts [format "branch %s: lag %.1f ps, delay buffers %+d" $branch $lag $count]
  }
}

# Routing settings, and the signal wires taken out
# A detailed route on a database that keeps its wires takes the guides of
# every net and routes them over the old wires (over a million violations
# in the first iteration), so every pass routes the block again from a new
# global route.
proc remove_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_macro_extension 2

# Repairs on routed estimates
# Where the repair inserts many buffers (the top's slew repair), the new nets
# have no extracted wires and read far too fast: run T3's ECO met setup by
# 15 ps on the extracted wires and missed by 56 ps once routed. There the
# block is routed globally first and the repairs see its estimates, as in
# the routing stage.
set routed_estimate [expr {$pass eq "setup" && $::env(ECO_ESTIMATE) eq "global_route"}]
if {$routed_estimate} {
  remove_signal_wires
  global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/eco_$pass.congestion.rpt
  estimate_parasitics -global_routing
  report_pass eco_${pass}_global_route
  global_route -start_incremental
}

# Slew and setup at SS
if {$pass eq "setup"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}

# Hold
# Nets from a pin straight into a partition stay as they are.
set direct {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend direct [$net getName] }
  }
}
set direct [lsort -unique $direct]
if {[llength $direct]} { set_dont_touch [get_nets $direct] }
repair_hold $::env(ECO_HOLD_MARGIN)
if {[llength $direct]} { unset_dont_touch [get_nets $direct] }

# Placement of new and resized cells
# The cells that the edits left alone are locked, so that legalization
# moves only the others.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_legal
connect_supplies

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco $pass: $changed new, resized or moved cells"

# Rerouting
if {$routed_estimate} {
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_$pass.congestion_repair.rpt
} else {
  remove_signal_wires
  global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/eco_$pass.congestion.rpt
}
detailed_route -output_drc $::env(BUILD_DIR)/eco_$pass.drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_stage $::env(STAGE)
if {$violations > 0} { flow_error "$violations routing violations remain" }

# The result on re-extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_pass eco_$pass
report_check_types -max_slew -max_capacitance -violators
if {[info exists partition_tree]} {
  puts "branch means at SS after: [dict map {branch mean} [branch_means $partition_tree] {format %.1f $mean}]"
}
