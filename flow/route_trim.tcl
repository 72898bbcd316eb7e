# Routed trim: register clock-pin slew, signal slew, setup and hold on the
# extracted wires, with only the changed nets routed again
#
# The routed ECO stage repairs slew on the global route's estimate, which
# read up to 70 ps of slew too low on some long nets, and each of its passes
# routes the whole block again, which moves slews, setup and hold on every
# net (run T5: 5 signal pins over 320 ps at SS and 13 register clock pins
# over 60 ps at TT at the end; run T6: a full new route after the slew
# repair left 9 new slew misses and cost 14 ps of setup). This stage makes
# its few edits on the routed block, one corner a session, and routes only
# the nets whose pins changed or moved.
#
# The detailed router keeps a net's wires where the net has them and routes
# the nets without, inside their guides. A global route in a new session
# gave every net new guides, and the router then routed all of them again
# over the old wires (900,000 violations in its first iteration), so the
# changed nets get guides of their own here: their pins' bounding box,
# widened by two global-routing cells, on every routing layer.
source flow/common.tcl
source flow/timing.tcl

# One corner a session, as in the ECO stage
# The router also takes the wires of a block extracted in the same session
# for unrouted (run T7's first try: 1.4 million violations after an
# extraction, none without one), so each session reads the parasitics that
# the session before it wrote, and extracts only after saving its layout.
# The first pass only copies the layout and extracts it.
set pass $::env(VIEW_CORNER)
set corner [dict get {extract slow slow slow fast fast shift fast} $pass]
set source_stage [expr {$pass eq "extract" ? $::env(PREVIOUS) : $::env(STAGE)}]
set spef $::env(BUILD_DIR)/trim.spef
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
set libraries [dict get [list slow [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)]] $corner]
# The kit's clock gates pass no clock with scan_en held at 1, which left
# every gated register untimed in the shift mode and moved its port delays
# (run T10: scan_in[29] hold +10.4 ps here, -2.5 ps in sign-off), so that
# pass reads views whose gates pass it.
if {$pass eq "shift"} { set libraries [concat $::env(SHIFT_FAST_LIBS) $::env(BLOCK_FAST_LIBS)] }
foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
set trim_script [info script]
set retry [expr {[info exists ::env(TRIM_RETRY)] ? $::env(TRIM_RETRY) : 0}]
read_db [expr {$retry ? "$::env(BUILD_DIR)/trim_retry.odb" : "$::env(BUILD_DIR)/$source_stage.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use
set block [ord::get_db_block]

if {$pass eq "extract"} {
  save_stage $::env(STAGE)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# The shift pass times the shift mode in its own constraints, where every
# register is on scan_clk and the ports' delays count from the mean arrival
# of all of them.
read_timing [expr {$pass eq "shift" ? $::env(TRIM_SHIFT_SDC) : $::env(SDC_FLOW)}] $spef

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

# Register clock pins over a slew, and the worst of them
proc slow_clock_pins {limit} {
  set pins {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { lappend pins $pin }
  }
  return [list $pins $worst]
}

proc signal_slew_violations {} {
  tee -variable report { report_check_types -max_slew -violators }
  return [llength [regexp -all -inline {\(VIOLATED\)} $report]]
}

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {max([lindex $xs 1] - [lindex $xs 0], [lindex $ys 1] - [lindex $ys 0])}]
set die [$block getDieArea]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  lappend layers $layer
}
proc snap_down {value step} { expr {($value / $step) * $step} }
proc guide_net {net} {
  global die step layers
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} { return 0 }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x0 [expr {max([$die xMin], [snap_down $x0 $step] - 2 * $step)}]
  set y0 [expr {max([$die yMin], [snap_down $y0 $step] - 2 * $step)}]
  set x1 [expr {min([$die xMax], [snap_down $x1 $step] + 3 * $step)}]
  set y1 [expr {min([$die yMax], [snap_down $y1 $step] + 3 * $step)}]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return 1
}
proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Routing of the changed nets
# The detailed router keeps the wires of a stopped run in the session, so a
# run that stops goes on in a new session (run C8: a second run in the same
# session started from the first one's 2,069 violations and kept them). It
# stops on a pin without an access point on a net that it was not asked to
# route (DRT-1231; run C8, the scan enable pin of an unmoved flop), and that
# net then joins the routed nets, as many as five times.
proc route_pass {} {
  global block pass corner spef routed_nets retry trim_script
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(BUILD_DIR)/trim_$pass.drc.rpt -save_guide_updates -verbose 1} message]
  set routed [utl::teeStringEnd]
  if {$failed} {
    if {$retry >= 5 || $message ne "DRT-1231" || \
        ![regexp {Pin (\S+)/(\S+) does not have access point} $routed -> inst_name pin_name]} {
      flow_error "detailed_route: $message"
    }
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || ![signal_net [$iterm getNet]]} {
      flow_error "detailed_route: $message (no signal pin $inst_name/$pin_name)"
    }
    set net_name [[$iterm getNet] getName]
    if {$net_name in $routed_nets} { flow_error "detailed_route: $message on a net that was routed again" }
    lappend routed_nets $net_name
    set file [open $::env(BUILD_DIR)/trim_retry.nets w]
    puts $file [join $routed_nets \n]
    close $file
    write_db $::env(BUILD_DIR)/trim_retry.odb
    puts "trim $pass: no access point for $inst_name/$pin_name, [llength $routed_nets] nets routed again in a new session"
    flush stdout
    if {[catch {exec env TRIM_RETRY=[expr {$retry + 1}] [info nameofexecutable] -no_init -no_splash -exit \
                  $trim_script >@ stdout 2>@ stderr} result]} {
      flow_error "the new routing session failed: $result"
    }
    exit
  }
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  # A net without guides is left unrouted without a violation, so every net
  # with two or more pins must have its wires now.
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    incr open
    if {$open <= 10} { puts "unrouted net: [$net getName]" }
  }
  save_stage $::env(STAGE)
  if {$violations > 0} { flow_error "$violations routing violations remain" }
  if {$open > 0} { flow_error "$open nets without wires" }

  # The result on re-extracted wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_pass trim_$pass
  puts "signal slew violations at $corner: [signal_slew_violations]"
  lassign [slow_clock_pins $::env(TRIM_CLOCK_SLEW)] pins worst
  puts [format "register clock pins over %s ps at %s: %d, worst %.1f ps" $::env(TRIM_CLOCK_SLEW) $corner [llength $pins] $worst]
}

