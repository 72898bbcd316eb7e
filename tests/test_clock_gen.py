"""Divide counter through power-up and reset release (tb/clock_gen_tb.sv), on
the RTL and on a netlist of generic cells, in Icarus Verilog."""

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

BENCH = ROOT / "tb" / "clock_gen_tb.sv"
RTL_FILES = ["clock_mux.sv", "clock_gate.sv", "reset_sync.sv", "clock_gen.sv"]
SECONDS = 120


def tool(name):
    path = shutil.which(name)
    if not path:
        pytest.fail(f"{name} not found on PATH")
    return path


@pytest.fixture(scope="module")
def sources(tmp_path_factory):
    build = tmp_path_factory.mktemp("clock_gen")
    # IRIS_TSNT_RTL names a folder that stands in for rtl/, file by file
    folder = os.environ.get("IRIS_TSNT_RTL")
    rtl = Path(folder).resolve() if folder else ROOT / "rtl"
    files = [rtl / name for name in RTL_FILES]
    for path in files:
        if not path.is_file():
            pytest.fail(f"{path} not found")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    kit = build / "kit_models.v"
    try:
        cells = reset_xcheck.write_kit_models(platform, files, kit)
    except reset_xcheck.CheckError as error:
        pytest.fail(str(error))
    return build, files, kit, cells


def simulate(build, name, design, defines=()):
    image = build / f"{name}.vvp"
    command = [tool("iverilog"), "-g2012", "-s", "clock_gen_tb", "-o", str(image)]
    command += [f"-D{define}" for define in defines] + [str(BENCH)] + [str(path) for path in design]
    result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    if result.returncode != 0 or not image.is_file():
        pytest.fail(f"{name}: iverilog failed:\n{result.stdout}{result.stderr}")
    result = subprocess.run([tool("vvp"), "-n", str(image)], capture_output=True, text=True,
                            timeout=SECONDS)
    lines = (result.stdout + result.stderr).splitlines()
    text = "\n".join(lines)
    if result.returncode != 0:
        pytest.fail(f"{name}: vvp exit {result.returncode}\n{text}")
    verdicts = [line for line in lines if line in ("CLOCK GEN PASS", "CLOCK GEN FAIL")]
    summary = [match for match in (re.fullmatch(r"(\d+) releases checked, (\d+) errors", line)
                                   for line in lines) if match]
    if len(verdicts) != 1 or len(summary) != 1:
        pytest.fail(f"{name}: no single verdict and summary\n{text}")
    return verdicts[0], int(summary[0].group(1)), text


def test_every_start_state_and_release_order(sources):
    build, files, kit, _ = sources
    verdict, releases, text = simulate(build, "rtl_states", files + [kit], ["START_STATES"])
    assert releases == 512 * 7, text
    assert verdict == "CLOCK GEN PASS", text


def test_unknown_start_rtl(sources):
    build, files, kit, _ = sources
    verdict, releases, text = simulate(build, "rtl_unknown", files + [kit])
    assert releases == 1, text
    assert verdict == "CLOCK GEN PASS", text


def test_unknown_start_netlist(sources):
    build, files, kit, cells = sources

    # The kit cells stay black boxes in synthesis and take their models in simulation
    stubs = []
    kit_text = kit.read_text()
    for cell in cells:
        module = re.search(rf"^module {cell}\b.*?^endmodule", kit_text, re.M | re.S)
        if not module:
            pytest.fail(f"no model of {cell} in {kit}")
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", module.group(0), re.M)
        stubs.append(module.group(0).splitlines()[0] + "\n" + "\n".join(ports) + "\nendmodule\n")
    stub_file = build / "kit_stubs.v"
    stub_file.write_text("\n".join(stubs))

    netlist = build / "clock_gen_generic.v"
    script = (f"read_verilog -lib {stub_file}; read_verilog -sv {' '.join(str(p) for p in files)}; "
              f"synth -flatten -top clock_gen; write_verilog -noexpr -noattr {netlist}")
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True,
                            timeout=SECONDS, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not netlist.is_file():
        pytest.fail(f"yosys failed:\n{result.stdout}{result.stderr}")
    generic = len(re.findall(r"^\s*\\?\$_\w+_\s", netlist.read_text(), re.M))
    assert generic > 0, "the netlist has no generic cells"

    datdir = subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True, text=True,
                            timeout=SECONDS).stdout.strip()
    simcells = Path(datdir) / "simcells.v"
    if not simcells.is_file():
        pytest.fail(f"{simcells} not found")
    verdict, releases, text = simulate(build, "netlist_unknown", [netlist, simcells, kit])
    assert releases == 1, text
    assert verdict == "CLOCK GEN PASS", text
