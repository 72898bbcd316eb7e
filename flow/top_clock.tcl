# Divided-clock distribution of the top: clock gates beside their
# registers, and a trunk with one tap for each port band

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

# Port bands
# Each partition's latitude is one band of the logic strip. A band reaches
# halfway to the next partition, and its centre is the partition's.
proc port_bands {partitions} {
  set centres {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres [lsort -real $centres]
  set bands {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set low [expr {$index == 0 ? -1e9 : ([lindex $centres $index-1] + [lindex $centres $index]) / 2}]
    set high [expr {$index == [llength $centres] - 1 ? 1e9 : ([lindex $centres $index] + [lindex $centres $index+1]) / 2}]
    lappend bands [list $low $high [lindex $centres $index]]
  }
  return $bands
}

proc band_of {bands y} {
  set index 0
  foreach band $bands {
    lassign $band low high
    if {$y >= $low && $y < $high} { return $index }
    incr index
  }
  flow_error "latitude $y is in no port band"
}

# Sink clusters
# Items are {iterm x y}. A cluster is halved across its longer side until
# it holds at most size sinks within a half perimeter of span.
proc split_cluster {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_cluster [lrange $sorted $half end] $size $span]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

# Clock gates beside their registers
# Every gate on a divided clock is split by port band and into clusters of
# its registers, and each cluster gets a copy of the gate among its
# registers, which it drives without a tree of its own. The copies share
# the enable and the test enable. Returns the number of gates added.
proc clone_clock_gates {net bands size span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { flow_error "no master $master_name" }
  set added 0
  foreach gate_pin [net_loads $net] {
    set gate [$gate_pin getInst]
    if {![is_clock_gate $gate] || [[$gate_pin getMTerm] getName] ne "CLK"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set by_band {}
    foreach iterm [net_loads $gated] {
      lassign [inst_centre [$iterm getInst]] x y
      dict lappend by_band [band_of $bands $y] [list $iterm $x $y]
    }
    set clusters {}
    dict for {band items} $by_band { lappend clusters {*}[split_cluster $items $size $span] }
    $gate swapMaster $master
    place_at $gate {*}[centroid [lindex $clusters 0]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name clkgate_[string trim [$gate getName] _]_$index
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at $copy {*}[centroid $cluster]
      incr added
    }
    puts [format "clock gate %s: %d registers in %d clusters" [$gate getName] \
      [llength [concat {*}[dict values $by_band]]] [llength $clusters]]
  }
  return $added
}

# Trunk
# One buffer beside the divider gate drives a north and a south buffer,
# each halfway between its two port bands, and each of them a tap at the
# centre of its bands. The wires from the gate to every tap are equal by
# construction. A band without registers of the clock gets no tap. Returns
# the tap nets, south to north.
proc build_trunk {domain net bands buffer} {
  set loads [net_loads $net]
  set by_band {}
  set x_sum 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend by_band [band_of $bands $y] [pin_name $iterm]
    set x_sum [expr {$x_sum + $x}]
  }
  set x [expr {$x_sum / [llength $loads]}]
  set centres [lmap band $bands { lindex $band 2 }]
  set middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
  insert_buffer -net [$net getName] -load_pins [lmap iterm $loads { pin_name $iterm }] -buffer_cell $buffer \
    -location [list $x $middle] -buffer_name clktrunk_$domain -net_name clk_trunk_$domain
  set taps {}
  foreach {side first second} {south 0 1 north 2 3} {
    set present [lmap band [list $first $second] { expr {[dict exists $by_band $band] ? $band : [continue]} }]
    if {![llength $present]} continue
    set pins [concat {*}[lmap band $present { dict get $by_band $band }]]
    set trunk [net_of [lindex $pins 0]]
    insert_buffer -net [$trunk getName] -load_pins $pins -buffer_cell $buffer \
      -location [list $x [expr {([lindex $centres $first] + [lindex $centres $second]) / 2}]] \
      -buffer_name clktrunk_${domain}_$side -net_name clk_trunk_${domain}_$side
    foreach band $present {
      set pins [dict get $by_band $band]
      insert_buffer -net [[net_of [lindex $pins 0]] getName] -load_pins $pins -buffer_cell $buffer \
        -location [list $x [lindex $centres $band]] \
        -buffer_name clktap_${domain}_${band}_ -net_name clk_tap_${domain}_${band}_
      lappend taps [[net_of [lindex $pins 0]] getName]
    }
  }
  return $taps
}

proc net_of {pin} { return [[[ord::get_db_block] findITerm $pin] getNet] }

proc driver_of {pin} {
  foreach iterm [[net_of $pin] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
  }
  flow_error "no driver for $pin"
}

# Mean SS arrival of the registers in each band of a clock
proc band_means {clock bands} {
  set sums {}
  dict for {name pins} [::clock_arrival::latencies] {
    if {$name ne $clock} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      lassign [inst_centre [sta::sta_to_db_inst [$pin instance]]] x y
      dict lappend sums [band_of $bands $y] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [dict map {band values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Taps of a clock brought within a tolerance of its latest band by delay
# buffers ahead of their tap buffers. The target stays that of the first
# round, because one buffer (about 16 ps) is more than the tolerance and a
# moving target made the bands chase each other. A buffer's delay is taken
# from the band's last move.
proc balance_bands {clock domain bands tolerance delay_buffer} {
  set_propagated_clock [all_clocks]
  set step {}
  set before {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means [band_means $clock $bands]
    if {$round == 1} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
    puts "$clock band means at SS, round $round: [dict map {band mean} $means {format %.1f $mean}]"
    dict for {band mean} $before {
      lassign $mean old count
      if {$count > 0 && [dict get $means $band] - $old > 4.0} {
        dict set step $band [expr {([dict get $means $band] - $old) / $count}]
      }
    }
    set before {}
    dict for {band mean} $means {
      set lag [expr {$latest - $mean}]
      if {$lag <= $tolerance} continue
      set delay [expr {[dict exists $step $band] ? [dict get $step $band] : 16.0}]
      set count [expr {max(1, int(round($lag / $delay)))}]
      dict set before $band [list $mean $count]
      set inst [[ord::get_db_block] findInst [driver_of_tap $domain $band]]
      lassign [inst_centre $inst] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell $delay_buffer -location [list $x $y] \
          -buffer_name clkband_${domain}_${band}_ -net_name clk_band_${domain}_${band}_
      }
    }
    if {![dict size $before]} return
    detailed_placement
  }
  flow_error "$clock bands not within $tolerance ps after six rounds"
}

proc driver_of_tap {domain band} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktap_${domain}_${band}_* [$inst getName]]} { return [$inst getName] }
  }
  flow_error "no tap buffer for $domain band $band"
}

# Early leaves
# Registers behind a gate copy arrive one gate delay (about 35 ps at SS)
# after those on a plain leaf, so the leaves more than a tolerance ahead of
# the clock's mean get delay buffers ahead of their driver.
proc pad_early_leaves {clock tolerance delay_buffer} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves {}
  set all {}
  dict for {name pins} [::clock_arrival::latencies] {
    if {$name ne $clock} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set value [expr {[dict get $corners slow] * 1e12}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves [$net getName] $value
      lappend all $value
    }
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set padded 0
  dict for {name values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lag [expr {$target - $mean}]
    if {$lag <= $tolerance} continue
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { flow_error "no driver on the leaf net $name" }
    set input [expr {[is_clock_gate $driver] ? "CLK" : "A"}]
    lassign [inst_centre $driver] x y
    for {set index 0} {$index < max(1, int(round($lag / 16.0)))} {incr index} {
      insert_buffer -load_pins [list [$driver getName]/$input] -buffer_cell $delay_buffer -location [list $x $y] \
        -buffer_name clkleaf_ -net_name clk_leaf_
      incr padded
    }
  }
  puts [format "%s leaves: mean %.1f ps, %d delay buffers ahead of early leaves" $clock $target $padded]
  detailed_placement
}
