# Iris-TSNT port partition, as implemented
include = "signoff/tsn_port.limits.toml"
design = "designs/tsn_port.json"

[files]
synth = "build/flow/tsn_port/synth.v"
odb = "build/flow/tsn_port/final.odb"
gds = "build/flow/tsn_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Port budgets of the partition. The rx and tx pins face the front-end and the
# top's tx register with the block's 40%; every other port path gets at most
# half of its cycle inside the partition.
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Runs aimed at single faults
# The bench holds at most twelve runs, all taken by the cases above, so these
# cases run as a second bench of the same top. They count for the bench and
# mutants checks, though not under the release bars.
[[extra_bench]]
top = "iris_tsnt_tb"
files = [
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/clock_gen.sv",
  "rtl/port_link.sv",
  "rtl/stream_hash.sv",
  "rtl/event_collector.sv",
  "rtl/state_engine.sv",
  "rtl/shaper_model.sv",
  "rtl/trigger_sequencer.sv",
  "rtl/gcl_streamer.sv",
  "rtl/axi_regs.sv",
  "rtl/iris_tsnt.sv",
  "tb/iris_tsnt_tb.sv"
]
inc = ["tb"]
plusargs = ["+test=gate_landing_wrap", "+test=counter_carry", "+test=vlan_lookalike",
            "+test=unaligned_registers", "+test=byte_counter_carries_0",
            "+test=byte_counter_carries_1", "+test=byte_counter_carries_2",
            "+test=byte_counter_carries_3"]
