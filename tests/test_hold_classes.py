"""The hold classifier on a small layout, and its failures on bad inputs."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM = "g_port[0].u_port.u_sram.u_macro"

# register, leaf net, branch buffer, clock, what drives its SI
REGISTERS = [
    ("cfg_a", "leaf_cfg", "-", "clk_cfg", "port:scan_in[0]"),
    ("cfg_b", "leaf_cfg", "-", "clk_cfg", "cfg_a"),
    ("flop_1", "leaf_1", "clk_core_west_0", "clk_core", "port:scan_in[1]"),
    ("flop_2", "leaf_1", "clk_core_west_0", "clk_core", "flop_1"),
    ("flop_3", "leaf_2", "clk_core_west_0", "clk_core", "flop_2"),
    ("flop_4", "leaf_3", "clk_core_east_0", "clk_core", "flop_3"),
    ("input_q", "leaf_2", "clk_core_west_0", "clk_core", "-"),
    ("cfg_q", "leaf_1", "clk_core_west_0", "clk_core", "-"),
    ("data_q", "leaf_1", "clk_core_west_0", "clk_core", "-"),
]

CHAINS = ["0 0 cfg_a 0", "0 1 cfg_b 1", "1 0 flop_1 0", "1 1 flop_2 1", "1 2 flop_3 0", "1 3 flop_4 1"]

# endpoint, kind, slack in ps, startpoint, start clock, end clock
SLACK = [
    ("cfg_b/SI", "si", 30.0, "cfg_a/QN", "clk_cfg", "clk_cfg"),
    ("flop_1/SI", "si", -40.0, "port:scan_in[1]", "clk_core", "clk_core"),
    ("flop_2/SI", "si", 15.0, "flop_1/QN", "clk_core", "clk_core"),
    ("flop_3/SI", "si", -2.0, "flop_2/QN", "clk_core", "clk_core"),
    ("flop_4/SI", "si", -20.0, "flop_3/QN", "clk_core", "clk_core"),
    (f"{SRAM}/wdata_in[0]", "sram", -12.0, "data_q/QN", "clk_core", "clk_core"),
    ("input_q/D", "data", -30.0, "port:west_req_flit[0]", "clk_core", "clk_core"),
    ("cfg_q/D", "data", -4.0, "cfg_b/QN", "clk_cfg", "clk_core"),
    ("data_q/D", "data", 25.0, "flop_4/QN", "clk_core", "clk_core"),
]

# cell, master, area, endpoints as the router writes them
CELLS = [
    ("hold1", "BUFx2_ASAP7_75t_R", 0.0729, "si:flop_3/SI"),
    ("hold2", "BUFx2_ASAP7_75t_R", 0.0729, "si:flop_4/SI"),
    ("hold3", "BUFx4_ASAP7_75t_R", 0.10206, f"data:data_q/D sram:{SRAM}/wdata_in[0]"),
    ("hold4", "BUFx2_ASAP7_75t_R", 0.0729, "data:input_q/D"),
    ("hold5", "BUFx2_ASAP7_75t_R", 0.0729, "data:input_q/D"),
    ("hold6", "BUFx2_ASAP7_75t_R", 0.0729, "data:cfg_q/D"),
    ("hold7", "BUFx2_ASAP7_75t_R", 0.0729, "si:flop_1/SI"),
]


def write_case(folder, cells=CELLS, reported_mw=None):
    folder.mkdir(exist_ok=True)

    def table(name, header, rows):
        lines = ["\t".join(header)] + ["\t".join(str(field) for field in row) for row in rows]
        (folder / name).write_text("\n".join(lines) + "\n")

    table("hold_cells.tsv", ["cell", "master", "area_um2", "endpoints"], cells)
    table("registers.tsv", ["register", "leaf_net", "branch", "clock", "scan_source"], REGISTERS)
    table("hold_slack.tsv", ["endpoint", "kind", "slack_ps", "startpoint", "start_clock", "end_clock"], SLACK)
    (folder / "hold_slack.tsv").write_text("# hold_margin 10\n" + (folder / "hold_slack.tsv").read_text())
    (folder / "scan_chains.txt").write_text("# chain, position, instance, inverted\n" + "\n".join(CHAINS) + "\n")

    # one microwatt for each hold cell, 5 mW for the SRAM's Liberty power and 1 mW for the rest
    power = [(cell[0], cell[1], 0, 0, 0, 1e-6) for cell in CELLS]
    power += [(SRAM, "fakeregfile_128x64", 0, 0, 0, 5e-3), ("_000001_", "NAND2x1_ASAP7_75t_R", 0, 0, 0, 1e-3)]
    table("instances.tsv", ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"], power)
    total_mw = 1e3 * sum(row[5] for row in power) + 2.0
    figures = {"power_mw": total_mw if reported_mw is None else reported_mw}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    (folder / "limits.toml").write_text("[power]\nmacro_mw.fakeregfile_128x64 = 2.0\n")
    return folder


def classify(folder, missing=None):
    files = {
        "--cells": "hold_cells.tsv", "--registers": "registers.tsv", "--slack": "hold_slack.tsv",
        "--scan": "scan_chains.txt", "--power": "instances.tsv", "--signoff-report": "report.json",
        "--limits": "limits.toml",
    }
    if missing:
        (folder / files[missing]).unlink()
    command = [sys.executable, "checks/hold_classes.py", "--out", str(folder / "hold_classes.rpt")]
    for option, name in files.items():
        command += [option, str(folder / name)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    return result


def row(text, label):
    line = next(line for line in text.splitlines() if line.startswith(label))
    return line[len(label):].split()


def test_good_layout_is_classified(tmp_path):
    result = classify(write_case(tmp_path / "good"))
    assert result.returncode == 0
    # cells, area, worst slack, power in uW, share, endpoints served, endpoints below the margin
    assert row(result.stdout, "a. scan SI, same clock leaf")[:3] == ["0", "0.00", "-"]
    assert row(result.stdout, "b. scan SI, across leaves of one branch")[:3] == ["1", "0.07", "-2.0"]
    assert row(result.stdout, "b. scan SI, across branches")[:3] == ["1", "0.07", "-20.0"]
    assert row(result.stdout, "d. SRAM inputs")[:3] == ["1", "0.10", "-12.0"]
    assert row(result.stdout, "e. input ports")[:3] == ["3", "0.22", "-40.0"]
    assert row(result.stdout, "e. input ports")[-2:] == ["2", "2"]
    assert row(result.stdout, "f. register to register")[-3:] == ["0.000", "1", "0"]
    assert row(result.stdout, "g. clk_cfg and between the clocks")[:3] == ["1", "0.07", "-4.0"]
    assert row(result.stdout, "all hold cells")[0] == "7"
    assert "1 hold cells serve endpoints of more than one class" in result.stdout
    assert (tmp_path / "good" / "hold_classes.tsv").read_text().count("\n") == 8


def test_unknown_load_fails(tmp_path):
    cells = CELLS + [("hold8", "BUFx2_ASAP7_75t_R", 0.0729, "unknown:_000002_/A")]
    result = classify(write_case(tmp_path / "unknown", cells=cells))
    assert result.returncode == 1
    assert "FAIL: " in result.stdout and "hold8 drives _000002_/A" in result.stdout


def test_cell_without_load_fails(tmp_path):
    cells = CELLS + [("hold8", "BUFx2_ASAP7_75t_R", 0.0729, "")]
    result = classify(write_case(tmp_path / "empty", cells=cells))
    assert result.returncode == 1
    assert "hold8 drives nothing" in result.stdout


def test_power_total_mismatch_fails(tmp_path):
    result = classify(write_case(tmp_path / "power", reported_mw=9.0))
    assert result.returncode == 1
    assert "the sign-off report gives 9.0000 mW" in result.stdout


def test_missing_file_fails(tmp_path):
    result = classify(write_case(tmp_path / "missing"), missing="--scan")
    assert result.returncode == 1
    assert "scan_chains.txt is missing" in result.stdout


def test_scan_listing_against_layout_fails(tmp_path):
    folder = write_case(tmp_path / "chain")
    (folder / "scan_chains.txt").write_text("\n".join(CHAINS[:2] + ["1 0 flop_1 0", "1 1 flop_3 1",
                                                                     "1 2 flop_2 0", "1 3 flop_4 1"]) + "\n")
    result = classify(folder)
    assert result.returncode == 1
    assert "in the scan listing" in result.stdout