# A pass that goes on in a new session routes the nets that the stopped run
# had guides for, and the net that stopped it.
if {$retry} {
  set file [open $::env(BUILD_DIR)/trim_retry.nets]
  set routed_nets [split [string trim [read $file]] \n]
  close $file
  foreach net_name $routed_nets { guide_net [$block findNet $net_name] }
  puts "trim $pass: new routing session [expr {$retry + 1}], [llength $routed_nets] nets"
  route_pass
  exit
}

report_pass trim_${pass}_before

set placed_before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict lappend nets_before [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
if {$pass eq "slow"} {
  # Early clk_core leaves
  # The tree builder can hang a few leaves of the top's clk_core registers
  # next to the root (run C6: the tx1 and link registers beside the root mux
  # at 490 ps at SS, tx0's at 592 ps, so 104 ps of skew and 56 ps of port
  # skew). A leaf more than TRIM_LEAF_TOLERANCE ahead of the mean of the
  # top's clk_core registers gets delay buffers ahead of its driver. A delay
  # buffer beside its driver adds 18 to 20 ps at SS (run C6's band buffers).
  set leaves {}
  set all {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getName] in [concat $::env(MACROS) $::env(PARTITION_BLOCK)]} continue
      set value [expr {[dict get $corners slow] * 1e12}]
      dict lappend leaves [[$iterm getNet] getName] $value
      lappend all $value
    }
  }
  if {![llength $all]} { flow_error "no clk_core register arrivals at SS" }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set padded 0
  dict for {name values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lag [expr {$target - $mean}]
    if {$lag <= $::env(TRIM_LEAF_TOLERANCE)} continue
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
    if {$driver eq ""} { flow_error "no driver on the leaf net $name" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set box [$driver getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set count [expr {max(1, int(round($lag / 19.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [$driver getName]/$input] -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -location [list $x $y] -buffer_name clktrim_ -net_name clk_trim_
      incr padded
    }
    puts [format "clock leaf %s: %d registers at %.1f ps, %d delay buffers" $name [llength $values] $mean $count]
  }
  puts [format "clk_core top registers at SS: mean %.1f ps, %d delay buffers ahead of early leaves" $target $padded]

  # Constant outputs
  # Synthesis drives each constant output through a buffer from one tie
  # cell, and the placer can leave the buffers beside the tie, far from
  # their ports (run C6: four buffers 280 um from their pins, 397 ps of slew
  # at SS). Such a buffer moves beside its port, with a tie cell of its own.
  set core [$block getCoreArea]
  set row [expr {[ord::microns_to_dbu 0.27]}]
  set ties 0
  set old_ties {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set drivers [lmap term [[$bterm getNet] getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]
    if {[llength $drivers] != 1} continue
    set buffer [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set tie_net [$input getNet]
    set tie_terms [lmap term [$tie_net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]
    if {[llength $tie_terms] != 1} continue
    set tie [[lindex $tie_terms 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$buffer getLocation] bx by
    if {abs($bx - $px) + abs($by - $py) < [ord::microns_to_dbu 20]} continue
    set px [expr {min(max($px, [$core xMin] + 4 * $row), [$core xMax] - 4 * $row)}]
    set py [expr {min(max($py, [$core yMin] + 4 * $row), [$core yMax] - 4 * $row)}]
    set new_tie [odb::dbInst_create $block [$tie getMaster] "tietrim_$ties"]
    set new_net [odb::dbNet_create $block "tie_trim_$ties"]
    [$new_tie findITerm [[[lindex $tie_terms 0] getMTerm] getName]] connect $new_net
    $input disconnect
    $input connect $new_net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    $new_tie setLocation [expr {$px + 2 * $row}] $py
    $new_tie setPlacementStatus PLACED
    dict set old_ties [$tie getName] 1
    incr ties
    puts "constant output [$bterm getName]: [$buffer getName] beside its pin, with a tie cell of its own"
  }
  # Outputs without a driver of their own beside the pin
  # A timing view rebuilds an output's last stage from its driver's table at
  # the port's load, so the wire from the driver to the pin is not in it
  # (run C6: half_phase, whose repair buffer stood 94 um from the pin and
  # also fed u_port0 and two gates, read 12 to 17 ps short in the view at
  # every corner, with 34 ps of wire after the buffer at SS). An output whose
  # net has other loads, or whose driver stands more than 20 um from its pin,
  # gets a buffer of its own beside the pin. The port keeps its net, and the
  # driver and the other loads move to a new one.
  set outputs_buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set drivers [lmap term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]
    if {[llength $drivers] != 1} continue
    set loads [lmap term [$net getITerms] { if {[$term getIoType] ne "OUTPUT"} { set term } else continue }]
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[[lindex $drivers 0] getInst] getLocation] bx by
    set far [expr {abs($bx - $px) + abs($by - $py) >= [ord::microns_to_dbu 20]}]
    if {![llength $loads] && [llength [$net getBTerms]] == 1 && !$far} continue
    set inner [odb::dbNet_create $block "out_trim_$outputs_buffered"]
    foreach term [concat $drivers $loads] {
      $term disconnect
      $term connect $inner
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRIM_OUTPUT_BUFFER)] "outtrim_$outputs_buffered"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set px [expr {min(max($px, [$core xMin] + 4 * $row), [$core xMax] - 4 * $row)}]
    set py [expr {min(max($py, [$core yMin] + 4 * $row), [$core yMax] - 4 * $row)}]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    incr outputs_buffered
    puts "output [$bterm getName]: a buffer of its own beside its pin, [llength $loads] other loads moved to [$inner getName]"
  }
  puts "outputs given a buffer beside their pin: $outputs_buffered"
  foreach name [dict keys $old_ties] {
    set tie [$block findInst $name]
    set loads 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
      foreach term [$net getITerms] { if {[$term getIoType] eq "INPUT"} { incr loads } }
      incr loads [llength [$net getBTerms]]
      if {$loads == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      break
    }
  }

  # Register clock pins
  # A leaf net of the tree can reach a few registers far from the rest
  # (run T5: 17 registers 47 um to either side of their leaf buffer, 69 ps
  # of slew at SS). A buffer in series before them made them 30 ps late
  # (clk_half skew 128.6 ps). Here the far registers of a leaf get a copy
  # of its driver, a leaf buffer or a clock gate copy (run T11: 49 pins up
  # to 59.9 ps, several behind gate copies), driven from the same inputs,
  # so they stay at the leaf's depth and share its load no longer. Sign-off
  # judges this slew at TT, where it read up to 95% of the SS figure, so the
  # limit at SS is set below it.
  lassign [slow_clock_pins $::env(TRIM_CLOCK_SLEW)] pins worst
  puts [format "register clock pins over %s ps at SS: %d, worst %.1f ps" $::env(TRIM_CLOCK_SLEW) [llength $pins] $worst]
  # The far registers are grouped by their side of the leaf buffer.
  set leaves {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } }
    if {$driver eq ""} { flow_error "no driver on the clock net [$net getName]" }
    lassign [$driver getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set side [expr {abs($dy) >= abs($dx) ? ($dy > 0 ? "north" : "south") : ($dx > 0 ? "east" : "west")}]
    dict lappend leaves [list [$net getName] $side] $iterm
  }
  # Where every register of a leaf is slow, the largest group stays on the
  # driver, which would otherwise drive nothing (run T11: two gate copies
  # left with a net the router had no guide for, DRT-0222).
  set kept {}
  set groups {}
  dict for {leaf iterms} $leaves {
    lassign $leaf net_name side
    dict lappend groups $net_name [list [llength $iterms] $leaf]
  }
  dict for {net_name sizes} $groups {
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
    set slow [tcl::mathop::+ {*}[lmap size $sizes { lindex $size 0 }]]
    if {$slow == $loads} { lappend kept [lindex [lsort -integer -decreasing -index 0 $sizes] 0 1] }
  }
  set copies 0
  dict for {leaf iterms} $leaves {
    if {$leaf in $kept} continue
    lassign $leaf net_name side
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } }
    if {$driver eq ""} { flow_error "no driver on the clock net $net_name" }
    # The driver is a leaf buffer or a clock gate copy, and its copy takes
    # every input of it.
    set master [$driver getMaster]
    set inputs [lmap term [$driver getITerms] {
      if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { set term } else continue }]
    set outputs [lmap term [$driver getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]
    if {[llength $outputs] != 1 || ![llength $inputs]} {
      flow_error "clock driver [$driver getName] of $net_name has [llength $outputs] outputs and [llength $inputs] inputs"
    }
    set output [lindex $outputs 0]
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} { flow_error "[$driver getName]/[[$input getMTerm] getName] is not connected" }
    }
    # The copy stands near the leaf buffer, so that its input wire is about
    # as short as the leaf buffer's: at the centre of its registers, 45 um
    # away, the longer input wire made them 60 ps late (run T7). Right
    # beside the leaf buffer the router could not clear 18 violations
    # among the clock wires there and stopped with an exception (run T8),
    # so it stands a sixth of the way towards its registers.
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$driver getLocation] x0 y0
    set x [expr {$x0 + ([tcl::mathop::+ {*}$xs] / [llength $xs] - $x0) / 6}]
    set y [expr {$y0 + ([tcl::mathop::+ {*}$ys] / [llength $ys] - $y0) / 6}]
    set copy [odb::dbInst_create $block $master "clkcopy_$copies"]
    set copy_net [odb::dbNet_create $block "clknet_copy_$copies"]
    $copy_net setSigType CLOCK
    foreach input $inputs { [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet] }
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    puts "clock leaf $net_name: [llength $iterms] registers to the $side to a copy of [$driver getName]"
  }
  connect_supplies

  # Signal slew, setup and hold at SS on the extracted wires
  set before [signal_slew_violations]
  repair_design -slew_margin $::env(TRIM_SLEW_MARGIN) -cap_margin 10
  puts "signal slew violations at SS before the repair: $before"
  repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -repair_tns 100

  # AXI4-Lite and capture-controller inputs in shift
  # Their hold counts from the mean arrival of scan_clk. In the flat design
  # that mean counts the partitions' registers and read 57 ps earlier at SS
  # than this level's own (run C6: 500.2 against 556.9 ps), where the flat
  # shift-mode hold missed by 2.9 ps, so their hold is repaired here against
  # the earlier mean.
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -min [expr {-$::env(TRIM_SCAN_INPUT_HOLD)}] -add_delay \
    [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
      s_axi_araddr* s_axi_arvalid s_axi_rready cap_rearm}]
  repair_hold $::env(TRIM_HOLD_MARGIN)
}

# Hold at FF, in the flow's constraints and in the shift mode's
if {$pass in {fast shift}} {
  repair_hold $::env(TRIM_HOLD_MARGIN)
}

# Placement of new and resized cells; the others are locked.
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

# The changed nets: every net of a new, resized or moved cell, and the
# nets that a cell left in place changed to or from
set changed_insts 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $placed_before $name] && \
    [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set old [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
  if {$same && $old eq $nets} continue
  incr changed_insts
  if {$same} {
    foreach net_name $nets old_name $old {
      if {$net_name ne $old_name} {
        if {$net_name ne ""} { dict set dirty $net_name 1 }
        if {$old_name ne ""} { dict set dirty $old_name 1 }
      }
    }
  } else {
    foreach net_name [concat $nets $old] { if {$net_name ne ""} { dict set dirty $net_name 1 } }
  }
}

set routed_nets {}
foreach net_name [dict keys $dirty] {
  set net [$block findNet $net_name]
  if {![signal_net $net]} continue
  if {[guide_net $net]} { lappend routed_nets $net_name }
}
puts "trim $pass: $changed_insts new, resized, moved or reconnected cells, [llength $routed_nets] nets routed again"
route_pass
