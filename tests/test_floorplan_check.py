"""The floorplan check must reject a layout that breaks its rules."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad.def"
PLACED = Path(os.environ.get("PLACED_DEF", ROOT / "build" / "pnr" / "placed.def"))

sys.path.insert(0, str(ROOT / "checks"))
import floorplan_check  # noqa: E402


def test_bad_layout_fails_every_rule():
    result = subprocess.run(
        [sys.executable, "checks/floorplan_check.py", "--def", str(CASE), "--floorplan-def", str(CASE),
         "--settings", "flow/settings.tcl"],
        cwd=ROOT, capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    for rule in ("outline", "utilization", "sram count", "sram placement", "sram halo", "pins",
                 "routing layers", "taps", "scan chains"):
        assert f"FAIL  {rule}" in result.stdout
    assert "floorplan check failed" in result.stdout


# A west port slice in miniature: a flit register behind a port buffer, a valid register
# behind a gate with the reset, a clock gate enabled by valid, a credit register driving
# its pin through an inverter, and an address bit that only reaches a register through
# decode logic.
SMALL_DEF = """VERSION 5.8 ;
DESIGN dsmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124254 186300 ) ;
COMPONENTS 10 ;
    - flit_buffer BUFx2_ASAP7_75t_R + PLACED ( 1188 11070 ) N ;
    - flit_q SDFHx1_ASAP7_75t_R + PLACED ( {flit_q} ) N ;
    - valid_gate AND2x2_ASAP7_75t_R + PLACED ( 2268 11340 ) N ;
    - valid_q SDFHx1_ASAP7_75t_R + PLACED ( {valid_q} ) N ;
    - input_gate ICGx1_ASAP7_75t_R + PLACED ( 2268 11610 ) N ;
    - reset_buffer BUFx2_ASAP7_75t_R + PLACED ( 88200 1350 ) N ;
    - credit_q SDFHx1_ASAP7_75t_R + PLACED ( {credit_q} ) N ;
    - credit_inverter INVx1_ASAP7_75t_R + PLACED ( 1188 11880 ) N ;
    - decode_gate OR2x2_ASAP7_75t_R + PLACED ( 80000 40000 ) N ;
    - decode_q SDFHx1_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - west_req_flit[0] + NET west_req_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 11244 ) N ;
    - west_req_valid[0] + NET west_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 11340 ) N ;
    - west_req_credit[0] + NET west_req_credit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 11436 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + FIXED ( 88200 48 ) N ;
    - cfg_araddr[0] + NET cfg_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + FIXED ( 82668 48 ) N ;
