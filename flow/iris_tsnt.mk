# Top level iris_tsnt: flow settings by stage

DESIGN_NAME      = iris_tsnt
LEVEL_KIND       = top
RTL_LIST         = rtl/tsn_port.f rtl/iris_tsnt.f
SDC_FLOW         = constraints/iris_tsnt.sdc
# Constraints that the flow SDC and the mode files source; they count in
# every stage key and go to the hand-off.
SDC_INCLUDES     = constraints/iris_tsnt_derate.sdc
ASYNC_INPUTS     = rst_core_n rst_half_n rst_qtr_n
STAGES           = synth floorplan pins macros pdn scan gplace place cts route eco trim fill clock_late final abstract
MACROS           = fakeram_256x64 fakeram_256x128

# The routed partition enters as a block with its abstract and its timing
# view for each corner.
PARTITION_BLOCK  = tsn_port
PARTITION_DIR    = build/flow/tsn_port
BLOCK_LEFS       = $(PARTITION_DIR)/views/tsn_port.lef
BLOCK_SLOW_LIBS  = $(PARTITION_DIR)/views/tsn_port_slow.lib
BLOCK_FAST_LIBS  = $(PARTITION_DIR)/views/tsn_port_fast.lib
EXTRA_INPUTS_floorplan = $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)
KEY_PREREQUISITES_floorplan = partition-views

# Synthesis
CLOCK_PERIOD     = 889
VT_LIST          = LVT RVT SLVT
BLACKBOX_MODULES = tsn_port
BLACKBOX_PARAMETERS = STAT_COUNTERS
SCAN_ENABLE_PORT = scan_en

# Floorplan
PLACED_GROWTH       = 1.28
# The top strip is sized by its routing rather than by its cells. With the
# rx port buffer channel west of the partitions, a target of 58% left a
# 12 um strip, where the routing stage's wire buffers found no free rows.
# At 38% the die grows by the channel's 8.2 um and the strip keeps its 20 um.
TARGET_UTILIZATION  = 0.38
PARTITION_CHANNEL   = 10
CORE_MARGIN         = 1.08
SRAM_CHANNEL        = 10
MACRO_GAP           = 1.08
MACRO_HALO          = 2.16
DIE_ASPECT          = 1.5
SRAM_MASTERS        = u_ss fakeram_256x128 u_st fakeram_256x64 u_gcl_a fakeram_256x64 u_gcl_b fakeram_256x64

# Pins
SCRIPT_pins      = top_pins
EXTRA_INPUTS_pins = flow/top_common.tcl
EXTRA_INPUTS_macros = flow/top_common.tcl
# Each rx port buffer drives two RVT BUFx2 in the channel before its
# partition pin: at FF the rx paths missed hold by up to 14.6 ps in shift
# (run T5) and had 218 ps of setup to spare at SS. Two add about 30 ps at
# FF and 60 ps at SS.
RX_DELAY_CELL    = BUFx2_ASAP7_75t_R
RX_DELAY_COUNT   = 2
STAGE_VARIABLES_macros = RX_DELAY_CELL RX_DELAY_COUNT
PIN_LAYER_H      = M4
PIN_LAYER_V      = M5

# Power grid
# Five mesh straps of each net fall within every 50 um bump pitch. With two
# (a 25 um mesh) the drop read 3.1% however the bumps were placed, and even
# with every M9 strap fed along its length it read 2.5%, most of it in M5 to
# M7 over the SRAMs.
GRID_STRAP_PITCH = 10.8
MESH_PITCH       = 10.0

# Scan
# Chains 0 to 23 pass through the partitions, the top's own are 24 to 31.
SCAN_CHAINS      = 8
SCAN_FIRST_CHAIN = 24
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
# Clock generation (reset synchronizers and the divide counter) stays out of
# scan. Synthesis renames the synchronizers' last stages after their outputs
# and merges the counter's low bit with the half_phase register.
SCAN_EXCLUDE     = u_clock_gen.* rst_*_sync_n* half_phase*
# The top's chains each keep to one clock tree. In shift mode the trees carry
# scan_clk through different branches of the root, and a chain that changed
# tree would need a lockup latch.
SCAN_TREES       = clk_core u_clock_gen.u_root_mux.u_mux/Y \
  clk_half u_clock_gen.u_half_gate.u_icg/GCLK clk_qtr u_clock_gen.u_qtr_gate.u_icg/GCLK
SCRIPT_gplace    = top_gplace
STAGE_VARIABLES_gplace = SCAN_TREES

# Placement
PLACE_DENSITY    = 0.62
MAX_ROUTING_LAYER = M7

