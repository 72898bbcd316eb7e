# iris_tsnt scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

set scan_period 5000.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode selects scan_clk at the root mux and holds the divider gates open.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes its scan input and every inferred clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation and the partitions' early derate, as in every mode
source constraints/iris_tsnt_derate.sdc

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every other port against scan_clk
# The partitions take half of the cycle for their own scan enable trees, so
# the top leaves 40% outside.
set outside [at_mean_arrival scan_clk]
set budget [expr {0.40 * $scan_period}]
set inputs [get_ports {clk_core rx* tod_ns* cap_rearm scan_in* s_axi_awaddr* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Resets
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# The resets are asynchronous and enter only reset synchronizers, which time
# their own release; the bound of one scan_clk cycle only limits the wire.
set_max_delay $scan_period -ignore_clock_latency -from $resets
# Hold at a synchronizer's asynchronous input has no meaning for an
# asynchronous pin.
set_false_path -hold -from $resets
