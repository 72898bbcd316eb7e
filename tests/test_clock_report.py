"""The clock report judges insertion, skew and crossing skew, and refuses data it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_report.py"

# Arrivals at SS as the flat sessions write them, in ps: partition leaves on
# clk_core, the top's collector and engine on clk_half and its sequencer and
# shaper on clk_qtr, each near the planned 550 ps. The collector's clock gate
# sits at the head of its subtree and takes the event valid as its enable.
LEAVES = {
    ("clk_core", "u_port0/u_parser/valid_0/CLK"): 548.0,
    ("clk_core", "u_port0/u_merge/event_0/CLK"): 561.0,
    ("clk_core", "u_port1/u_merge/event_0/CLK"): 539.0,
    ("clk_core", "u_port1/u_merge/verdict_0/CLK"): 552.0,
    ("clk_core", "tx_register_0/CLK"): 570.0,
    ("clk_half", "u_collector/slot_0/CLK"): 556.0,
    ("clk_half", "u_engine/state_0/CLK"): 590.0,
    ("clk_qtr", "u_sequencer/level_0/CLK"): 575.0,
    ("clk_qtr", "u_shaper/credit_0/CLK"): 562.0,
}
GATES = {("clk_half", "u_collector/slot_gate/CLK"): 545.0}
CROSSINGS = [
    ("clk_core", "clk_half", "u_port0/u_merge/event_0/CLK", "u_collector/slot_0/CLK"),
    ("clk_core", "clk_half", "u_port1/u_merge/event_0/CLK", "u_collector/slot_0/CLK"),
    ("clk_core", "clk_half", "u_port1/u_merge/event_0/CLK", "u_collector/slot_gate/CLK"),
    ("clk_half", "clk_core", "u_engine/state_0/CLK", "u_port1/u_merge/verdict_0/CLK"),
    ("clk_core", "clk_qtr", "u_port0/u_merge/event_0/CLK", "u_sequencer/level_0/CLK"),
    ("clk_qtr", "clk_core", "u_sequencer/level_0/CLK", "u_port1/u_merge/verdict_0/CLK"),
    ("clk_half", "clk_qtr", "u_engine/state_0/CLK", "u_shaper/credit_0/CLK"),
    ("clk_qtr", "clk_half", "u_sequencer/level_0/CLK", "u_collector/slot_0/CLK"),
]
PAIRS = [("clk_core", "clk_half"), ("clk_core", "clk_qtr"), ("clk_half", "clk_qtr")]
SEARCHED = [direction for first, second in PAIRS for direction in ((first, second), (second, first))]
LIMITS = ["--insertion", "clk_core=600", "clk_half=715", "clk_qtr=715", "--skew", "100",
          "--crossing", "clk_core:clk_half", "clk_core:clk_qtr", "--report-crossing", "clk_half:clk_qtr",
          "--crossing-skew", "100", "--target", "550", "--window", "40"]


def arrival_data(corner="ss", leaves=None, crossings=None, gates=None, searched=None, scale=1.0):
    leaves = dict(LEAVES if leaves is None else leaves)
    gates = dict(GATES if gates is None else gates)
    crossings = CROSSINGS if crossings is None else crossings
    times = {**leaves, **gates}
    lines = [f"corner {corner}"]
    lines += [f"leaf {clock} {pin} {time * scale:.2f}" for (clock, pin), time in leaves.items()]
    for launch, capture in SEARCHED if searched is None else searched:
        found = [item for item in crossings if item[:2] == (launch, capture)]
        for _, _, start, end in found:
            kind = "gate" if (capture, end) in gates else "register"
            lines.append(f"crossing {launch} {capture} {start} {end} "
                         f"{times[(launch, start)] * scale:.2f} {times[(capture, end)] * scale:.2f} {kind}")
        lines.append(f"searched {launch} {capture} {len(found)}")
    lines.append(f"end {len(leaves)}")
    return "\n".join(lines) + "\n"


def run_report(tmp_path, slow, fast=None, limits=LIMITS):
    files = []
    for corner, text in (("ss", slow), ("ff", fast if fast is not None else arrival_data("ff", scale=0.55))):
        path = tmp_path / f"func_{corner}.clocks"
        path.write_text(text)
        files.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *files, *limits],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def figures(stdout):
    return {fields[1]: float(fields[2]) for fields in (line.split() for line in stdout.splitlines())
            if fields[:1] == ["FIGURE"]}


def test_balanced_tree_passes(tmp_path):
    result = run_report(tmp_path, arrival_data())
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "CLOCK REPORT PASS"
    values = figures(result.stdout)
    assert values["clock_insertion_clk_core_ss_ps"] == 570.0
    assert values["clock_skew_clk_core_ss_ps"] == 31.0
    assert values["clock_skew_clk_half_ss_ps"] == 34.0
    # The worst crossing is u_engine (590) to the verdict flop (552).
    assert values["crossing_skew_clk_core_clk_half_ss_ps"] == 38.0
    assert values["crossing_skew_clk_core_clk_qtr_ss_ps"] == 23.0
    assert values["crossing_spread_clk_core_clk_half_ss_ps"] == 51.0
    assert values["crossing_offset_clk_core_clk_half_ss_ps"] == 40.0
    # The engine (590) feeds the shaper (562), and the sequencer (575) the collector (556).
    assert values["crossing_skew_clk_half_clk_qtr_ss_ps"] == 28.0
    assert values["crossing_skew_clk_half_clk_qtr_ff_ps"] == 15.4
    assert "crossing clk_half to clk_core ss: 1 flop pairs, 0 of them" in result.stdout
    assert "crossing clk_core to clk_half ss: 3 flop pairs, 1 of them ending at a clock gate's enable" \
        in result.stdout
    table = result.stdout[result.stdout.index("crossing skew, ps"):].splitlines()
    assert table[0].split() == ["crossing", "skew,", "ps", "ss", "ff", "limit"]
    assert table[1].split() == ["clk_core", "and", "clk_half", "38.0", "20.9", "100"]
    assert table[2].split() == ["clk_core", "and", "clk_qtr", "23.0", "12.6", "100"]
    assert table[3].split() == ["clk_half", "and", "clk_qtr", "28.0", "15.4", "reported,", "not", "judged"]


def test_late_partition_leaf_fails_insertion(tmp_path):
    leaves = dict(LEAVES)
    leaves[("clk_core", "u_port0/u_parser/valid_0/CLK")] = 612.0
    result = run_report(tmp_path, arrival_data(leaves=leaves))
    assert result.returncode != 0
    assert "miss: clk_core insertion 612.0 ps at u_port0/u_parser/valid_0/CLK (ss), limit 600 ps" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCK REPORT FAIL"


def test_spread_within_a_domain_fails(tmp_path):
    leaves = dict(LEAVES)
    leaves[("clk_core", "u_port0/u_parser/valid_0/CLK")] = 460.0
    result = run_report(tmp_path, arrival_data(leaves=leaves))
    assert result.returncode != 0
    assert "miss: clk_core skew 110.0 ps at ss" in result.stdout


def test_crossing_skew_fails(tmp_path):
    # Every domain stays within 100 ps, but the engine flop is 105 ps later
    # than the verdict flop that it feeds.
    leaves = dict(LEAVES)
    leaves[("clk_core", "u_port1/u_merge/verdict_0/CLK")] = 485.0
    result = run_report(tmp_path, arrival_data(leaves=leaves))
    assert result.returncode != 0
    assert figures(result.stdout)["clock_skew_clk_core_ss_ps"] == 85.0
    assert "miss: crossing skew 105.0 ps between clk_core and clk_half at ss" in result.stdout


def test_late_clock_gate_fails_crossing(tmp_path):
    # A clock gate at the head of its subtree, 121 ps before the event flop
    # that drives its enable, is a crossing endpoint like any register.
    gates = {("clk_half", "u_collector/slot_gate/CLK"): 418.0}
    result = run_report(tmp_path, arrival_data(gates=gates))
    assert result.returncode != 0
    assert figures(result.stdout)["clock_skew_clk_half_ss_ps"] == 34.0
    assert "to u_collector/slot_gate/CLK (clk_half, clock gate, 418.0 ps)" in result.stdout
    assert "miss: crossing skew 121.0 ps between clk_core and clk_half at ss" in result.stdout


def test_divided_pair_is_reported_not_judged(tmp_path):
    # A clk_qtr clock gate 150 ps before the engine flop that enables it
    gates = {**GATES, ("clk_qtr", "u_shaper/credit_gate/CLK"): 440.0}
    crossings = CROSSINGS + [("clk_half", "clk_qtr", "u_engine/state_0/CLK", "u_shaper/credit_gate/CLK")]
    data = arrival_data(gates=gates, crossings=crossings)
    result = run_report(tmp_path, data)
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures(result.stdout)["crossing_skew_clk_half_clk_qtr_ss_ps"] == 150.0
    assert "between clk_half and clk_qtr" not in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCK REPORT PASS"

    # The same figure fails once the pair is judged.
    judged = [item for item in LIMITS if item != "--report-crossing"]
    result = run_report(tmp_path, data, limits=judged)
    assert result.returncode != 0
    assert "miss: crossing skew 150.0 ps between clk_half and clk_qtr at ss, limit 100 ps" in result.stdout


def test_unsearched_pair_fails(tmp_path):
    # Arrival data from sessions that searched only the pairs with clk_core
    searched = [direction for direction in SEARCHED if set(direction) != {"clk_half", "clk_qtr"}]
    crossings = [item for item in CROSSINGS if set(item[:2]) != {"clk_half", "clk_qtr"}]
    result = run_report(tmp_path, arrival_data(crossings=crossings, searched=searched))
    assert result.returncode != 0
    assert "holds no search from clk_half to clk_qtr; the flat timing needs --crossing clk_half:clk_qtr" \
        in result.stderr
    assert "FIGURE" not in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCK REPORT FAIL"


def test_reported_pair_without_paths_fails(tmp_path):
    crossings = [item for item in CROSSINGS if set(item[:2]) != {"clk_half", "clk_qtr"}]
    result = run_report(tmp_path, arrival_data(crossings=crossings))
    assert result.returncode != 0
    assert "miss: no path between clk_half and clk_qtr at ss, so no crossing skew" in result.stdout
    assert "crossing_skew_clk_half_clk_qtr_ss_ps" not in result.stdout


def test_crossing_count_mismatch_fails(tmp_path):
    text = arrival_data().replace("searched clk_qtr clk_half 1", "searched clk_qtr clk_half 2")
    result = run_report(tmp_path, text)
    assert result.returncode != 0
    assert "is incomplete: 1 flop pairs from clk_qtr to clk_half, searched line 2" in result.stderr


def test_pair_given_twice_fails(tmp_path):
    limits = LIMITS[:LIMITS.index("--crossing-skew")] + ["clk_qtr:clk_core"] + \
        LIMITS[LIMITS.index("--crossing-skew"):]
    result = run_report(tmp_path, arrival_data(), limits=limits)
    assert result.returncode != 0
    assert "the pair clk_qtr:clk_core is given twice" in result.stderr


def test_missing_crossing_paths_fail(tmp_path):
    crossings = [item for item in CROSSINGS if "clk_qtr" not in item[:2]]
    result = run_report(tmp_path, arrival_data(crossings=crossings))
    assert result.returncode != 0
    assert "miss: no path between clk_core and clk_qtr at ss, so no crossing skew" in result.stdout
    assert "crossing_skew_clk_core_clk_qtr_ss_ps" not in result.stdout


def test_missing_clock_fails(tmp_path):
    leaves = {key: time for key, time in LEAVES.items() if key[0] != "clk_qtr"}
    crossings = [item for item in CROSSINGS if "clk_qtr" not in item[:2]]
    result = run_report(tmp_path, arrival_data(leaves=leaves, crossings=crossings))
    assert result.returncode != 0
    assert "miss: clk_qtr reaches no register at ss" in result.stdout


def test_truncated_data_fails(tmp_path):
    text = arrival_data()
    truncated = text[:text.index("leaf clk_qtr")] + "end 8\n"
    result = run_report(tmp_path, truncated)
    assert result.returncode != 0
    assert "is incomplete: 7 leaves, end line 8" in result.stderr
    assert "FIGURE" not in result.stdout


def test_unreadable_line_fails(tmp_path):
    result = run_report(tmp_path, arrival_data().replace("556.00", "n/a"))
    assert result.returncode != 0
    assert "cannot read 'leaf clk_half u_collector/slot_0/CLK n/a'" in result.stderr


def test_missing_data_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "func_ss.clocks"), *LIMITS],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "not found" in result.stderr
    assert result.stdout.splitlines()[-1] == "CLOCK REPORT FAIL"
