"""The four-state reset check, and its failure on a control flop without its
reset and on a divide counter that is never cleared."""

import difflib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_xcheck.py"


def run_check(build, *options):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--build", str(build), *options],
        cwd=ROOT, capture_output=True, text=True, timeout=300)


def drop_reset(text, signal):
    # The reset branch comes first in each block, so the first constant
    # assignment to the signal is its reset value.
    pattern = rf"^[ \t]*{re.escape(signal)}\s*<=\s*\d+'[bdh][0-9a-fA-F_]+;[ \t]*\n"
    broken, count = re.subn(pattern, "", text, count=1, flags=re.M)
    assert count == 1, f"no reset assignment of {signal} found"
    return broken


COUNT_LINE = "  assign count_next = (all_reset_seen_q && !all_reset_seen) ? 2'd0 : div_count + 2'd1;\n"


def rtl_with_counter(tmp_path, replacement):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    source = rtl / "clock_gen.sv"
    text = source.read_text()
    assert text.count(COUNT_LINE) == 1, "the divide counter's next-count line was not found"
    source.write_text(text.replace(COUNT_LINE, replacement))
    return rtl


def test_design_passes_in_every_order(tmp_path):
    result = run_check(tmp_path / "build")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-1] == "RESET XCHECK PASS", result.stdout
    orders = [line for line in lines if line.startswith("ORDER ")]
    assert len(orders) == 7, result.stdout
    assert all(line.endswith(": PASS") for line in orders), result.stdout
    assert not [line for line in lines if line.startswith(("UNKNOWN ", "PHASE "))], result.stdout


def test_counter_without_clear_fails_in_every_order(tmp_path):
    rtl = rtl_with_counter(tmp_path, "  assign count_next = div_count + 2'd1;\n")
    result = run_check(tmp_path / "build", "--rtl", str(rtl))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    orders = re.findall(r"^ORDER (\S+): .*: (PASS|FAIL)$", result.stdout, re.M)
    assert len(orders) == 7, result.stdout
    assert all(verdict == "FAIL" for _, verdict in orders), result.stdout
    for name, _ in orders:
        assert re.search(rf"^UNKNOWN order={re.escape(name)} window=run .* output=half_phase ",
                         result.stdout, re.M), result.stdout + result.stderr


def test_cap_trigger_without_reset_fails(tmp_path):
    # cap_trigger follows the sequencer after the first clk_qtr cycle, so only
    # the check while the resets are held can see the missing reset.
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    source = rtl / "trigger_sequencer.sv"
    source.write_text(drop_reset(source.read_text(), "cap_trigger"))

    result = run_check(tmp_path / "build", "--rtl", str(rtl))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    assert re.search(r"^UNKNOWN order=together window=reset .* output=cap_trigger ",
                     result.stdout, re.M), result.stdout + result.stderr


def test_bvalid_without_reset_fails_through_patch(tmp_path):
    name = "rtl/axi_regs.sv"
    original = (ROOT / name).read_text()
    broken = drop_reset(original, "s_axi_bvalid")
    patch = tmp_path / "bvalid.patch"
    patch.write_text("".join(difflib.unified_diff(
        original.splitlines(keepends=True), broken.splitlines(keepends=True),
        fromfile=f"a/{name}", tofile=f"b/{name}")))

    result = run_check(tmp_path / "build", "--patch", str(patch))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    for order in ("together", r"qtr,half,core"):
        assert re.search(rf"^UNKNOWN order={order} window=run .* output=s_axi_bvalid ",
                         result.stdout, re.M), result.stdout + result.stderr
