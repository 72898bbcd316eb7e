import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "view_ratio.py")

SDC = """set partition_cells [get_lib_cells -quiet */blk]
if {[llength $partition_cells]} {
  set_timing_derate -early %s -cell_delay $partition_cells
}
"""

RATIOS = """# corner slow: output clock longest_ps shortest_ps (scripts/view_ratio.tcl)
out_a clk 400.000 380.000
out_b clk 300.000 270.000
"""


def run(tmp_path, derate="0.85", ratios=RATIOS, sdc=None, extra=()):
    (tmp_path / "top.sdc").write_text(sdc if sdc is not None else SDC % derate)
    (tmp_path / "slow.txt").write_text(ratios)
    command = [sys.executable, SCRIPT, "--ratio", f"slow={tmp_path / 'slow.txt'}",
               "--sdc", str(tmp_path / "top.sdc"), "--partition", "blk", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_derate_within_bound_passes(tmp_path):
    code, out = run(tmp_path, "0.85")
    assert code == 0, out
    assert "FIGURE view_ratio_min_slow 0.9000" in out
    assert "FIGURE partition_early_derate_bound 0.8550" in out
    assert "VIEW RATIO PASS" in out


def test_derate_above_bound_fails(tmp_path):
    # 0.95, the cells' own derate, ignores the shorter path of out_b
    code, out = run(tmp_path, "0.95")
    assert code == 1
    assert "VIEW RATIO FAIL" in out


def test_smallest_corner_binds(tmp_path):
    (tmp_path / "fast.txt").write_text("out_a clk 200.000 160.000\n")
    code, out = run(tmp_path, "0.85", extra=("--ratio", f"fast={tmp_path / 'fast.txt'}"))
    assert code == 1
    assert "0.7600" in out


def test_output_without_path_fails(tmp_path):
    code, out = run(tmp_path, ratios=RATIOS + "out_c - NA NA\n")
    assert code == 1
    assert "no timed path" in out


def test_unparsed_line_fails(tmp_path):
    code, out = run(tmp_path, ratios=RATIOS + "out_d clk 300.0\n")
    assert code == 1
    assert "unparsed line" in out


def test_empty_table_fails(tmp_path):
    code, out = run(tmp_path, ratios="# nothing\n")
    assert code == 1
    assert "no outputs" in out


def test_missing_table_fails(tmp_path):
    (tmp_path / "top.sdc").write_text(SDC % "0.85")
    command = [sys.executable, SCRIPT, "--ratio", f"slow={tmp_path / 'none.txt'}",
               "--sdc", str(tmp_path / "top.sdc"), "--partition", "blk"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "VIEW RATIO FAIL" in result.stdout


def test_sdc_without_derate_fails(tmp_path):
    code, out = run(tmp_path, sdc="set_timing_derate -early 0.95 -cell_delay\n")
    assert code == 1
    assert "partition_cells" in out


def run_modes(tmp_path, modes, ratios=RATIOS):
    (tmp_path / "slow.txt").write_text(ratios)
    command = [sys.executable, SCRIPT, "--ratio", f"slow={tmp_path / 'slow.txt'}", "--partition", "blk"]
    for mode, text in modes.items():
        (tmp_path / f"{mode}.sdc").write_text(text)
        command += ["--sdc", f"{mode}={tmp_path / (mode + '.sdc')}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_every_mode_sourcing_one_definition_passes(tmp_path):
    (tmp_path / "derate.sdc").write_text(SDC % "0.85")
    source = f"set_timing_derate -early 0.95 -cell_delay\nsource {tmp_path / 'derate.sdc'}\n"
    code, out = run_modes(tmp_path, {"func": source, "shift": source})
    assert code == 0, out
    assert "mode func: partition early derate 0.8500" in out
    assert "mode shift: partition early derate 0.8500" in out


def test_mode_without_derate_fails(tmp_path):
    # As the shift mode of release 1.0.1: the cells' derates only
    (tmp_path / "derate.sdc").write_text(SDC % "0.85")
    code, out = run_modes(tmp_path, {
        "func": f"source {tmp_path / 'derate.sdc'}\n",
        "shift": "set_timing_derate -early 0.95 -cell_delay\nset_timing_derate -late 1.05 -cell_delay\n"})
    assert code == 1
    assert "shift.sdc: expected one 'set partition_cells" in out


def test_modes_that_disagree_fail(tmp_path):
    code, out = run_modes(tmp_path, {"func": SDC % "0.85", "shift": SDC % "0.80"})
    assert code == 1
    assert "different partition early derates" in out


def test_missing_sourced_file_fails(tmp_path):
    code, out = run_modes(tmp_path, {"func": f"source {tmp_path / 'none.sdc'}\n"})
    assert code == 1
    assert "none.sdc" in out


def test_project_modes_share_the_derate():
    # The project's own constraints: every top mode sets the partitions'
    # early derate once, from one file
    root = os.path.join(os.path.dirname(__file__), "..")
    sys.path.insert(0, os.path.join(root, "scripts"))
    import view_ratio
    here = os.getcwd()
    os.chdir(root)
    try:
        derate = view_ratio.read_mode_derates(
            [f"{mode}=constraints/iris_tsnt{suffix}.sdc" for mode, suffix in
             (("flow", ""), ("func", "_func"), ("shift", "_shift"))], "tsn_port")
    finally:
        os.chdir(here)
    assert derate == 0.86
