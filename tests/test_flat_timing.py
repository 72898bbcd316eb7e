"""Flat timing passes on a small clean hierarchy and fails on broken ones."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.py"
CLOCK_REPORT = ROOT / "scripts" / "clock_report.py"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def libraries(corner):
    return [LIB_DIR / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz"] + \
           [LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")]


# Two copies of a partition on clk_core, and a top whose clk_half and clk_qtr
# come from clock gates on the root. Events cross from the partitions to
# clk_half, one of them into the enable of a clk_half clock gate. The engine
# feeds two clk_qtr sequencer flops, one of them through a gate that four
# clk_half flops drive, and verdicts come back from clk_half and clk_qtr, so
# every pair of clocks has crossing paths.
PARTITION = """\
module port_slice (clk_core, event_in, event_out, verdict_in, verdict_out);
 input clk_core;
 input event_in;
 output event_out;
 input verdict_in;
 output verdict_out;
 wire clock_0, clock_1, q0, q1, q2, d1;
 BUFx4_ASAP7_75t_R clock_buffer_0 (.A(clk_core), .Y(clock_0));
 BUFx4_ASAP7_75t_R clock_buffer_1 (.A(clock_0), .Y(clock_1));
 DFFHQNx1_ASAP7_75t_R event_0 (.CLK(clock_1), .D(event_in), .QN(q0));
 INVx1_ASAP7_75t_R event_logic (.A(q0), .Y(d1));
 DFFHQNx1_ASAP7_75t_SL event_1 (.CLK(clock_1), .D(d1), .QN(q1));
 BUFx2_ASAP7_75t_R event_drive (.A(q1), .Y(event_out));
 DFFHQNx1_ASAP7_75t_L verdict_0 (.CLK(clock_1), .D(verdict_in), .QN(q2));
 BUFx2_ASAP7_75t_R verdict_drive (.A(q2), .Y(verdict_out));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
"""

TOP = """\
module slice_top (clk_core, rx_0, rx_1, tx_0, tx_1);
 input clk_core;
 input rx_0;
 input rx_1;
 output tx_0;
 output tx_1;
 wire root, enable, clk_half, half_0, half_1, low;
 wire quarter, clk_qtr, qtr_0, qtr_1, gated_half;
 wire event_0, event_1, verdict_0, verdict_1, h0, h1, h2, h3, g0, s0, s1, sm, hd;
 BUFx4_ASAP7_75t_R root_buffer (.A(clk_core), .Y(root));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 DFFHQNx1_ASAP7_75t_R divider (.CLK(root), .D(enable), .QN(enable));
 ICGx1_ASAP7_75t_R half_gate (.CLK(root), .ENA(enable), .SE(low), .GCLK(clk_half));
 BUFx4_ASAP7_75t_R half_buffer_0 (.A(clk_half), .Y(half_0));
 BUFx4_ASAP7_75t_R half_buffer_1 (.A(half_0), .Y(half_1));
 DFFHQNx1_ASAP7_75t_R quarter_divider (.CLK(root), .D(quarter), .QN(quarter));
 ICGx1_ASAP7_75t_R qtr_gate (.CLK(root), .ENA(quarter), .SE(low), .GCLK(clk_qtr));
 BUFx4_ASAP7_75t_R qtr_buffer_0 (.A(clk_qtr), .Y(qtr_0));
 BUFx4_ASAP7_75t_R qtr_buffer_1 (.A(qtr_0), .Y(qtr_1));
 port_slice u_port0 (.clk_core(root), .event_in(rx_0), .event_out(event_0), .verdict_in(verdict_0), .verdict_out(tx_0));
 port_slice u_port1 (.clk_core(root), .event_in(rx_1), .event_out(event_1), .verdict_in(verdict_1), .verdict_out(tx_1));
 DFFHQNx1_ASAP7_75t_R collect_0 (.CLK(half_1), .D(event_0), .QN(h0));
 DFFHQNx1_ASAP7_75t_R collect_1 (.CLK(half_1), .D(event_1), .QN(h1));
 ICGx1_ASAP7_75t_R event_gate (.CLK(half_1), .ENA(event_0), .SE(low), .GCLK(gated_half));
 DFFHQNx1_ASAP7_75t_R gated_0 (.CLK(gated_half), .D(h1), .QN(g0));
 NAND4xp25_ASAP7_75t_R engine (.A(h0), .B(h1), .C(g0), .D(h3), .Y(hd));
 DFFHQNx1_ASAP7_75t_R engine_0 (.CLK(half_1), .D(hd), .QN(h2));
 DFFHQNx1_ASAP7_75t_R sequencer_0 (.CLK(qtr_1), .D(h2), .QN(s0));
 DFFHQNx1_ASAP7_75t_R sequencer_1 (.CLK(qtr_1), .D(hd), .QN(s1));
 DFFHQNx1_ASAP7_75t_R collect_2 (.CLK(half_1), .D(s0), .QN(h3));
 NAND2xp5_ASAP7_75t_R sequencer_merge (.A(s0), .B(s1), .Y(sm));
 BUFx2_ASAP7_75t_R return_0 (.A(h2), .Y(verdict_0));
 BUFx2_ASAP7_75t_R return_1 (.A(sm), .Y(verdict_1));
