# Global placement, then scan chains stitched by location within each clock tree
source flow/common.tcl

load_stage scan
apply_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# Clock tree of every scan flop
# A flop belongs to the tree whose root its clock reaches through clock gates.
set tree_names {}
set roots {}
set tree_flops {}
foreach {tree pin} $::env(SCAN_TREES) {
  # A misspelt root of a divided tree would let its flops trace on through
  # the divider gate to the core tree, so every root must exist.
  if {[$block findITerm $pin] eq "NULL"} { flow_error "no root $pin for $tree" }
  lappend tree_names $tree
  dict set roots $pin $tree
  dict set tree_flops $tree {}
}

proc clock_tree {net roots} {
  set start [$net getName]
  set seen {}
  while {[lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $roots $pin]} { return [dict get $roots $pin] }
    if {![string match ICG* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} break
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} break
  }
  flow_error "clock net $start reaches no tree root (last net [lindex $seen end])"
}

set net_trees {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { flow_error "scan flop [$inst getName] has no clock" }
  set name [$clock getName]
  if {![dict exists $net_trees $name]} { dict set net_trees $name [clock_tree $clock $roots] }
  lassign [$inst getLocation] x y
  dict lappend tree_flops [dict get $net_trees $name] [list $inst $x $y]
}

# Chains for each tree
# Chains are shared out in proportion to each tree's flops by largest
# remainder, with at least one for every tree.
set chains $::env(SCAN_CHAINS)
if {[llength $tree_names] > $chains} { flow_error "[llength $tree_names] clock trees for $chains chains" }
set total 0
foreach tree $tree_names {
  set count [llength [dict get $tree_flops $tree]]
  if {$count == 0} { flow_error "no scan flops on $tree" }
  incr total $count
}
set given 0
foreach tree $tree_names {
  set count [llength [dict get $tree_flops $tree]]
  set share [expr {max(1, $chains * $count / $total)}]
  dict set tree_chains $tree $share
  dict set remainders $tree [expr {$chains * $count - $share * $total}]
  incr given $share
}
while {$given != $chains} {
  set order {}
  foreach tree $tree_names {
    if {$given > $chains && [dict get $tree_chains $tree] == 1} continue
    lappend order [list $tree [dict get $remainders $tree]]
  }
  set step [expr {$given < $chains ? 1 : -1}]
  set tree [lindex [lsort -integer -index 1 [expr {$step > 0 ? "-decreasing" : "-increasing"}] $order] 0 0]
  dict incr tree_chains $tree $step
  dict incr remainders $tree [expr {-$step * $total}]
  incr given $step
}

# Stitching
# Each tree's flops are cut into equal stripes by latitude, northernmost
# first. A chain starts in the southern lane of its stripe, at the end nearer
# its scan input pin, and runs in a serpentine of 20-row lanes to the north.
set lane [ord::microns_to_dbu 5.4]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set port $::env(SCAN_FIRST_CHAIN)
set chain 0

foreach tree $tree_names {
  set flops [lsort -integer -decreasing -index 2 [dict get $tree_flops $tree]]
  set count [llength $flops]
  set stripes [dict get $tree_chains $tree]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { flow_error "no scan ports for chain $port" }

    set lanes {}
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    foreach flop [lrange $flops $first $last] {
      dict lappend lanes [expr {[lindex $flop 2] / $lane}] $flop
    }
    if {![dict size $lanes]} { flow_error "no flops for chain $port on $tree" }
    set rows [lsort -integer [dict keys $lanes]]
    set south [dict get $lanes [lindex $rows 0]]
    set middle 0
    foreach flop $south { incr middle [lindex $flop 1] }
    set middle [expr {$middle / [llength $south]}]
    set eastward [expr {[[$scan_in getBBox] xCenter] < $middle}]

    set ordered {}
    foreach row $rows {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -integer -index 1 $direction [dict get $lanes $row]] {
        lappend ordered [lindex $flop 0]
      }
      set eastward [expr {!$eastward}]
    }

    set net [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL drives each scan output with a constant or with logic, which the chain replaces.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 1]] connect $net
    [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 2]] connect $out_net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $port: $tree, [llength $ordered] flops"
    incr port
    incr chain
  }
}
connect_supplies

estimate_parasitics -placement
save_stage gplace
check_constrained
report_stage gplace
write_def $::env(BUILD_DIR)/gplace.def
