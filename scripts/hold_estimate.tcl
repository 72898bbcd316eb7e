# Hold slack at every register data pin of a routed level at one corner, on
# its extracted wires and on the flow's placement and global-route estimates
source flow/common.tcl
source flow/timing.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
set corner $::env(HOLD_CORNER)
define_corners $corner
foreach lib $::env(HOLD_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
read_timing $::env(HOLD_SDC) $::env(HOLD_SPEF)
sta::set_analysis_type_cmd on_chip_variation

set pins [all_registers -data_pins]
proc slacks {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin slack_min] }
  return $values
}
set routed [slacks $pins]

estimate_parasitics -placement
set placed [slacks $pins]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_macro_extension 2
global_route -allow_congestion
estimate_parasitics -global_routing
set global [slacks $pins]

set out [open $::env(HOLD_OUT) w]
puts $out "pin,corner,routed,placement,global_route"
foreach pin $pins routed_slack $routed placed_slack $placed global_slack $global {
  puts $out [join [list [get_full_name $pin] $corner $routed_slack $placed_slack $global_slack] ,]
}
close $out
puts "hold estimate $corner: [llength $pins] pins"
