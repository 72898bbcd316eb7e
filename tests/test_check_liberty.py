import os
import re
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import check_liberty  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_liberty.py")

VIEW = """library (blk_{corner}) {{
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }}
  type ("data") {{
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }}
  cell ("blk") {{
    area : 12.5
    is_macro_cell : true;
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 18.0461;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{ values("178.04"); }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{ values("246.09"); }}
      }}
    }}
    pin("din") {{
      direction : input;
      capacitance : 1.4301;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{ values("{setup_rise}"); }}
        fall_constraint(scalar) {{ values("-12.92261"); }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{ values("137.90434"); }}
        fall_constraint(scalar) {{ values("165.83046"); }}
      }}
    }}
    bus("data") {{
      bus_type : data;
      direction : input;
      pin("data[1]") {{
        direction : input;
        capacitance : 0.5;
      }}
      pin("data[0]") {{
        direction : input;
        capacitance : 0.5;
      }}
    }}
    pin("dout") {{
      direction : output;
      capacitance : 0.51;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.44000,  2.88000,  5.76000");
          values("465.29044,469.54184,477.23193");
        }}
        cell_fall(template_1) {{
          index_1("1.44000,  2.88000,  5.76000");
          values("458.19724,461.97864,468.26892");
        }}
      }}
    }}
  }}
}}
"""

TABLE = """corner {corner}
select setup din 138.74
select output dout 151.91
select clock clk
arc din setup rise ocv 43.84 clk r1/D -
arc din setup fall ocv 6.76 clk r1/D -
arc din hold rise ocv 152.27 clk r1/D -
arc din hold fall ocv 179.89 clk r1/D -
arc dout clock_to_output rise ocv 500.51 clk r2/QN -
arc dout clock_to_output fall ocv 491.24 clk r2/QN fakeram_256x64
tree clk clk ocv 169.14 258.39
arc din setup rise nominal 23.34 clk r1/D -
arc din setup fall nominal -12.92 clk r1/D -
arc din hold rise nominal 137.90 clk r1/D -
arc din hold fall nominal 165.83 clk r1/D -
arc dout clock_to_output rise nominal 475.90 clk r2/QN -
arc dout clock_to_output fall nominal 466.20 clk r2/QN fakeram_256x64
tree clk clk nominal 178.04 246.09
capacitance din 1.43
load dout 5.00
capacitance clk 18.05
end
"""

NETLIST = """module blk (clk,
    din,
    dout,
    data);
 input clk;
 input din;
 output dout;
 input [1:0] data;

 wire _1_;
endmodule
"""


def write_case(folder, setup_rise="23.33518", table=TABLE):
    arguments = []
    for corner in check_liberty.CORNERS:
        view = folder / f"blk_{corner}.lib"
        view.write_text(VIEW.format(corner=corner, setup_rise=setup_rise))
        timing = folder / f"{corner}.table"
        timing.write_text(table.format(corner=corner))
        arguments += ["--liberty", f"{corner}={view}", "--table", f"{corner}={timing}"]
    return arguments


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def arcs(folder, **case):
    liberty = []
    tables = []
    arguments = write_case(folder, **case)
    for flag, value in zip(arguments[::2], arguments[1::2]):
        (liberty if flag == "--liberty" else tables).append(value)
    return run("arcs", "--top", "blk", "--liberty", *liberty, "--table", *tables)