endmodule
"""

SDC = """\
source /opt/signoff/sdc.tcl
create_clock -name clk_core -period 889 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \\
  -edges {1 2 5} [get_pins half_gate/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \\
  -edges {1 2 9} [get_pins qtr_gate/GCLK]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
set_clock_uncertainty -setup 106.7 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 300 [get_ports rx_*]
set_input_delay {*}$outside -min 120 [get_ports rx_*]
set_output_delay {*}$outside -max 300 [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]
"""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*)\);\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "event_out", "verdict_out"}


def write_spef(design, netlist):
    """Parasitics of every net: 1 fF at each pin and 10 ohm from the driver to each load."""
    header = re.search(r"module\s+\w+\s*\(([^)]*)\)", netlist).group(1)
    directions = {name: kind for kind, name in re.findall(r"^\s*(input|output)\s+(\w+);", netlist, re.M)}
    nets = {}
    for port in (name.strip() for name in header.split(",")):
        nets.setdefault(port, []).append(("P", port, "I" if directions[port] == "input" else "O"))
    for line in netlist.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) == "module":
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            nets.setdefault(net, []).append(("I", f"{match.group(2)}:{pin}", "O" if pin in OUTPUT_PINS else "I"))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
             '*VERSION "0"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in nets.items():
        driver = next(pin for pin in pins if (pin[0] == "P") == (pin[2] == "I"))
        lines += [f"*D_NET {net} {len(pins)}.0", "*CONN"]
        lines += [f"*{kind} {name} {direction}" for kind, name, direction in pins]
        lines += ["*CAP"] + [f"{index} {pin[1]} 1.0" for index, pin in enumerate(pins, 1)]
        lines += ["*RES"] + [f"{index} {driver[1]} {pin[1]} 10.0"
                             for index, pin in enumerate([pin for pin in pins if pin != driver], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def write_design(folder, top=TOP, partition=PARTITION, partition_spef=None):
    files = {"top.v": top, "partition.v": partition, "func.sdc": SDC,
             "top.spef": write_spef("slice_top", top),
             "partition.spef": partition_spef or write_spef("port_slice", partition)}
    for name, text in files.items():
        (folder / name).write_text(text)
    return folder


PAIRS = ("clk_core:clk_half", "clk_core:clk_qtr", "clk_half:clk_qtr")


def run_flat(folder, instances=("u_port0", "u_port1"), extra=()):
    command = [sys.executable, str(SCRIPT), "--top", "slice_top",
               "--netlist", str(folder / "top.v"), "--spef", str(folder / "top.spef"),
               "--partition-netlist", str(folder / "partition.v"),
               "--partition-spef", str(folder / "partition.spef"),
               "--mode", f"func={folder / 'func.sdc'}",
               "--slow-libs", *map(str, libraries("SS")), "--fast-libs", *map(str, libraries("FF")),
               *[word for pair in PAIRS for word in ("--crossing", pair)],
               "--out", str(folder / "flat"), "--timeout", "60", *extra]
    for instance in instances:
        command += ["--instance", instance]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=180)


def figures(stdout):
    return {fields[1]: float(fields[2]) for fields in (line.split() for line in stdout.splitlines())
            if fields[:1] == ["FIGURE"]}


def test_clean_hierarchy_passes(tmp_path):
    result = run_flat(write_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "FLAT TIMING PASS"
    values = figures(result.stdout)
    for corner in ("ss", "ff"):
        assert values[f"flat_setup_wns_func_{corner}_ps"] > 0
        assert values[f"flat_hold_wns_func_{corner}_ps"] > 0
        assert values[f"flat_unannotated_nets_func_{corner}"] == 0
    assert "session func_ss: 38 cells, 4 fill, decap and tap cells" in result.stdout
    assert "crossing clk_core to clk_half in func_ss: 3 flop pairs at 3 endpoints" in result.stdout
    assert "crossing clk_half to clk_core in func_ss: 1 flop pairs at 1 endpoints" in result.stdout
    assert "crossing clk_core to clk_qtr in func_ss: 0 flop pairs at 0 endpoints" in result.stdout
    assert "crossing clk_qtr to clk_core in func_ss: 2 flop pairs at 1 endpoints" in result.stdout
    assert "crossing clk_half to clk_qtr in func_ss: 5 flop pairs at 2 endpoints" in result.stdout
    assert "crossing clk_qtr to clk_half in func_ss: 1 flop pairs at 1 endpoints" in result.stdout


def test_clock_arrivals_feed_the_clock_report(tmp_path):
    result = run_flat(write_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    data = (tmp_path / "flat" / "func_ss.clocks").read_text()
    assert re.search(r"^crossing clk_core clk_half u_port0/event_1/CLK collect_0/CLK \S+ \S+ register$", data, re.M)
    assert re.search(r"^crossing clk_half clk_core engine_0/CLK u_port0/verdict_0/CLK \S+ \S+ register$", data, re.M)
    assert re.search(r"^crossing clk_half clk_qtr engine_0/CLK sequencer_0/CLK \S+ \S+ register$", data, re.M)
    assert re.search(r"^crossing clk_qtr clk_half sequencer_0/CLK collect_2/CLK \S+ \S+ register$", data, re.M)
    # The event also enables a clock gate, which counts as a crossing endpoint.
    assert re.search(r"^crossing clk_core clk_half u_port0/event_1/CLK event_gate/CLK \S+ \S+ gate$", data, re.M)
    assert "\nsearched clk_core clk_half 3\n" in data
    assert "\nsearched clk_core clk_qtr 0\n" in data
    assert "\nsearched clk_qtr clk_half 1\n" in data
    report = subprocess.run(
        [sys.executable, str(CLOCK_REPORT), str(tmp_path / "flat" / "func_ss.clocks"),
         str(tmp_path / "flat" / "func_ff.clocks"), "--insertion", "clk_core=600", "clk_half=715",
         "clk_qtr=715", "--skew", "100", "--crossing", "clk_core:clk_half", "clk_core:clk_qtr",
         "--report-crossing", "clk_half:clk_qtr", "--crossing-skew", "100", "--target", "550", "--window", "40"],
        cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert report.returncode == 0, report.stdout + report.stderr
    values = figures(report.stdout)
    assert 0 < values["clock_insertion_clk_core_ss_ps"] < values["clock_insertion_clk_half_ss_ps"]
    assert values["clock_insertion_clk_core_ff_ps"] < values["clock_insertion_clk_core_ss_ps"]
    assert values["crossing_skew_clk_core_clk_half_ss_ps"] > 0
    assert values["crossing_skew_clk_half_clk_qtr_ss_ps"] > 0
    assert "crossing clk_core to clk_half ss: 3 flop pairs, 1 of them ending at a clock gate's enable" \
        in report.stdout
    assert re.search(r"^clk_half and clk_qtr +\S+ +\S+   reported, not judged$", report.stdout, re.M)


def test_hold_miss_across_the_boundary_fails(tmp_path):
    # Two more buffers in the clk_half tree make the collector capture late,
    # so the partitions' event flops break hold at the boundary, which
    # neither level sees alone.
    longer = (" BUFx4_ASAP7_75t_R half_buffer_1 (.A(half_0), .Y(half_2));\n"
              " BUFx4_ASAP7_75t_R half_buffer_2 (.A(half_2), .Y(half_3));\n"
              " BUFx4_ASAP7_75t_R half_buffer_3 (.A(half_3), .Y(half_1));")
    top = TOP.replace(" BUFx4_ASAP7_75t_R half_buffer_1 (.A(half_0), .Y(half_1));", longer)
    top = top.replace("wire root,", "wire half_2, half_3, root,")
    result = run_flat(write_design(tmp_path, top=top))
    assert result.returncode != 0
    assert figures(result.stdout)["flat_hold_wns_func_ss_ps"] < 0
    assert "miss: hold in func_ss" in result.stdout
    assert "collect_0" in (tmp_path / "flat" / "func_ss.hold.rpt").read_text()
    assert result.stdout.splitlines()[-1] == "FLAT TIMING FAIL"


def test_missing_partition_netlist_fails(tmp_path):
    folder = write_design(tmp_path, partition="module unrelated (a);\n input a;\nendmodule\n")
    (folder / "partition.spef").write_text(write_spef("port_slice", PARTITION))
    result = run_flat(folder)
    assert result.returncode != 0
    assert "no timing view or netlist for port_slice" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT TIMING FAIL"


def test_wrong_instance_fails(tmp_path):
    result = run_flat(write_design(tmp_path), instances=("u_port0", "u_port7"))
    assert result.returncode != 0
    assert "no partition instance u_port7" in result.stdout


def test_incomplete_parasitics_fail(tmp_path):
    spef = write_spef("port_slice", PARTITION)
    start = spef.index("*D_NET d1 ")
    spef = spef[:start] + spef[spef.index("*END", start) + len("*END"):]
    result = run_flat(write_design(tmp_path, partition_spef=spef))
    assert result.returncode != 0
    assert figures(result.stdout)["flat_unannotated_nets_func_ss"] == 2
    assert "loaded nets without parasitics" in result.stdout


def test_missing_input_fails(tmp_path):
    folder = write_design(tmp_path)
    (folder / "top.spef").unlink()
    result = run_flat(folder)
    assert result.returncode != 0
    assert "missing input" in result.stderr
    assert "FIGURE" not in result.stdout


def test_pair_given_twice_fails(tmp_path):
    result = run_flat(write_design(tmp_path), extra=("--crossing", "clk_qtr:clk_core"))
    assert result.returncode != 0
    assert "--crossing clk_qtr:clk_core: the pair is given twice" in result.stderr
    assert not (tmp_path / "flat").exists()


def test_every_launch_flop_of_a_cone_is_paired(tmp_path):
    result = run_flat(write_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    data = (tmp_path / "flat" / "func_ss.clocks").read_text()
    starts = set(re.findall(r"^crossing clk_half clk_qtr (\S+) sequencer_1/CLK ", data, re.M))
    assert starts == {"collect_0/CLK", "collect_1/CLK", "gated_0/CLK", "collect_2/CLK"}


def test_arc_held_by_case_analysis_pairs_nothing(tmp_path):
    # With the gate's input from collect_2 held, only three flops reach sequencer_1.
    folder = write_design(tmp_path)
    (folder / "func.sdc").write_text(SDC + "set_case_analysis 1 [get_pins engine/D]\n")
    result = run_flat(folder)
    assert "crossing clk_half to clk_qtr in func_ss: 4 flop pairs at 2 endpoints" in result.stdout
    data = (tmp_path / "flat" / "func_ss.clocks").read_text()
    assert "crossing clk_half clk_qtr collect_2/CLK sequencer_1/CLK" not in data


def test_unconstrained_endpoints_fail(tmp_path):
    folder = write_design(tmp_path)
    sdc = (folder / "func.sdc").read_text()
    (folder / "func.sdc").write_text("\n".join(line for line in sdc.splitlines() if "set_output_delay" not in line))
    result = run_flat(folder)
    assert result.returncode != 0
    assert figures(result.stdout)["flat_unconstrained_endpoints_func_ss"] == 2
    assert "miss: func_ss: 2 unconstrained endpoints" in result.stdout


def test_constraint_matching_nothing_fails(tmp_path):
    folder = write_design(tmp_path)
    (folder / "func.sdc").write_text(SDC + "set_load 5 [get_ports tx_9]\n")
    result = run_flat(folder)
    assert result.returncode != 0
    assert "session func_ss: 1 warnings while reading" in result.stdout
    assert "FIGURE" not in result.stdout
