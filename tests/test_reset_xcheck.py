"""The four-state reset check: open only on its listed row, and failing when a
control flop loses its reset or the divide counter is not cleared."""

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


def test_design_is_open_only_on_the_listed_row(tmp_path):
    result = run_check(tmp_path / "build")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-1] == "RESET XCHECK OPEN", result.stdout
    assert lines[-2].startswith("open: reset_xcheck.together.in_reset: "), result.stdout
    assert result.stdout.count("ORDER ") == 7
    assert "ORDER together: in reset 64 cycles, unknown 128, phase errors 63; after reset 300 cycles, " \
        "unknown 0, phase errors 0: FAIL" in lines, result.stdout


def test_without_the_row_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("# no rows\n")
    result = run_check(tmp_path / "build", "--pending", str(pending))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    assert "orders with findings: together" in result.stderr, result.stdout + result.stderr


def test_row_without_its_finding_fails(tmp_path):
    # A clear that rests on an if taking its else branch for an unknown
    # condition gives known phases through the power-up reset in Icarus.
    rtl = rtl_with_counter(tmp_path, """  always_comb begin
    if (all_reset_seen_q || !all_reset_seen) begin
      count_next = div_count + 2'd1;
    end else begin
      count_next = 2'd0;
    end
  end
""")
    result = run_check(tmp_path / "build", "--rtl", str(rtl))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    assert "that finding is not there: remove the row" in result.stderr, result.stdout + result.stderr


def test_counter_without_clear_fails_with_the_row(tmp_path):
    rtl = rtl_with_counter(tmp_path, "  assign count_next = div_count + 2'd1;\n")
    result = run_check(tmp_path / "build", "--rtl", str(rtl))
    assert result.returncode != 0
    assert result.stdout.splitlines()[-1] == "RESET XCHECK FAIL"
    assert re.search(r"^UNKNOWN order=together window=run .* output=half_phase ",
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
