"""The layout pictures come out of a small placed design and fail on missing views."""

import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "layout_image.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def cell(name, width, pins):
    lines = [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER M1 ;",
                  "        RECT 0.05 0.05 0.07 0.2 ;", "    END", f"  END {pin}"]
    lines.append(f"END {name}")
    return "\n".join(lines) + "\n"


LEF = (cell("SDFHx1_ASAP7_75t_L", 1.35, [("CLK", "INPUT"), ("D", "INPUT"), ("SI", "INPUT"), ("SE", "INPUT"),
                                          ("QN", "OUTPUT")])
       + cell("BUFx12f_ASAP7_75t_L", 1.08, [("A", "INPUT"), ("Y", "OUTPUT")])
       + cell("NAND2x1_ASAP7_75t_L", 0.324, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")])
       + cell("TAPCELL_ASAP7_75t_L", 0.108, []))

# Two units of two flops each, one unnamed gate in each and a two-level clock tree
DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
- u_alpha.count\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_alpha.count\\[1\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_beta.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15000 8000 ) N ;
- u_beta.valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15000 8270 ) FS ;
- _101_ NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- _102_ NAND2x1_ASAP7_75t_L + PLACED ( 14000 8000 ) N ;
- clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9000 5000 ) N ;
- clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3000 3000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
  + LAYER M4 ( -42 -12 ) ( 42 12 )
  + FIXED ( 19958 5000 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( u_beta.state$_DFF_P_ CLK )
  ( u_beta.valid$_DFF_P_ CLK ) + USE CLOCK ;
- clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ( u_alpha.count\\[0\\]$_DFF_P_ CLK )
  ( u_alpha.count\\[1\\]$_DFF_P_ CLK ) + USE CLOCK
  + ROUTED M2 ( 100 100 ) ( 200 * ) ;
- _001_ ( u_alpha.count\\[0\\]$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
- _002_ ( _101_ Y ) ( u_alpha.count\\[1\\]$_DFF_P_ D ) + USE SIGNAL ;
- _003_ ( u_beta.state$_DFF_P_ QN ) ( _102_ A ) ( u_alpha.count\\[0\\]$_DFF_P_ SI ) + USE SIGNAL ;
- _004_ ( _102_ Y ) ( u_beta.valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, def_text=DEF, lef_text=LEF, extra=()):
    (tmp_path / "cells.lef").write_text(lef_text)
    (tmp_path / "tiny.def").write_text(def_text)
    command = [PYTHON, str(SCRIPT), "--def", str(tmp_path / "tiny.def"), "--lef", str(tmp_path / "cells.lef"),
               "--units", str(tmp_path / "units.png"), "--clock", str(tmp_path / "clock.png"),
               "--root", "clk=PIN/clk", "--width", "400", *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_pictures_of_small_design(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "clock tree 2" in result.stdout
    assert "u_alpha 3" in result.stdout and "u_beta 3" in result.stdout
    assert "clk: 3 nets, 4 flops" in result.stdout
    for name in ("units.png", "clock.png"):
        picture = (tmp_path / name).read_bytes()
        assert picture.startswith(b"\x89PNG\r\n\x1a\n")
        assert len(picture) > 1000


def test_missing_def_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    command = [PYTHON, str(SCRIPT), "--def", str(tmp_path / "absent.def"), "--lef", str(tmp_path / "cells.lef"),
               "--units", str(tmp_path / "units.png")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "DEF file not found" in result.stderr
    assert not (tmp_path / "units.png").exists()


def test_missing_lef_fails(tmp_path):
    result = run(tmp_path, extra=["--lef", str(tmp_path / "absent.lef")])
    assert result.returncode == 1
    assert "LEF file not found" in result.stderr


def test_cell_without_lef_fails(tmp_path):
    result = run(tmp_path, lef_text=LEF.replace("MACRO NAND2x1_ASAP7_75t_L", "MACRO NAND2x2_ASAP7_75t_L"))
    assert result.returncode == 1
    assert "NAND2x1_ASAP7_75t_L" in result.stderr


def test_unknown_clock_root_fails(tmp_path):
    result = run(tmp_path, extra=["--root", "clk_half=u_gen.u_icg/GCLK"])
    assert result.returncode == 1
    assert "u_gen.u_icg" in result.stderr


def test_def_without_nets_fails(tmp_path):
    result = run(tmp_path, def_text=DEF[:DEF.index("NETS 7")] + "END DESIGN\n")
    assert result.returncode == 1
    assert "no NETS section" in result.stderr
