#!/usr/bin/env python3
"""Adds a block's own on-chip variation to the timing model that write_timing_model wrote."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
ARC_LINE = re.compile(rf"arc (setup|hold|clock_to_output) (\S+) (\S+) (rise|fall) ({NUMBER}|-) ({NUMBER}|-)")
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
RELATED = re.compile(r'^\s*related_pin : "(\w+)";$')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(scalar\) \{$")
DELAY_TABLE = re.compile(r"^\s*cell_(rise|fall)\(\w+\) \{$")
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);)$')


def read_arcs(path):
    """{(kind, port, clock, rise|fall): derated minus plain, in ps}"""
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("corner ") or lines[-1] != "end":
        raise ValueError(f"{path} does not hold one whole corner")
    shifts = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = ARC_LINE.fullmatch(line)
        if not match:
            raise ValueError(f"line {number} of {path} not understood: {line[:120]}")
        kind, port, clock, edge, derated, plain = match.groups()
        if "-" in (derated, plain):
            raise ValueError(f"{kind} {port} {clock} {edge} is timed only {'without' if derated == '-' else 'with'} derates")
        shifts[(kind, port, clock, edge)] = float(derated) - float(plain)
    if not any(abs(shift) > 1e-3 for shift in shifts.values()):
        raise ValueError(f"no arc in {path} moves with the derates, so they were not in effect")
    return shifts


def shifted(text, shift):
    """A values() list with shift added to each entry, every entry keeping its own precision."""
    entries = []
    for entry in text.split(","):
        decimals = len(entry.split(".")[1]) if "." in entry else 0
        entries.append(f"{float(entry) + shift:.{decimals}f}")
    return ",".join(entries)


def derate(lines, shifts):
    pin = related = kind = None
    pending = None
    used = set()
    left = set()
    for index, line in enumerate(lines):
        if match := PIN.match(line):
            pin = match.group(1)
        elif line.strip() == "timing() {":
            related = kind = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TIMING_TYPE.match(line):
            kind = match.group(1)
        elif match := CONSTRAINT.match(line) or DELAY_TABLE.match(line):
            pending = None
            key = (KINDS.get(kind), pin, related, match.group(1))
            if key in shifts:
                pending = key
            else:
                left.add(f"{pin} {kind}")
        elif pending and (match := VALUES.match(line)):
            lines[index] = match.group(1) + shifted(match.group(2), shifts[pending]) + match.group(3)
            used.add(pending)
            pending = None
    return used, left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, required=True, help="model from write_timing_model")
    parser.add_argument("--arcs", type=Path, required=True, help="port arcs from scripts/port_arcs.tcl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        shifts = read_arcs(args.arcs)
    except ValueError as error:
        sys.exit(f"liberty_derate: {error}")
    lines = args.liberty.read_text().split("\n")
    if not lines or not lines[0].startswith("library ("):
        sys.exit(f"liberty_derate: {args.liberty} does not begin with its library group")
    used, left = derate(lines, shifts)
    unused = sorted(set(shifts) - used)
    if unused:
        sys.exit(f"liberty_derate: {len(unused)} timed arcs have no arc in {args.liberty}, first {' '.join(unused[0])}")

    # Arcs that were not timed stay as written, and the header names them.
    untouched = sorted(left)
    header = [
        f"/* {args.out.name}: timing model of the routed block, written by write_timing_model in",
        "   flow/scripts/abstract.tcl and derated by scripts/liberty_derate.py, which adds to each",
        "   setup, hold and clock-to-output arc the difference that the SDC's derates make to the",
        "   routed timing of the same arc (scripts/port_arcs.tcl).",
    ]
    if untouched:
        header += textwrap.wrap(f"Not derated: {', '.join(untouched)}.", width=92,
                                initial_indent="   ", subsequent_indent="   ")
    header[-1] += " */"
    args.out.write_text("\n".join(header + lines))

    largest = max(shifts.values(), key=abs)
    print(f"liberty_derate: {len(used)} arcs of {args.liberty.name} derated, largest shift {largest:+.1f} ps, "
          f"{len(untouched)} left as written, {args.out}")


if __name__ == "__main__":
    main()
