#!/usr/bin/env python3
"""Run the spare list on small made-up DEFs: one with spares must pass, the others must fail."""

import argparse
import subprocess
import sys
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
"""

WITH_SPARES = HEADER + """COMPONENTS 5 ;
    - u_logic.g_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - spare_0_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - spare_0_1_sdfh_1 SDFHx1_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 2376 2700 ) FS ;
    - spare_3_0_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 15120 540 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""

EXPECTED = [
    ["spare_0_1_inv_0", "INVx1_ASAP7_75t_R", "0_1", "2.160", "2.700", "FS"],
    ["spare_0_1_sdfh_1", "SDFHx1_ASAP7_75t_R", "0_1", "2.376", "2.700", "FS"],
    ["spare_3_0_nand2_0", "NAND2xp5_ASAP7_75t_R", "3_0", "15.120", "0.540", "N"],
]

WITHOUT_SPARES = HEADER + """COMPONENTS 2 ;
    - u_logic.g_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""

UNPLACED_SPARE = HEADER + """COMPONENTS 1 ;
    - spare_0_0_inv_0 INVx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
"""

MISNAMED_SPARE = HEADER + """COMPONENTS 1 ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run(script, work, name, text):
    def_file = work / f"{name}.def"
    def_file.write_text(text)
    out = work / f"{name}.txt"
    out.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, script, "--def", str(def_file), "--out", str(out)],
                            capture_output=True, text=True)
    print(f"{name}: exit {result.returncode}: {(result.stdout + result.stderr).strip()}")
    return result.returncode, out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_name("spare_list.py"))
    faults = []

    status, out = run(script, work, "with_spares", WITH_SPARES)
    if status != 0 or not out.exists():
        faults.append("the DEF with spares did not give a list")
    else:
        rows = [line.split() for line in out.read_text().splitlines()[1:]]
        if rows != EXPECTED:
            faults.append(f"the DEF with spares gave {rows}")

    for name, text in (("without_spares", WITHOUT_SPARES), ("unplaced_spare", UNPLACED_SPARE),
                       ("misnamed_spare", MISNAMED_SPARE), ("missing", None)):
        if text is None:
            result = subprocess.run([sys.executable, script, "--def", str(work / "missing.def"),
                                     "--out", str(work / "missing.txt")], capture_output=True, text=True)
            status, out = result.returncode, work / "missing.txt"
            print(f"missing: exit {status}: {result.stderr.strip()}")
        else:
            status, out = run(script, work, name, text)
        if status == 0 or out.exists():
            faults.append(f"the {name.replace('_', ' ')} DEF passed")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("spare list: passed with spares and failed on each bad DEF, as it must")


if __name__ == "__main__":
    main()
