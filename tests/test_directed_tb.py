"""Directed tests of iris_tsnt in Icarus Verilog (tb/directed_tb.sv)."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import reset_xcheck  # noqa: E402

BENCH = ROOT / "tb" / "directed_tb.sv"
BENCH_TOP = "directed_tb"
COMPILE_SECONDS = 120
RUN_SECONDS = 120

# The kit's fakerams OR each write into the old row, so a row that starts
# unknown stays unknown. The bench's copy writes the data alone.
FAKERAM_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
FAKERAM_FIXED = "mem[addr_in] <= wd_in;"


@pytest.fixture(scope="module")
def image(tmp_path_factory):
    build = tmp_path_factory.mktemp("directed_tb")
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        pytest.fail("iverilog and vvp must be on PATH")

    # IRIS_TSNT_RTL names a folder that stands in for rtl/, file by file
    rtl = os.environ.get("IRIS_TSNT_RTL")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    try:
        sources, includes, defines = reset_xcheck.design_sources(
            Path(rtl).resolve() if rtl else None, None, build)
        kit = build / "kit_models.v"
        reset_xcheck.write_kit_models(platform, sources, kit)
    except reset_xcheck.CheckError as error:
        pytest.fail(str(error))
    text = kit.read_text()
    if text.count(FAKERAM_WRITE) != 2:
        pytest.fail(f"the write of both fakeram models was not found in {kit}")
    kit.write_text(text.replace(FAKERAM_WRITE, FAKERAM_FIXED))

    output = build / "directed.vvp"
    command = [iverilog, "-g2012", "-s", BENCH_TOP, "-o", str(output)]
    command += [f"-I{path}" for path in includes]
    if isinstance(defines, dict):
        command += [f"-D{key}={value}" for key, value in defines.items()]
    else:
        command += [f"-D{define}" for define in defines]
    command += [str(BENCH)] + [str(path) for path in sources] + [str(kit)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        pytest.fail(f"iverilog did not finish in {COMPILE_SECONDS} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "constant selects in always_* processes" not in line]
    if result.returncode != 0 or not output.is_file():
        pytest.fail("iverilog failed:\n" + "\n".join(messages[:40]))
    undriven = [line for line in messages if "will not be driven" in line]
    if undriven:
        pytest.fail(f"this iverilog leaves the clock gate model broken: {undriven[0]}")
    return vvp, output


def run_bench(image, *plusargs):
    """Runs one test; returns its error lines and every other line."""
    vvp, output = image
    try:
        result = subprocess.run([vvp, "-n", str(output), *plusargs], cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(plusargs)}: vvp did not finish in {RUN_SECONDS} s")
    lines = (result.stdout + result.stderr).splitlines()
    text = "\n".join(lines)
    if result.returncode != 0:
        pytest.fail(f"{' '.join(plusargs)}: vvp exit {result.returncode}\n{text}")
    verdicts = [line for line in lines if re.fullmatch(r"DIRECTED (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        pytest.fail(f"{' '.join(plusargs)}: no single verdict line\n{text}")
    faults = [line for line in lines
              if line.startswith(("VVP ERROR", "%", "warning: ce_in=1"))]
    if faults:
        pytest.fail(f"{' '.join(plusargs)}: the simulation went wrong: {faults[0]}\n{text}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors and verdicts[0] == "DIRECTED PASS":
        pytest.fail(f"{' '.join(plusargs)}: errors printed under a pass\n{text}")
    if not errors and verdicts[0] == "DIRECTED FAIL":
        pytest.fail(f"{' '.join(plusargs)}: a failure without an error line\n{text}")
    return errors, lines


def test_withdrawn_access(image):
    errors, lines = run_bench(image, "+test=withdrawn_access")
    assert not errors, "\n".join(lines)


def test_arm_sweep(image):
    errors, lines = run_bench(image, "+test=arm_sweep", "+rearm=1")
    assert not errors, "\n".join(lines)
    assert sum(line.startswith("offset ") for line in lines) == 16, "\n".join(lines)


def test_arm_sweep_disarmed(image):
    errors, lines = run_bench(image, "+test=arm_sweep", "+rearm=0")
    assert not errors, "\n".join(lines)
    assert sum(line.startswith("offset ") for line in lines) == 16, "\n".join(lines)


def test_power_up_clears_divide_counter(image):
    failures = []
    residues = set()
    for start in range(4):
        errors, lines = run_bench(image, "+test=power_up", f"+start={start}")
        summary = [line for line in lines if line.startswith(f"start count {start}: ")]
        if len(summary) != 1:
            pytest.fail(f"start {start}: no summary line\n" + "\n".join(lines))
        residues.add(re.search(r"edges (-?\d+) mod 4", summary[0]).group(1))
        failures += errors + summary
    assert not [line for line in failures if line.startswith("ERROR")], "\n".join(failures)
    assert residues == {"0"}, "\n".join(failures)
