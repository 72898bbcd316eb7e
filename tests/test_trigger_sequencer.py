"""Unit test of the trigger sequencer in Icarus Verilog (tb/trigger_sequencer_tb.sv)."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SECONDS = 120


def rtl_file(name):
    # IRIS_TSNT_RTL names a folder that stands in for rtl/, file by file
    folder = os.environ.get("IRIS_TSNT_RTL")
    path = (Path(folder).resolve() if folder else ROOT / "rtl") / name
    if not path.is_file():
        pytest.fail(f"{path} not found")
    return path


def test_requests_on_one_edge(tmp_path):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        pytest.fail("iverilog and vvp must be on PATH")
    image = tmp_path / "sequencer.vvp"
    command = [iverilog, "-g2012", "-s", "trigger_sequencer_tb", "-o", str(image),
               str(ROOT / "tb" / "trigger_sequencer_tb.sv"), str(rtl_file("trigger_sequencer.sv"))]
    result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    if result.returncode != 0:
        pytest.fail("iverilog failed:\n" + result.stdout + result.stderr)

    result = subprocess.run([vvp, "-n", str(image)], capture_output=True, text=True,
                            timeout=SECONDS)
    lines = (result.stdout + result.stderr).splitlines()
    text = "\n".join(lines)
    if result.returncode != 0:
        pytest.fail(f"vvp exit {result.returncode}\n{text}")
    verdicts = [line for line in lines if line in ("SEQUENCER PASS", "SEQUENCER FAIL")]
    summary = [re.fullmatch(r"(\d+) cases, (\d+) errors", line) for line in lines]
    summary = [match for match in summary if match]
    if len(verdicts) != 1 or len(summary) != 1:
        pytest.fail(f"no single verdict and summary\n{text}")
    assert int(summary[0].group(1)) == 640, text
    assert verdicts[0] == "SEQUENCER PASS" and int(summary[0].group(2)) == 0, text
