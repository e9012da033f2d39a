"""The floorplan check must reject a layout that breaks its rules."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad.def"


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
