# iris_tsnt derates, one definition for every mode (sourced by
# constraints/iris_tsnt.sdc, which the flow and the functional mode read, and
# by constraints/iris_tsnt_shift.sdc)
# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
# A partition's timing view holds one arc a clock edge and output: the
# nominal longest path from its clock pin, which the late derate above turns
# into the flat late delay. Its shortest path is shorter: at most 0.907 of
# the longest at SS and 0.934 at FF (scripts/view_ratio.tcl, made from the
# routed partition), so the early derate of 0.95 on the view read the
# partitions' outputs up to 20 ps later than the flat netlist, and the top's
# hold repair missed them (flat hold +1.6 ps at SS in run C2). The early
# derate on a partition is therefore 0.95 times the smallest ratio, rounded
# down. The flat netlist has no partition cell, so there it matches nothing.
set partition_cells [get_lib_cells -quiet */tsn_port]
if {[llength $partition_cells]} {
  set_timing_derate -early 0.86 -cell_delay $partition_cells
}