# Clock tree
# Register trees as in the partition. The partitions and the divider gates
# get branches of their own from the root mux, and every branch is padded
# with BUFx4f delay buffers until its mean arrival at SS is within the
# tolerance of the latest one.
CTS_WIRE_LAYER        = M5
CTS_ROOT_BUFFER       = BUFx12f_ASAP7_75t_L
CTS_BUFFERS           = BUFx12f_ASAP7_75t_L
CTS_DELAY_BUFFER      = BUFx4f_ASAP7_75t_L
CTS_CLUSTER_SIZE      = 30
CTS_CLUSTER_DIAMETER  = 30
CTS_MAX_SLEW          = 60
CTS_BALANCE_TOLERANCE = 10
# Clock gates of the divided clocks are copied for every 16 of their
# registers within a half perimeter of 30 um. An ICGx4 drives such a group
# at about 35 ps of slew at TT, against 60 allowed, where an ICGx2 would
# come near the limit.
CTS_GATE_CLUSTER      = 16
CTS_GATE_SPAN         = 30
CTS_GATE_CELL         = ICGx4_ASAP7_75t_L
CTS_BAND_TOLERANCE    = 10
CTS_LEAF_TOLERANCE    = 15
# The tree builder leaves alone a net that one of its own buffer cells
# drives (CTS-0105), so the trunks and taps are of another cell.
CTS_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_L
PARTITION_INSERTION   = $(PARTITION_DIR)/final.insertion
SCRIPT_cts            = top_cts
VIEW_CORNERS_cts      = tree hold setup
SETUP_MARGIN          = 15
# FF hold is repaired only on the tree, since global route loads SS alone,
# so it keeps 15 ps for what routing and extraction take.
HOLD_MARGIN           = 15
STAGE_VARIABLES_cts   = CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_MAX_SLEW CTS_BALANCE_TOLERANCE CTS_GATE_CLUSTER CTS_GATE_SPAN CTS_GATE_CELL \
  CTS_BAND_TOLERANCE CTS_LEAF_TOLERANCE CTS_TRUNK_BUFFER PARTITION_INSERTION SETUP_MARGIN HOLD_MARGIN
EXTRA_INPUTS_cts      = flow/timing.tcl flow/top_clock.tcl $(PARTITION_INSERTION)

# Routing
# Signals and the clock run on M2 to M7, over the partitions on M6 and M7.
MIN_ROUTING_LAYER       = M2
MIN_CLOCK_ROUTING_LAYER = M4
ROUTING_ADJUSTMENT      = 0.25
ROUTE_HOLD_MARGIN       = 20
STAGE_VARIABLES_route   = MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN ROUTE_HOLD_MARGIN
SCRIPT_route            = top_route
EXTRA_INPUTS_route      = flow/timing.tcl

# Routed ECO
# The clock branches drift from their balance on estimated wires once they
# are routed (run T3: clk_half registers 50 ps late, the partitions 15 ps
# early). The setup pass brings every branch to the 550 ps leaf target on
# the extracted wires, then repairs slew, setup and hold at SS on a new
# global route; the hold pass repairs hold at FF on the extracted wires.
# The block is routed again after each pass. Setup read 26 ps worse once
# extracted than at global route (run T3), so the repair keeps 30 ps.
# Register clock-pin slew is left to the trim stage: a buffer in series
# before a far register (ECO_CLOCK_SLEW, run T5) made it 30 ps late.
SCRIPT_eco            = route_eco
ECO_PASSES            = setup hold
VIEW_CORNERS_eco      = $(ECO_PASSES)
ECO_CLOCK_TARGET      = 550
ECO_ESTIMATE          = global_route
ECO_SLEW_MARGIN       = 30
ECO_SETUP_MARGIN      = 30
ECO_HOLD_MARGIN       = 10
STAGE_VARIABLES_eco   = ECO_PASSES ECO_CLOCK_TARGET ECO_ESTIMATE ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES \
  MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT PARTITION_INSERTION CTS_DELAY_BUFFER CTS_ROOT_BUFFER
EXTRA_INPUTS_eco      = flow/timing.tcl $(PARTITION_INSERTION)

