# Port partition tsn_port: flow settings by stage

DESIGN_NAME      = tsn_port
LEVEL_KIND       = partition
RTL_LIST         = rtl/tsn_port.f
SDC_FLOW         = constraints/tsn_port.sdc
ASYNC_INPUTS     = 
STAGES           = synth floorplan pins pdn scan gplace place placed_abstract cts route eco fill final abstract

# Synthesis
CLOCK_PERIOD     = 889
VT_LIST          = LVT RVT SLVT
BLACKBOX_MODULES =
BLACKBOX_PARAMETERS =
SCAN_ENABLE_PORT = scan_en

# Floorplan
# About a third of the synthesized area is added later by scan flops, the
# clock tree, repair and the hold buffers of the scan hops; the core is sized
# so that the final cells fill 58% of it. Run P4 grew by 1.37 with BUFx2 as
# the only hold buffer, runs P5 and P6 by 1.39 and 1.41 with hold-delay cells.
PLACED_GROWTH       = 1.41
TARGET_UTILIZATION  = 0.58
PARTITION_CHANNEL   = 10
CORE_MARGIN         = 1.08
# The top holds about 17,000 of its own cells against 25,000 in a partition.
TOP_CELL_RATIO      = 0.68
SRAM_CHANNEL        = 10
MACRO_GAP           = 1.08
MACRO_HALO          = 2.16
SRAM_MASTERS        = u_ss fakeram_256x128 u_st fakeram_256x64 u_gcl_a fakeram_256x64 u_gcl_b fakeram_256x64
MACRO_LEFS_PLAN     = fakeram_256x64 fakeram_256x128
DIE_ASPECT          = 1.5

# Pins
PIN_LAYER_H      = M4
PIN_LAYER_V      = M5

# Power grid
# Straps every 5.4 um keep the M1 and M2 rails short, which carry most of
# the drop beside the clock buffers.
GRID_STRAP_PITCH = 5.4

# Scan
SCAN_CHAINS      = 6
SCAN_FIRST_CHAIN = 0
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
SCAN_EXCLUDE     =

# Placement
PLACE_DENSITY    = 0.62
MAX_ROUTING_LAYER = M5

# Placed abstract
# The top's floorplan reads this view of the placed partition, so that it can
# go ahead while the partition is routed. It is not a sign-off view.
SCRIPT_placed_abstract       = abstract
VIEW_CORNERS_placed_abstract = slow fast
PREVIOUS_cts                 = place

# Clock tree
# The tree runs from the clk_core pin at the middle of the east edge. Clock
# wires are estimated on M5, where the tree is routed, and every level is a
# BUFx12f so that the leaves see a short, sharp edge.
CTS_WIRE_LAYER       = M5
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
CTS_BUFFERS          = BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE     = 30
CTS_CLUSTER_DIAMETER = 30
# Setup is repaired to 15 ps on estimated wires, because the extracted
# routing of the reset fan-out came out 9 ps slower than the global route.
SETUP_MARGIN         = 15
# The top sees hold inside the partition a few ps worse than the partition
# alone, so hold is repaired with 10 ps to spare at both corners.
HOLD_MARGIN          = 10
STAGE_VARIABLES_cts  = CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  SETUP_MARGIN HOLD_MARGIN
EXTRA_INPUTS_cts     = flow/timing.tcl

# Routing
# Signals stop at MAX_ROUTING_LAYER. M1 holds the cell pins and the rails and
# is reached only by pin access.
MIN_ROUTING_LAYER       = M2
MIN_CLOCK_ROUTING_LAYER = M4
ROUTING_ADJUSTMENT      = 0.25
# Extracted hold came out 11 ps worse than at global route (run P5). With
# 20 ps to spare (run P6) the repair cost 4% of the area, so 15 are kept.
ROUTE_HOLD_MARGIN       = 15
STAGE_VARIABLES_route   = MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN ROUTE_HOLD_MARGIN
EXTRA_INPUTS_route      = flow/timing.tcl

# Routed ECO
# Slew, setup and hold are repaired at SS, then hold at FF, on the extracted
# wires, each pass in a session of its own, and the block is routed again
# after each. Each new route moves the slew of the long port nets by a few
# ps (one port input 2 ps over the limit in run P10, another 3 ps over after
# an ECO repaired with 15 ps to spare), so the slew repair keeps 30 ps.
SCRIPT_eco            = route_eco
ECO_PASSES            = setup hold
VIEW_CORNERS_eco      = $(ECO_PASSES)
ECO_ESTIMATE          = spef
ECO_SLEW_MARGIN       = 30
ECO_SETUP_MARGIN      = 15
ECO_HOLD_MARGIN       = 10
STAGE_VARIABLES_eco   = ECO_PASSES ECO_ESTIMATE ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES \
  MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT
EXTRA_INPUTS_eco      = flow/timing.tcl

# Fill, extraction and stream
# Rows take fill of their neighbours' threshold voltage, so every flavour is listed.
SCRIPT_fill           = final
FILL_CELLS            = $(foreach tag,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))
# The clock insertion that the top balances against is measured behind the
# top's clock feed buffer.
PARTITION_CLOCK_DRIVER = BUFx12f_ASAP7_75t_L
STAGE_VARIABLES_fill  = FILL_CELLS RCX_RULES KLAYOUT_TECH GDS_LIBRARIES PARTITION_CLOCK_DRIVER
EXTRA_INPUTS_fill     = flow/timing.tcl flow/stream_gds.py

# Final ECO
# Setup misses left after extraction are mended by SLVT swaps in place.
SCRIPT_final          = eco
STAGE_VARIABLES_final = KLAYOUT_TECH GDS_LIBRARIES
EXTRA_INPUTS_final    = flow/timing.tcl flow/stream_gds.py

# Routed abstract
# The hand-off views: abstract LEF and one timing view a corner, written from
# the routed and extracted partition into views/.
VIEW_CORNERS_abstract    = slow typical fast
STAGE_VARIABLES_abstract = TYPICAL_LIBS
