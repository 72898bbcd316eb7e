# Scan chains in the order of the clock tree's leaves
#
# Global placement stitches the chains by location, before any clock tree
# exists, so that a hop often joins two leaf nets whose clocks differ by tens
# of ps and needs hold cells. Once the tree is built, the chains of each clock
# are stitched again with the same ports and lengths: leaf net by leaf net
# from the latest clock arrival to the earliest, and by location within a
# leaf net. A hop between leaf nets then launches from the later clock.

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_out_buffer_pin {} { lindex $::env(MIN_BUF_CELL_AND_PORTS) 1 }

# The next stop of a chain below a net: an SI pin or a scan output buffer,
# reached directly or through the buffers that repair put on the hop
proc next_in_chain {net buffers_name} {
  upvar $buffers_name buffers
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend buffers $inst
          }
        }
      }
    }
  }
  if {[llength $found] != 1} { flow_error "scan chain branches at net [$net getName]: [llength $found] stops" }
  return [lindex $found 0]
}

# Flops of the chain on one scan input port, and its output buffer
proc trace_chain {port buffers_name} {
  upvar $buffers_name buffers
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"]
  if {$scan_in eq "NULL"} { flow_error "no scan input $port" }
  set net [$scan_in getNet]
  set flops {}
  while 1 {
    set inst [next_in_chain $net buffers]
    if {[string match scan_out_buffer_* [$inst getName]]} { return [list $flops $inst] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { flow_error "scan flop [$inst getName] drives no net" }
  }
}

proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)

  # Clock arrival of every register at the loaded corners, in ps
  set clock_of {}
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {[string match scan* $clock]} continue
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set clock_of $name $clock
      dict for {corner seconds} $corners { dict set arrivals $name $corner [expr {$seconds * 1e12}] }
    }
  }
  set corners [lsort [dict keys [dict get $arrivals [lindex [dict keys $arrivals] 0]]]]
  set key_corner [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]

  # Present chains, grouped by the clock of their flops
  set hop_buffers {}
  set groups {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
    lassign [trace_chain $port hop_buffers] flops out_buffer
    set clocks [lsort -unique [lmap inst $flops { dict get $clock_of [$inst getName] }]]
    if {[llength $clocks] != 1} { flow_error "scan chain $port spans clocks $clocks" }
    dict lappend groups [lindex $clocks 0] [list $port $flops $out_buffer]
  }

  # Take the chains off their nets
  dict for {clock members} $groups {
    foreach member $members {
      lassign $member port flops out_buffer
      foreach inst $flops { [$inst findITerm SI] disconnect }
      [$out_buffer findITerm [scan_out_buffer_pin]] disconnect
    }
  }
  set removed 0
  set pending [lsort -unique $hop_buffers]
  set progress 1
  while {$progress} {
    set progress 0
    foreach inst $pending {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
      odb::dbInst_destroy $inst
      set pending [lsearch -all -inline -not -exact $pending $inst]
      incr removed
      set progress 1
      break
    }
  }

  set hops 0
  set between 0
  set later 0
  set worst_later 0.0
  set wire 0
  dict for {clock members} $groups {
    # Leaf nets, latest first
    set leaves {}
    foreach member $members {
      foreach inst [lindex $member 1] { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    }
    set keys {}
    dict for {net flops} $leaves {
      set sum 0.0
      foreach inst $flops { set sum [expr {$sum + [dict get $arrivals [$inst getName] $key_corner]}] }
      lappend keys [list $net [expr {$sum / [llength $flops]}]]
    }
    set keys [lsort -real -decreasing -index 1 $keys]

    # Within a leaf net, nearest neighbour from where the chain stands
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[[lindex $members 0 0]\]"]
    set here [list [[$scan_in getBBox] xCenter] [[$scan_in getBBox] yCenter]]
    set order {}
    foreach key $keys {
      set flops [dict get $leaves [lindex $key 0]]
      while {[llength $flops]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $flops]} {incr i} {
          set d [distance $here [inst_center [lindex $flops $i]]]
          if {$best_distance < 0 || $d < $best_distance} {
            set best $i
            set best_distance $d
          }
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set here [inst_center $inst]
        set flops [lreplace $flops $best $best]
      }
    }

    # Stitching, each chain with its former length
    set start 0
    foreach member $members {
      lassign $member port flops out_buffer
      set length [llength $flops]
      set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"] getNet]
      set previous ""
      foreach inst [lrange $order $start [expr {$start + $length - 1}]] {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
          incr hops
          set wire [expr {$wire + [distance [inst_center $previous] [inst_center $inst]]}]
          if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr between
            set late [tcl::mathfunc::max {*}[lmap corner $corners {
              expr {[dict get $arrivals [$inst getName] $corner] - [dict get $arrivals [$previous getName] $corner]}
            }]]
            if {$late > 0} {
              incr later
              set worst_later [expr {max($worst_later, $late)}]
            }
          }
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
        set previous $inst
      }
      [$out_buffer findITerm [scan_out_buffer_pin]] connect $net
      $out_buffer setLocation {*}[$previous getLocation]
      $out_buffer setPlacementStatus PLACED
      puts "scan chain $port: $clock, $length flops in leaf order"
      incr start $length
    }
  }

  # Nets left with a driver alone
  foreach net [$block getNets] {
    if {![string match *_scan [$net getName]]} continue
    if {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  puts [format "scan order: %d hops, %d between leaf nets, %d with a later capture (worst %.1f ps, %s), %.0f um of hops, %d hop buffers removed" \
    $hops $between $later $worst_later [join $corners /] [ord::dbu_to_microns $wire] $removed]
}