# Routed trim
# The ECO's slew repair works on the global route's estimate, which read
# some long nets' slew up to 70 ps too low, and each of its passes routes
# the block again (run T5: 5 signal pins over 320 ps at SS and 13 register
# clock pins over 60 ps at TT at the end; run T6, whose trim stage routed
# the block again too: 9 new slew misses and 14 ps of setup lost). The
# trim stage repairs on the extracted wires and routes only the changed
# nets: at SS it gives the far registers of a slow leaf a copy of their
# leaf buffer and repairs slew, setup and hold, at FF hold, and at FF hold
# again in the shift mode's own constraints. Register
# clock-pin slew read up to 95% of its SS figure at TT, where sign-off
# judges it against 60 ps, so the stage works at SS to 55 ps. Hold keeps
# 10 ps, as in the ECO: with 5 ps, run T7 left 2.6 ps at FF in the flow's
# timing and -2.0 ps in sign-off's shift mode.
# Setup keeps 10 ps: with 5 ps the top closed at +5.8 ps in run C2 and at
# +4.2 ps in run C3, a build of the same commit on a second machine whose
# top parted from C2's after global routing (runs/c3_second_machine.rst),
# so 5 ps left no room for the spread between builds.
SCRIPT_trim           = route_trim
TRIM_PASSES           = extract slow fast shift
VIEW_CORNERS_trim     = $(TRIM_PASSES)
TRIM_CLOCK_SLEW       = 55
TRIM_SLEW_MARGIN      = 10
TRIM_SETUP_MARGIN     = 10
TRIM_HOLD_MARGIN      = 10
# Leaves of the top's clk_core registers more than 20 ps ahead of their mean
# are delayed. The port registers must stay within 44 ps of their mean and
# the domain within 100 ps of skew, against which run C6 had 56 and 104 ps
# with leaves up to 50 ps early.
TRIM_LEAF_TOLERANCE   = 20
# The flat mean arrival of scan_clk stood 57 ps before this level's at SS in
# run C6, so the AXI4-Lite and cap_rearm inputs repair their shift-mode hold
# against a mean 60 ps earlier.
TRIM_SCAN_INPUT_HOLD  = 60
# An output that shares its net with loads inside the level, or whose driver
# stands over 20 um from its pin, gets this buffer beside the pin, as the
# flow's own output buffers are.
TRIM_OUTPUT_BUFFER    = BUFx2_ASAP7_75t_L
STAGE_VARIABLES_trim  = TRIM_PASSES TRIM_CLOCK_SLEW TRIM_SLEW_MARGIN TRIM_SETUP_MARGIN TRIM_HOLD_MARGIN TRIM_SHIFT_SDC SHIFT_FAST_LIBS RCX_RULES \
  MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT TRIM_LEAF_TOLERANCE TRIM_SCAN_INPUT_HOLD TRIM_OUTPUT_BUFFER CTS_DELAY_BUFFER
TRIM_SHIFT_SDC        = constraints/iris_tsnt_shift.sdc
EXTRA_INPUTS_trim     = flow/timing.tcl $(TRIM_SHIFT_SDC) scripts/gate_lib.awk

# Fill, extraction and stream
# The partition's GDS is merged as the layout of its four instances.
SCRIPT_fill           = final
FILL_CELLS            = $(foreach tag,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))
BLOCK_GDS             = $(PARTITION_DIR)/final.gds
STAGE_VARIABLES_fill  = FILL_CELLS RCX_RULES KLAYOUT_TECH GDS_LIBRARIES BLOCK_GDS
EXTRA_INPUTS_fill     = flow/timing.tcl flow/stream_gds.py $(BLOCK_GDS)

# Late clk_core leaves
# A leaf net that the tree stage split for slew has one more buffer ahead of
# its registers, and those are the latest clk_core leaves of the top (run
# C8: 604.9 ps at SS). Their drivers become SLVT until every top register
# arrives by 595 ps, 5 ps inside the 600 ps insertion limit.
SCRIPT_clock_late       = clock_late
CLOCK_LATE_LIMIT        = 595
STAGE_VARIABLES_clock_late = CLOCK_LATE_LIMIT
EXTRA_INPUTS_clock_late = flow/timing.tcl

# Final ECO
# Setup misses left after extraction are mended by SLVT swaps in place. Hold
# at FF is judged one corner at a time by sign-off and the flat timing.
# The swaps take every path under 10 ps: swapping only failing paths left
# +5.8 ps in run C2 and +4.2 ps in run C3, the same commit on a second
# machine, so the margin was whatever the last swap happened to give.
SCRIPT_final          = eco
FINAL_SETUP_MARGIN    = 10
STAGE_VARIABLES_final = KLAYOUT_TECH GDS_LIBRARIES BLOCK_GDS FINAL_SETUP_MARGIN
EXTRA_INPUTS_final    = flow/timing.tcl flow/stream_gds.py $(BLOCK_GDS)

# Hand-off views
# The views are written in constraints of their own, in which clk_core and
# scan_clk pass the divider gates: with the divided clocks generated on the
# gates, the AXI4-Lite, capture-controller and scan ports had no arcs.
VIEW_CORNERS_abstract    = slow typical fast
VIEW_SDC                 = constraints/iris_tsnt_view.sdc
STAGE_VARIABLES_abstract = TYPICAL_LIBS VIEW_SDC
EXTRA_INPUTS_abstract    = $(VIEW_SDC)
# The Liberty check relates the flow constraints' divided and scan clocks to
# the port clocks that the views are written with.
VIEW_CLOCK_ALIASES       = clk_half=clk_core clk_qtr=clk_core scan_half=scan_clk scan_qtr=scan_clk
