# Top pin placement from the data flow
source flow/common.tcl
source flow/top_common.tcl

load_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set layer_h $::env(PIN_LAYER_H)
set layer_v $::env(PIN_LAYER_V)

# Edge of every port, by name
set partition [[ord::get_db] findMaster $::env(PARTITION_BLOCK)]
set height [ord::dbu_to_microns [$partition getHeight]]
set core [$block getCoreArea]
set rules {}
# Each port's streams sit at its partition's latitude, port 0 at the north.
# An rx pin faces its partition pin on the same layer and track, so that
# the pin, its buffer in the channel and the partition pin share one M4
# track with no jogs.
set pin_edge [ord::dbu_to_microns [$die xMin]]
for {set port 0} {$port < 4} {incr port} {
  set south [placed_partition_bottom $port [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]] $height]
  set north [expr {$south + $height}]
  foreach term [$block getBTerms] {
    if {![regexp "^rx${port}_(.*)\$" [$term getName] -> field]} continue
    set mterm [$partition findMTerm rx_$field]
    if {$mterm eq "NULL"} { flow_error "no partition pin rx_$field for [$term getName]" }
    set box [$mterm getBBox]
    set y [expr {$south + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name [$term getName] -layer $layer_h -location [list $pin_edge $y] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
  }
  lappend rules "tx${port}_*" [list right $south $north]
}
# North and south pins stay east of the partition column, over the rows
# where their buffers and registers are placed.
set east [expr {$::env(CORE_MARGIN) + [port_channel_width] + [ord::dbu_to_microns [$partition getWidth]] + $::env(MACRO_HALO)}]
lappend rules {scan_clk} [list top $east $die_width]
lappend rules {scan_*} [list bottom $east $die_width]
lappend rules {*} [list top $east $die_width]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
set assigned {}
foreach {pattern edge} $rules {
  set names {}
  foreach name $unplaced {
    if {[string match $pattern $name] && $name ni $assigned} { lappend names $name }
  }
  if {![llength $names]} { flow_error "pin rule $pattern matches no port" }
  lappend assigned {*}$names
  set side [lindex $edge 0]
  set region [expr {[llength $edge] > 1 ? "$side:[lindex $edge 1]-[lindex $edge 2]" : "$side:*"}]
  set_io_pin_constraint -pin_names $names -region $region
}

place_pins -hor_layers $layer_h -ver_layers $layer_v -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { flow_error "pin [$term getName] not placed" }
}

save_stage pins
