#!/usr/bin/env python3
"""A copy of a Liberty with the rise value of one pin's arc shifted, for the Liberty check's negative test."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type, e.g. setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    pin = re.search(rf'^\s*pin\("{re.escape(args.pin)}"\) \{{$', text, re.M)
    if not pin:
        sys.exit(f"liberty_negative: no pin {args.pin} in {args.liberty}")
    arc = re.compile(rf'timing_type : {args.arc};\s*rise_constraint\(scalar\) \{{\s*values\("(-?[\d.]+)"\);')
    match = arc.search(text, pin.end())
    following = re.compile(r'^\s*pin\(', re.M).search(text, pin.end())
    if not match or (following and match.start() > following.start()):
        sys.exit(f"liberty_negative: pin {args.pin} has no {args.arc} arc")
    value = float(match.group(1))
    start, end = match.span(1)
    args.out.write_text(text[:start] + f"{value + args.shift:.5f}" + text[end:])
    print(f"liberty_negative: {args.pin} {args.arc} rise {value:.1f} -> {value + args.shift:.1f} ps in {args.out}")


if __name__ == "__main__":
    main()
