import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import mode_timing  # noqa: E402


def test_session_lines():
    text = "TIMING reference scan_clk a/CLK\nTIMING setup 12.50 x/D\nTIMING hold -2.49 y/SI\n"
    result = mode_timing.parse_session(text, "shift fast")
    assert result["setup"] == (12.5, "x/D")
    assert result["hold"] == (-2.49, "y/SI")
    assert result["reference"] == "a/CLK"


def test_missing_check_fails():
    with pytest.raises(mode_timing.TimingError, match="no hold line"):
        mode_timing.parse_session("TIMING setup 1.0 x/D\n", "func slow")


def test_unreadable_line_fails():
    with pytest.raises(mode_timing.TimingError, match="cannot read"):
        mode_timing.parse_session("TIMING setup 1.0\nTIMING hold 2.0 y/D\n", "func slow")


def test_signoff_figures(tmp_path):
    folder = tmp_path / "timing" / "shift" / "FF"
    folder.mkdir(parents=True)
    (folder / "sta.tsv").write_text("worst\tmax\t2.451275\nworst\tmin\t-0.002488\nnearest\tscan_clk,u_a/CLK\n")
    found = mode_timing.signoff_figures(tmp_path, "shift", "fast")
    assert found["setup"] == pytest.approx(2451.275)
    assert found["hold"] == pytest.approx(-2.488)
    assert found["reference"] == "u_a/CLK"
    assert mode_timing.signoff_figures(tmp_path, "func", "fast") is None


def test_signoff_without_slack_fails(tmp_path):
    folder = tmp_path / "timing" / "func" / "SS"
    folder.mkdir(parents=True)
    (folder / "sta.tsv").write_text("nearest\tclk_core,u_a/CLK\n")
    with pytest.raises(mode_timing.TimingError, match="no worst slack"):
        mode_timing.signoff_figures(tmp_path, "func", "slow")
