#!/usr/bin/env python3
"""Four-state simulation of fre_top in Icarus: no control output may be unknown after reset."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

import models

CHECKS = Path(__file__).resolve().parent
TIMEOUT_S = 900


def run(command, log):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT_S} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=CHECKS.parent, help="tree holding design.json and rtl/")
    parser.add_argument("--out", type=Path, default=CHECKS.parent / "build/checks/fourstate")
    args = parser.parse_args()

    design = json.loads((args.root / "design.json").read_text())
    sources = [args.root / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"FOURSTATE FAIL: missing {' '.join(missing)}")

    args.out.mkdir(parents=True, exist_ok=True)
    cell_models = args.out / "cell_models.v"
    models.write_rtl_models(cell_models)

    # Compile
    image = args.out / "fourstate.vvp"
    image.unlink(missing_ok=True)
    compile_log = args.out / "compile.log"
    status = run(["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb",
                  str(CHECKS / "fourstate_tb.sv"), str(cell_models), *map(str, sources)], compile_log)
    if status != 0 or not image.is_file():
        print(compile_log.read_text(), end="")
        sys.exit(f"FOURSTATE FAIL: iverilog ({status}), see {compile_log}")

    # Simulate
    sim_log = args.out / "sim.log"
    status = run(["vvp", "-n", str(image)], sim_log)
    lines = [line for line in sim_log.read_text().splitlines() if line.startswith("FOURSTATE")]
    print("\n".join(lines))
    if status != 0 or not lines or lines[-1] != "FOURSTATE PASS" or any("FAIL" in line for line in lines):
        sys.exit(f"FOURSTATE FAIL: simulation ({status}), see {sim_log}")


if __name__ == "__main__":
    main()
