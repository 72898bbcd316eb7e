# Timing summaries for the stages with a clock tree

# Setup and hold at each corner, in ps
proc report_corners {name} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                     [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend values [expr {$value * 1e12}]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name $corner {*}$values]
  }
}

# Insertion delay and spread at the registers, from the block pin
proc report_insertion {} {
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e12}] }
      }
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock %s %s: %d leaves, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Worst slew over the loaded corners at the pins of the clock tree, and at
# the register clock pins alone
proc report_clock_slew {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] { lappend pins [sta::find_pin [$iterm getName]] }
  }
  foreach {kind list} [list tree $pins registers [all_registers -clock_pins]] {
    set worst 0.0
    set where ""
    foreach pin $list {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    puts [format "clock slew at %s: worst %.1f ps at %s over %d pins" $kind $worst $where [llength $list]]
  }
}

# Hold repair
# The kit's hold-delay cells fall under the *xp* don't-use pattern. HB1xp67
# alone is freed for hold repair, with every other buffer barred meanwhile,
# because it gives more delay than a BUFx2 in 80% of its area and the
# repair would otherwise pick HB4xp67, the best delay per area but 40%
# larger than a BUFx2.
proc repair_hold {margin} {
  set other_buffers [get_lib_cells -quiet {*/BUF* */HB2xp67* */HB3xp67* */HB4xp67*}]
  set_dont_use $other_buffers
  unset_dont_use [get_lib_cells */HB1xp67_ASAP7*]
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $margin -setup_margin 0
  set_opt_config -disable_buffer_pruning false
  unset_dont_use $other_buffers
  apply_dont_use
}

# Constraints on the built tree
# The SDC places its port delays at the register nearest the mean clock
# arrival, measured while it is read, so the parasitics must be in place
# first: read without them, the shift mode's reference register sat 12 ps
# from the mean on the wires (run T10: scan_in[29] hold +9.4 ps in the flow,
# -2.5 ps in sign-off). They are read again afterwards, because a set_load
# after the parasitics is timed wrongly until then. Sign-off reads its
# layout in this order.
proc load_parasitics {source corners} {
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } elseif {[llength $corners] > 1} {
    foreach corner $corners { read_spef -corner $corner $source }
  } else {
    read_spef $source
  }
}

proc read_timing {sdc parasitics {corners {}}} {
  load_parasitics $parasitics $corners
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  load_parasitics $parasitics $corners
}
