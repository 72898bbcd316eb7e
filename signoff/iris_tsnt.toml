# Iris-TSNT top level, as implemented
# The power feed points are the bumps, written by scripts/bump_sources.py
# from the routed grid (make power-sources LEVEL=iris_tsnt).
include = ["signoff/iris_tsnt.limits.toml", "signoff/iris_tsnt_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/iris_tsnt/synth.v"
odb = "build/flow/iris_tsnt/final.odb"
gds = "build/flow/iris_tsnt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iris_tsnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iris_tsnt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tsn_port"
# The routed partition's views, which the top's flow reads too
lef = "build/flow/tsn_port/views/tsn_port.lef"
gds = "build/flow/tsn_port/final.gds"
lib = { slow = "build/flow/tsn_port/views/tsn_port_slow.lib", typical = "build/flow/tsn_port/views/tsn_port_typical.lib", fast = "build/flow/tsn_port/views/tsn_port_fast.lib" }

[[rebuilt]]
committed = "signoff/iris_tsnt_power.toml"
built = "build/flow/iris_tsnt/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Outputs that the specification holds at 0
[[allow]]
what = "constant_output"
names = ["cap_event_verdict[3]", "cap_event_verdict[4]"]
reason = "every event carries an engine verdict, whose path field (verdict bits 4:3) is 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY or SLVERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1:0 are ignored in every register and SRAM window, the partition windows included"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the synchronizer of its own domain"

# Budgets of the pins that the specification's port table leaves to the
# project: time of day and the phase outputs face registered neighbours like
# the frame streams. In shift mode every pin gets 40% of scan_clk outside,
# because scan_en already spends about half the cycle inside a partition.
# In functional mode a scan output carries the state of the last flop of its
# chain, which nothing outside samples, so it keeps only 5% of the clk_core
# cycle outside. The partitions' chains end up to 350 um from the scan pins
# on the south edge.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# A scan input reaches only scan-flop SI pins, which with scan_en held at 0
# in functional mode do not sample it, so it keeps 5% of the clk_core cycle
# outside as a scan output does.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 5]
output_pct = [0, 5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tod_ns*", "half_phase", "qtr_phase", "clk_core", "scan_clk", "rst_*", "scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Runs aimed at single faults
# The bench holds at most twelve runs, all taken by the cases above, so these
# cases run as a second bench of the same top. They count for the bench and
# mutants checks, though not under the release bars.
[[extra_bench]]
top = "iris_tsnt_tb"
files = [
  "tb/iris_tsnt_tb.sv"
]
inc = ["tb"]
plusargs = ["+test=gate_landing_wrap", "+test=counter_carry", "+test=vlan_lookalike",
            "+test=unaligned_registers", "+test=byte_counter_carries_0",
            "+test=byte_counter_carries_1", "+test=byte_counter_carries_2",
            "+test=byte_counter_carries_3"]
