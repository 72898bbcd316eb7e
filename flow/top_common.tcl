# Shared by the top's pin and macro stages

# Lower edge of a port's partition as placed: on a row edge, and with the
# partition's own M4 tracks on the top's, so that the router reaches its pins
# straight from the east (off the track grid it found no access point to
# the clock pin, DRT-0073). Returns microns.
proc placed_partition_bottom {port core_bottom core_top partition_height} {
  set block [ord::get_db_block]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set pitch [[[ord::get_db_tech] findLayer $::env(PIN_LAYER_H)] getPitch]
  set bottom [ord::microns_to_dbu $core_bottom]
  set wanted [ord::microns_to_dbu [partition_bottom $port $core_bottom $core_top $partition_height]]
  set first [expr {int(floor(double($wanted - $bottom) / $row))}]
  for {set step 0} {$step < 64} {incr step} {
    foreach k [list [expr {$first - $step}] [expr {$first + $step + 1}]] {
      set y [expr {$bottom + $k * $row}]
      if {$y % $pitch == 0} { return [ord::dbu_to_microns $y] }
    }
  }
  flow_error "no row edge on the $::env(PIN_LAYER_H) track grid near [ord::dbu_to_microns $wanted] um"
}

# Width of the port buffer channel between the die's west edge and the
# partition column, in microns. Its rows get their supply only from the
# first M5 strap pair of the core grid (0.12 um straps 0.072 um apart, the
# first centred half a strap pitch in from the core edge, as in pdn.tcl), so
# they must run past that pair, and the partition's halo lies beyond them.
# The width is a multiple of 0.432 um to keep the partition on the site and
# M5 grids.
proc port_channel_width {} {
  set strap_east [expr {$::env(GRID_STRAP_PITCH) / 2 + 0.06 + 0.072 + 0.12}]
  set width [snap_up [expr {$strap_east + 0.1 + $::env(MACRO_HALO)}] 0.432]
  if {$width > 12.0} { flow_error "port channel of $width um is over the 12 um channel limit" }
  return $width
}
