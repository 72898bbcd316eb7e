# iris_tsnt timing views, in ps and fF
# A timing model relates every arc to a clock port. The divided clocks are
# generated on the divider gates inside the block, which left the AXI4-Lite,
# capture-controller and scan ports of the flow's constraints without arcs,
# so the views are written with clk_core and scan_clk passing through the
# gates. Every clk_half and clk_qtr edge is a clk_core edge, so the arcs hold
# as they are, and the chip gives the AXI4-Lite ports a multicycle of 2 and
# the capture-controller ports one of 4 (doc/integration.rst). Port delays,
# drivers, loads, uncertainty and derates have no place in a model.
set core_period 889.0
set scan_period 5000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
# The root mux passes either clock, never both.
set_clock_groups -logically_exclusive -group clk_core -group scan_clk
