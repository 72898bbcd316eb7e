# iris_tsnt flow constraints, in ps and fF
# The flow times both clock sources and leaves scan_mode and scan_en free, so
# that shift paths through the divider gates get hold repair. The functional
# sign-off mode sources this file with sdc_mode set to func.
source /opt/signoff/sdc.tcl
if {![info exists sdc_mode]} { set sdc_mode flow }

set core_period 889.0
set half_period [expr {2 * $core_period}]
set qtr_period [expr {4 * $core_period}]
set scan_period 5000.0
set half_gate [get_pins u_clock_gen.u_half_gate.u_icg/GCLK]
set qtr_gate [get_pins u_clock_gen.u_qtr_gate.u_icg/GCLK]

# clk_core (setup uncertainty is the specification's 3% of each period, rounded up)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half and clk_qtr
# The half-rate divider gate passes one full clk_core pulse every second
# cycle, so every clk_half edge is a clk_core edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} $half_gate
# The quarter-rate gate passes one clk_core pulse every fourth cycle.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} $qtr_gate
set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
set_clock_uncertainty -setup 106.7 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks {clk_half clk_qtr}]

# scan_clk
if {$sdc_mode eq "flow"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  # A generated clock on a gate output stops every other clock there, so
  # scan_clk is carried through the open half-rate gate by a clock of its own.
  create_generated_clock -name scan_half -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational -add $half_gate
  # Likewise through the quarter-rate gate
  create_generated_clock -name scan_qtr -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational -add $qtr_gate
  set_clock_uncertainty -setup 150.0 [get_clocks {scan_half scan_qtr}]
  set_clock_uncertainty -hold 8 [get_clocks {scan_half scan_qtr}]
  # The root mux passes either clk_core or scan_clk, never both, so no path
  # runs between the two sources.
  set_clock_groups -logically_exclusive -group {clk_core clk_half clk_qtr} \
    -group {scan_clk scan_half scan_qtr}
}

# On-chip variation and the partitions' early derate, shared with the shift
# mode
source constraints/iris_tsnt_derate.sdc

# Port environment
# Timing views are written without the driver, which write_timing_model
# would count into every arc (about 35 ps on clk_core at SS).
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Frame streams, time of day and phase outputs on clk_core
set outside [at_mean_arrival clk_core]
set budget [expr {0.40 * $core_period}]
set core_inputs [get_ports {rx* tod_ns*}]
set core_outputs [get_ports {tx* half_phase qtr_phase}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite on clk_half
set outside [at_mean_arrival clk_half]
set budget [expr {0.55 * $half_period}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max $budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Capture-controller port on clk_qtr
set outside [at_mean_arrival clk_qtr]
set budget [expr {0.45 * $qtr_period}]
set_input_delay {*}$outside -max $budget [get_ports cap_rearm]
set_input_delay {*}$outside -min 0 [get_ports cap_rearm]
set_output_delay {*}$outside -max $budget [get_ports {cap_trigger cap_event_*}]
set_output_delay {*}$outside -min 0 [get_ports {cap_trigger cap_event_*}]

# Resets
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# The resets are asynchronous and enter only reset synchronizers, which time
# their own release; the bound of one clk_core cycle only limits the wire.
set_max_delay $core_period -ignore_clock_latency -from $resets
# Hold at a synchronizer's asynchronous input has no meaning for an
# asynchronous pin.
set_false_path -hold -from $resets

# Test ports
# The partitions take half of the scan_clk cycle for their own scan enable
# trees, so the top leaves 40% outside as on its other ports.
if {$sdc_mode eq "flow"} {
  set outside [at_mean_arrival scan_clk]
  set budget [expr {0.40 * $scan_period}]
  set test_inputs [get_ports {scan_mode scan_en scan_in*}]
  set_input_delay {*}$outside -max $budget $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max $budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  # In shift the AXI and capture-controller inputs reach their clk_half and
  # clk_qtr registers on scan_clk, and the shift mode times them against its
  # mean arrival. Their hold is repaired against it here as well (run T4:
  # 44 AXI inputs 44 ps short at SS in shift).
  set_input_delay {*}$outside -min 0 -add_delay [concat $axi_inputs [get_ports cap_rearm]]
}