END PINS
NETS 11 ;
    - west_req_flit[0] ( PIN west_req_flit[0] ) ( flit_buffer A ) + USE SIGNAL ;
    - flit_in ( flit_buffer Y ) ( flit_q {flit_pin} ) + USE SIGNAL ;
    - west_req_valid[0] ( PIN west_req_valid[0] ) ( valid_gate A ) ( input_gate ENA ) + USE SIGNAL ;
    - valid_in ( valid_gate Y ) ( valid_q D ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( reset_buffer A ) + USE SIGNAL ;
    - reset ( reset_buffer Y ) ( valid_gate B ) + USE SIGNAL ;
    - credit_out ( credit_q QN ) ( credit_inverter A ) + USE SIGNAL ;
    - west_req_credit[0] ( credit_inverter Y ) ( PIN west_req_credit[0] ) + USE SIGNAL ;
    - cfg_araddr[0] ( PIN cfg_araddr[0] ) ( decode_gate A ) + USE SIGNAL ;
    - decode_feedback ( decode_q QN ) ( decode_gate B ) + USE SIGNAL ;
    - decode_in ( decode_gate Y ) ( decode_q D ) + USE SIGNAL ;
END NETS
END DESIGN
"""
SMALL_SIZES = {
    "BUFx2_ASAP7_75t_R": (0.27, 0.27),
    "INVx1_ASAP7_75t_R": (0.162, 0.27),
    "AND2x2_ASAP7_75t_R": (0.324, 0.27),
    "OR2x2_ASAP7_75t_R": (0.324, 0.27),
    "ICGx1_ASAP7_75t_R": (0.972, 0.27),
    "SDFHx1_ASAP7_75t_R": (1.35, 0.27),
}
BESIDE = {"flit_q": "2268 11070", "valid_q": "2700 11340", "credit_q": "2268 11880", "flit_pin": "D"}


def small_layout(tmp_path, **changes):
    path = tmp_path / "small.def"
    path.write_text(SMALL_DEF.format(**{**BESIDE, **changes}))
    return floorplan_check.Def(path)


def port_rule(layout, capsys):
    report = floorplan_check.Report()
    floorplan_check.check_port_registers(report, layout, SMALL_SIZES)
    return report.failed, capsys.readouterr().out


def test_port_registers_are_found_by_the_rule(tmp_path):
    registers = floorplan_check.port_registers(small_layout(tmp_path))
    assert registers == {
        "west_req_flit[0]": {"flit_q"},
        "west_req_valid[0]": {"valid_q", "input_gate"},
        "west_req_credit[0]": {"credit_q"},
        "cfg_araddr[0]": set(),
    }


def test_port_registers_beside_their_pins_pass(tmp_path, capsys):
    failed, out = port_rule(small_layout(tmp_path), capsys)
    assert failed == [], out
    assert "PASS  port registers" in out


@pytest.mark.parametrize("register", ["flit_q", "valid_q", "credit_q"])
def test_port_register_far_from_its_pin_fails(tmp_path, capsys, register):
    failed, out = port_rule(small_layout(tmp_path, **{register: "62000 93000"}), capsys)
    assert failed == ["port registers"], out
    assert f"the farthest {register} " in out


def test_west_port_without_a_port_register_fails(tmp_path, capsys):
    failed, out = port_rule(small_layout(tmp_path, flit_pin="SI"), capsys)
    assert failed == ["port registers"], out
    assert "ports without a port register, such as west_req_flit[0]" in out


# The same rule on a copy of the flow's placed layout with one port register moved to
# the middle of the die
@pytest.mark.skipif(not PLACED.exists(), reason=f"no placed layout at {PLACED}")
def test_placed_layout_with_a_port_register_moved_fails(tmp_path):
    registers = floorplan_check.port_registers(floorplan_check.Def(PLACED))
    register = next(iter(registers["west_req_flit[0]"]))
    line = re.compile(rf"^(\s*- {re.escape(register)} .*?\+ PLACED \( )-?\d+ -?\d+", re.M)
    moved, count = line.subn(r"\g<1>62000 93000", PLACED.read_text(), count=1)
    assert count == 1
    bad = tmp_path / "placed.def"
    bad.write_text(moved)
    result = subprocess.run(
        [sys.executable, "checks/floorplan_check.py", "--def", str(bad),
         "--floorplan-def", str(PLACED.with_name("floorplan.def")), "--settings", "flow/settings.tcl"],
        cwd=ROOT, capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "FAIL  port registers" in result.stdout
    assert f"the farthest {floorplan_check.plain(register)} " in result.stdout


# Scan chains in miniature: chain 0 on clk_cfg and fifteen chains on clk_core, of the
# given lengths, each odd one ending in an inverter
def scan_layout(tmp_path, lengths):
    components = []
    nets = {"clk_cfg": ["( PIN clk_cfg )"], "clk_core": ["( PIN clk_core )"], "scan_en": ["( PIN scan_en )"]}
    for chain, length in enumerate(lengths):
        clock = "clk_cfg" if chain == 0 else "clk_core"
        net = f"scan_in[{chain}]"
        nets[net] = [f"( PIN {net} )"]
        for position in range(length):
            flop = f"chain{chain}_flop{position}"
            components.append(f"    - {flop} SDFHx1_ASAP7_75t_R + PLACED ( {1350 * position} {1080 * chain} ) N ;")
            nets[net].append(f"( {flop} SI )")
            nets[clock].append(f"( {flop} CLK )")
            nets["scan_en"].append(f"( {flop} SE )")
            net = f"{flop}_qn"
            nets[net] = [f"( {flop} QN )"]
        if length % 2:
            inverter = f"scan_out_inverter_{chain}"
            components.append(f"    - {inverter} INVx1_ASAP7_75t_R + PLACED ( 60000 {1080 * chain} ) N ;")
            nets[net].append(f"( {inverter} A )")
            net = f"scan_out_true_{chain}"
            nets[net] = [f"( {inverter} Y )"]
        nets[net].append(f"( PIN scan_out[{chain}] )")
    lines = ["VERSION 5.8 ;", "DESIGN dsmc ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 124254 186300 ) ;", f"COMPONENTS {len(components)} ;", *components,
             "END COMPONENTS", f"NETS {len(nets)} ;",
             *(f"    - {name} {' '.join(pins)} + USE SIGNAL ;" for name, pins in nets.items()),
             "END NETS", "END DESIGN", ""]
    path = tmp_path / "scan.def"
    path.write_text("\n".join(lines))
    return floorplan_check.Def(path)


def scan_rule(layout, capsys):
    report = floorplan_check.Report()
    floorplan_check.check_scan(report, floorplan_check.read_settings(ROOT / "flow" / "settings.tcl"), layout)
    return report.failed, capsys.readouterr().out


def test_scan_chains_within_one_register_pass(tmp_path, capsys):
    failed, out = scan_rule(scan_layout(tmp_path, [3] + [2] * 14 + [3]), capsys)
    assert failed == [], out
    assert "chains 1-15 2-3 clk_core flops" in out


# The clk_core chains may differ by one register, so a chain of 4 beside chains of 2 is
# one register longer than allowed.
def test_scan_chain_one_register_too_long_fails(tmp_path, capsys):
    failed, out = scan_rule(scan_layout(tmp_path, [3] + [2] * 14 + [4]), capsys)
    assert failed == ["scan chains"], out
    assert "clk_core chains from 2 to 4 flops" in out


REGION_DEF = """VERSION 5.8 ;
DESIGN dsmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124254 186300 ) ;
COMPONENTS 2 ;
    - port_q SDFHx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
    - mux_gate AND2x2_ASAP7_75t_R + PLACED ( {mux_gate} ) N ;
