#!/usr/bin/env python3
"""Broken copies of the flat timing inputs for its negative tests."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, instance):
    """Start and end of an instance's connection list in a netlist written by OpenROAD."""
    name = re.escape(instance)
    match = re.search(rf"^ \w+ (?:\\{name} |{name})\s*\(", text, re.M)
    if not match:
        sys.exit(f"flat_negative: no instance {instance}")
    end = text.index(");", match.end())
    return match.end(), end


def net_of(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(rf"\.{re.escape(pin)}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"flat_negative: {instance} has no pin {pin}")
    return match.group(1).strip().lstrip("\\")


def tie(args):
    text = args.netlist.read_text()
    start, end = instance_span(text, args.instance)
    connections, count = re.subn(rf"\.{re.escape(args.pin)}\([^()]*\)", f".{args.pin}({args.value})",
                                 text[start:end])
    if count != 1:
        sys.exit(f"flat_negative: {args.instance} has no pin {args.pin}")
    args.out.write_text(text[:start] + connections + text[end:])
    print(f"flat_negative: {args.instance}/{args.pin} tied to {args.value} in {args.out}")


def scale(args):
    net = net_of(args.netlist.read_text(), args.instance, args.pin)
    lines = args.spef.read_text().splitlines(keepends=True)
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"(\*\d+) (\S+)$", line.strip())
        if match:
            names[match.group(2).replace("\\", "")] = match.group(1)
    key = names.get(net, net)
    scaled = 0
    inside = False
    section = ""
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1].replace("\\", "") == key
            section = ""
        elif inside and line.startswith("*"):
            section = fields[0]
        elif inside and section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.factor:g}"
            lines[index] = " ".join(fields) + "\n"
            scaled += 1
    if not scaled:
        sys.exit(f"flat_negative: no resistance of net {net} in {args.spef}")
    args.out.write_text("".join(lines))
    print(f"flat_negative: {scaled} resistances of {net} ({args.instance}/{args.pin}) times {args.factor} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tied = commands.add_parser("tie", help="connect an instance's pin to a constant")
    tied.add_argument("--value", default="1'b1")
    scaled = commands.add_parser("scale", help="scale the resistance of the net on an instance's pin")
    scaled.add_argument("--spef", type=Path, required=True)
    scaled.add_argument("--factor", type=float, required=True)
    for command in (tied, scaled):
        command.add_argument("--netlist", type=Path, required=True)
        command.add_argument("--instance", required=True)
        command.add_argument("--pin", required=True)
        command.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    if args.command == "tie":
        tie(args)
    else:
        scale(args)


if __name__ == "__main__":
    main()