def test_matching_view_passes(tmp_path):
    result = arcs(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "0 comparisons beyond tolerance" in result.stdout
    assert "estimate: SRAM view is typical only" in result.stdout


def test_changed_setup_arc_fails(tmp_path):
    result = arcs(tmp_path, setup_rise="33.33518")
    assert result.returncode == 1, result.stdout
    failed = [line for line in result.stdout.splitlines() if "FAIL" in line]
    assert len(failed) == 3
    assert all(line.split()[:3] == ["din", "setup", "rise"] for line in failed)
    assert "3 comparisons beyond tolerance" in result.stdout


def test_unfinished_session_fails(tmp_path):
    result = arcs(tmp_path, table=TABLE.replace("end\n", ""))
    assert result.returncode == 1
    assert "no end line" in result.stdout


def test_clock_on_inner_pin_has_no_arc(tmp_path):
    table = TABLE.replace("arc din setup rise nominal 23.34 clk ", "arc din setup rise nominal 23.34 clk_half@inner ")
    result = arcs(tmp_path, table=table)
    assert result.returncode == 1
    assert "clock source is an inner pin" in result.stdout


def test_unreadable_table_line_fails(tmp_path):
    result = arcs(tmp_path, table=TABLE.replace("load dout 5.00", "load dout five"))
    assert result.returncode == 1
    assert "cannot read 'load dout five'" in result.stdout


def test_clock_to_output_read_at_the_load():
    root = check_liberty.parse_liberty(VIEW.format(corner="slow", setup_rise="0"))
    cell = root.children("library")[0].children("cell")[0]
    table = [pin for pin in cell.children("pin") if pin.name == "dout"][0].children("timing")[0].children("cell_rise")[0]
    assert check_liberty.interpolate(table, 5.0) == pytest.approx(469.54184 + (2.12 / 2.88) * (477.23193 - 469.54184))
    assert check_liberty.interpolate(table, 1.44) == pytest.approx(465.29044)


def test_every_port_is_a_pin(tmp_path):
    view = tmp_path / "blk_slow.lib"
    view.write_text(re.sub(r'    bus\("data"\).*?\n    }\n', "", VIEW.format(corner="slow", setup_rise="0"), flags=re.S))
    netlist = tmp_path / "blk.v"
    netlist.write_text(NETLIST.replace("    dout,\n    data);", "    dout);").replace(" input [1:0] data;\n", ""))
    result = run("pins", "--netlist", str(netlist), "--top", "blk", "--liberty", str(view))
    assert result.returncode == 0, result.stdout
    assert "3 of 3 ports are pins, 0 missing" in result.stdout


def test_port_without_arcs_fails(tmp_path):
    view = tmp_path / "blk_slow.lib"
    view.write_text(VIEW.format(corner="slow", setup_rise="0"))
    netlist = tmp_path / "blk.v"
    netlist.write_text(NETLIST)
    result = run("pins", "--netlist", str(netlist), "--top", "blk", "--liberty", str(view))
    assert result.returncode == 1, result.stdout
    assert "5 of 5 ports are pins, 0 missing" in result.stdout
    assert "ports without timing arcs: data" in result.stdout


def test_missing_port_fails(tmp_path):
    view = tmp_path / "blk_slow.lib"
    view.write_text(VIEW.format(corner="slow", setup_rise="0"))
    netlist = tmp_path / "blk.v"
    netlist.write_text(NETLIST.replace(" input din;", " input din;\n input scan_in;").replace("    din,", "    din,\n    scan_in,"))
    result = run("pins", "--netlist", str(netlist), "--top", "blk", "--liberty", str(view))
    assert result.returncode == 1
    assert "missing: scan_in" in result.stdout


def write_constants(path, names):
    path.write_text('[[allow]]\nwhat = "constant_output"\nnames = [' + ", ".join(f'"{name}"' for name in names)
                    + ']\nreason = "held"\n')


def test_constant_bits_need_no_arcs(tmp_path):
    view = tmp_path / "blk_slow.lib"
    view.write_text(VIEW.format(corner="slow", setup_rise="0"))
    netlist = tmp_path / "blk.v"
    netlist.write_text(NETLIST)
    constants = tmp_path / "blk.toml"
    write_constants(constants, ["data[0]", "data[1]"])
    arguments = ["pins", "--netlist", str(netlist), "--top", "blk", "--liberty", str(view), "--constants", str(constants)]
    assert run(*arguments).returncode == 0
    write_constants(constants, ["data[0]"])
    result = run(*arguments)
    assert result.returncode == 1
    assert "ports without timing arcs: data" in result.stdout
    write_constants(constants, ["data[0]", "other"])
    result = run(*arguments)
    assert result.returncode != 0
    assert "constant outputs or unread inputs not in the netlist: other" in result.stderr + result.stdout


def test_unread_inputs_need_no_arcs(tmp_path):
    view = tmp_path / "blk_slow.lib"
    view.write_text(VIEW.format(corner="slow", setup_rise="0"))
    netlist = tmp_path / "blk.v"
    netlist.write_text(NETLIST)
    allowed = tmp_path / "blk.toml"
    arguments = ["pins", "--netlist", str(netlist), "--top", "blk", "--liberty", str(view), "--constants", str(allowed)]
    allowed.write_text('[[allow]]\nwhat = "unread_input"\nnames = ["data[0]", "data[1]"]\nreason = "ignored"\n')
    assert run(*arguments).returncode == 0
    allowed.write_text('[[allow]]\nwhat = "unread_input"\nnames = ["data[1]"]\nreason = "ignored"\n')
    result = run(*arguments)
    assert result.returncode == 1
    assert "ports without timing arcs: data" in result.stdout
    allowed.write_text('[[allow]]\nwhat = "unread_port"\nnames = ["data[0]", "data[1]"]\nreason = "ignored"\n')
    result = run(*arguments)
    assert result.returncode != 0
    assert "no constant_output or unread_input allowance" in result.stderr + result.stdout


def test_inner_clock_compared_with_its_port(tmp_path):
    table = TABLE.replace("arc din setup rise nominal 23.34 clk ", "arc din setup rise nominal 23.34 clk_half@inner ")
    liberty, tables = [], []
    arguments = write_case(tmp_path, table=table)
    for flag, value in zip(arguments[::2], arguments[1::2]):
        (liberty if flag == "--liberty" else tables).append(value)
    result = run("arcs", "--top", "blk", "--liberty", *liberty, "--table", *tables, "--clock-alias", "clk_half=clk")
    assert "against the view's clk" in result.stdout
    assert "clock source is an inner pin" not in result.stdout
    result = run("arcs", "--top", "blk", "--liberty", *liberty, "--table", *tables, "--clock-alias", "clk_half")
    assert result.returncode != 0
    assert "expected CLOCK=PORT" in result.stdout + result.stderr


# A clock generated inside the level and written into the views as its port
# clock: the worst of the rows that relate to one clock pin must equal the
# view's arc, and the others must lie within it.
ALIASED = TABLE.replace(
    "arc din hold rise nominal 137.90 clk r1/D -\n",
    "arc din hold rise nominal 137.90 clk r1/D -\n"
    "arc din hold rise nominal {half_hold} clk_half@inner r3/D -\n")


def aliased_arcs(folder, half_hold):
    liberty = []
    tables = []
    arguments = write_case(folder, table=ALIASED.replace("{half_hold}", half_hold))
    for flag, value in zip(arguments[::2], arguments[1::2]):
        (liberty if flag == "--liberty" else tables).append(value)
    return run("arcs", "--top", "blk", "--liberty", *liberty, "--table", *tables,
               "--clock-alias", "clk_half=clk")


def test_aliased_clock_within_the_arc_passes(tmp_path):
    result = aliased_arcs(tmp_path, "120.00")
    assert result.returncode == 0, result.stdout
    assert "within the view's arc, whose worst own row is 137.90" in result.stdout


def test_aliased_clock_beyond_the_arc_fails(tmp_path):
    result = aliased_arcs(tmp_path, "150.00")
    assert result.returncode == 1, result.stdout
    failed = [line for line in result.stdout.splitlines() if "FAIL" in line]
    # The aliased row is now the worst and differs from the view, and the
    # port clock's own row lies below it, still within the view's arc.
    assert len(failed) == 3 and all("clk_half@inner" in line for line in failed)