END COMPONENTS
REGIONS 2 ;
    - ports ( 2000 1000 ) ( 7000 10000 ) ;
    - crossbar ( {crossbar} ) ;
END REGIONS
GROUPS 2 ;
    - ports port_q
      + REGION ports ;
    - crossbar mux_gate
      + REGION crossbar ;
END GROUPS
END DESIGN
"""


def region_rule(tmp_path, capsys, mux_gate, crossbar):
    path = tmp_path / "regions.def"
    path.write_text(REGION_DEF.format(mux_gate=mux_gate, crossbar=crossbar))
    report = floorplan_check.Report()
    floorplan_check.check_regions(report, floorplan_check.Def(path), SMALL_SIZES)
    return report.failed, capsys.readouterr().out


def test_group_members_in_their_own_regions_pass(tmp_path, capsys):
    failed, out = region_rule(tmp_path, capsys, "9000 5000", "8000 4000 ) ( 20000 12000")
    assert failed == [], out


def test_overlapping_regions_fail(tmp_path, capsys):
    # the crossbar box reaches into the port box, and its gate sits in the overlap
    failed, out = region_rule(tmp_path, capsys, "6000 5000", "5000 4000 ) ( 20000 12000")
    assert failed == ["regions"], out
    assert "regions ports and crossbar overlap" in out
    assert "mux_gate of crossbar in ports" in out


def test_group_member_outside_its_region_fails(tmp_path, capsys):
    failed, out = region_rule(tmp_path, capsys, "30000 5000", "8000 4000 ) ( 20000 12000")
    assert failed == ["regions"], out
    assert "mux_gate of crossbar outside crossbar" in out
