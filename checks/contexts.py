#!/usr/bin/env python3
"""The top testbench at the context counts that the build does not use: every run must pass."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import models

CHECKS = Path(__file__).resolve().parent
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600


def fail(message):
    sys.exit(f"CONTEXTS FAIL: {message}")


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


# The package sets the size of every level.
def sized_copy(source, pattern, replacement, out):
    sized, count = re.subn(pattern, replacement, source.read_text(), flags=re.M)
    if count != 1:
        fail(f"{source}: {count} places to set CONTEXTS, expected 1")
    path = out / source.name
    path.write_text(sized)
    return path


def build(root, design, contexts, out, threads):
    out.mkdir(parents=True, exist_ok=True)
    cell_models = out / "models.v"
    models.write_rtl_models(cell_models)
    bench = design["bench"]
    replaced = {}
    replaced["rtl/fre_pkg.sv"] = sized_copy(root / "rtl/fre_pkg.sv", r"(localparam\s+int\s+CONTEXTS\s*=\s*)\d+\s*;",
                                            rf"\g<1>{contexts};", out)
    sources = [replaced.get(name, root / name) for name in design["files"] + bench["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    binary = out / "obj/bench"
    binary.unlink(missing_ok=True)
    log = out / "build.log"
    status = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                  "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
                  "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
                  "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O1",
                  str(cell_models), *map(str, sources)], log, root, BUILD_TIMEOUT_S)
    if status != 0 or not binary.is_file():
        print(log.read_text()[-3000:], end="")
        fail(f"contexts {contexts}: verilator ({status}), see {log}")
    return binary


def judge(log, contexts):
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return next(line for line in lines if "BENCH FAIL" in line).strip()
    if f"CONFIG contexts {contexts}" not in text:
        return f"CONFIG did not report {contexts} contexts"
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line is {lines[-1] if lines else 'missing'}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=CHECKS.parent, help="tree holding design.json, rtl/ and tb/")
    parser.add_argument("--out", type=Path, default=CHECKS.parent / "build/checks/contexts")
    parser.add_argument("--contexts", type=int, nargs="+", default=[1, 3])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    root = args.root.resolve()
    args.out = args.out.resolve()
    design = json.loads((root / "design.json").read_text())
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    if not plusargs:
        fail("design.json lists no bench runs")
    for contexts in args.contexts:
        if contexts not in (1, 2, 3):
            fail(f"CONTEXTS {contexts} is outside 1 to 3")

    # Build each size, then run every bench run of every size
    jobs = []
    for contexts in args.contexts:
        folder = args.out / f"contexts_{contexts}"
        binary = build(root, design, contexts, folder, args.threads)
        for entry in plusargs:
            name = entry.replace("+", "").replace(" ", ",")
            command = [str(binary), "+verilator+seed+1", *entry.split(), f"+period_ns={period}"]
            jobs.append((contexts, name, command, folder / f"run.{name}.log"))

    def one(job):
        contexts, name, command, log = job
        start = time.monotonic()
        status = run(command, log, root, RUN_TIMEOUT_S)
        seconds = time.monotonic() - start
        problem = judge(log, contexts)
        if status != 0 and problem is None:
            problem = f"exit status {status}"
        return contexts, name, seconds, problem, log

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(one, jobs))

    # Results and the one-context throughput
    failures = 0
    for contexts, name, seconds, problem, log in results:
        text = log.read_text(errors="replace")
        figures = " ".join(f"{key} {value}" for key, value in
                           re.findall(r"^FIGURE (\w+) (\d+)", text, re.M))
        verdict = "pass" if problem is None else f"FAIL, {problem}"
        print(f"contexts {contexts} {name}: {verdict} ({seconds:.1f} s){', ' + figures if figures else ''}")
        if problem is not None:
            failures += 1
    if failures:
        fail(f"{failures} of {len(results)} runs failed, logs in {args.out}")
    print(f"CONTEXTS PASS: {len(results)} runs at CONTEXTS {' and '.join(map(str, args.contexts))}")


if __name__ == "__main__":
    main()
