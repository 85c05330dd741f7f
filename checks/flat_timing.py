#!/usr/bin/env python3
"""Flat timing of fre_top with the eight tiles linked in from their netlist.

    python3 checks/flat_timing.py [--top-netlist V] [--top-spef S] [--tile-netlist V] [--tile-spef S] [--out DIR]

The inputs default to the routed views in build/fre_top and build/fre_tile. The reports, worst paths
and logs of the four sta runs (func and shift, at SS and FF) are kept in --out, build/checks/flat
by default.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
VIEWS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
TILES = [f"g_tile[{j}].u_tile" for j in range(8)]
LANES = 4
LAUNCH_GROUPS = ("hold_q", "row_valid", "row_first", "row_last", "row_mask", "row_context")
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TIMEOUT_S = 3600

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
VALUE = r"(-?\d+(?:\.\d+)?|-)"
LINES = {
    "view": r"view (func|shift) (SS|FF)",
    "period": rf"period clk {NUMBER}",
    "cells": r"cells (\d+)",
    "tile": rf"tile {NAME} {NAME} (\d+)",
    "annotation": r"annotation unannotated (\d+) partial (\d+)",
    "unannotated": rf"unannotated {NAME}",
    "slack": rf"slack (setup|hold) {NUMBER} {NUMBER} (\d+)",
    "launch": rf"launch (\w+) {NAME}",
    "gate": rf"gate {NAME} (\d) {NAME}",
    "path": rf"path (max|min) (\w+) {NAME} {NAME} {NUMBER} {NUMBER} (check|path_delay|other)",
    "arrival": rf"arrival {NAME} (\d+) (\d+) (\d+) {VALUE} {VALUE} {VALUE} {NAME} {NAME}",
    "sram": rf"sram {NAME} {VALUE}",
    "end": r"end",
}

failures = []


def report(ok, subject, text):
    print(f"FLAT {'PASS' if ok else 'FAIL'} {subject}: {text}", flush=True)
    if not ok:
        failures.append(subject)


@dataclass
class TimingPath:
    side: str
    group: str
    start: str
    end: str
    slack: float
    capture: float
    kind: str


@dataclass
class View:
    name: str
    period: float = 0.0
    tiles: dict = field(default_factory=dict)
    annotation: tuple = ()
    unannotated: list = field(default_factory=list)
    slack: dict = field(default_factory=dict)
    launch: dict = field(default_factory=dict)
    gates: dict = field(default_factory=dict)
    paths: list = field(default_factory=list)
    arrival: dict = field(default_factory=dict)
    srams: dict = field(default_factory=dict)


def run_sta(view, args, out):
    mode, corner = view.split("_")
    log = out / f"{view}.log"
    text = out / f"flat_{view}.txt"
    text.unlink(missing_ok=True)
    env = {**os.environ, "SIGNOFF_MODE": mode, "FLAT_CORNER": corner.upper(), "FLAT_OUT": str(out),
           "FLAT_REPORT": str(text), "FLAT_TOP_NETLIST": str(args.top_netlist.resolve()),
           "FLAT_TOP_SPEF": str(args.top_spef.resolve()), "FLAT_TILE_NETLIST": str(args.tile_netlist.resolve()),
           "FLAT_TILE_SPEF": str(args.tile_spef.resolve()), "FLAT_SDC": str(ROOT / "constraints/fre_top.sdc")}
    command = ["/usr/bin/time", "-f", "sta ran %e s, peak memory %M KB", "sta", "-no_init", "-no_splash",
               "-threads", str(args.threads), "-exit", str(CHECKS / "flat_timing.tcl")]
    started = time.time()
    # sta runs under time in a process group of its own, so that a time-out stops both.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            problem = process.wait(timeout=TIMEOUT_S) and f"exit status {process.returncode}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            problem = f"a time-out after {TIMEOUT_S} s"
    usage = re.findall(r"^sta ran .*", log.read_text(errors="replace"), re.M)
    print(f"FLAT NOTE {view}: {usage[-1] if usage else f'sta ran {time.time() - started:.0f} s'}", flush=True)
    if problem:
        report(False, view, f"sta stopped with {problem}, see {log}")
        return None
    return read_report(view, text)


def read_report(name, path):
    if not path.is_file():
        report(False, name, f"no report {path}")
        return None
    view = View(name)
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = re.fullmatch(LINES[kind], line) if kind in LINES else None
        if not match:
            report(False, name, f"line {number} of {path} not understood: {line[:120]}")
            return None
        values = match.groups()
        if kind == "view" and f"{values[0]}_{values[1].lower()}" != name:
            report(False, name, f"{path} holds the view {values[0]} {values[1]}")
            return None
        if kind == "period":
            view.period = float(values[0])
        elif kind == "tile":
            view.tiles[values[0]] = (values[1], int(values[2]))
        elif kind == "annotation":
            view.annotation = (int(values[0]), int(values[1]))
        elif kind == "unannotated":
            view.unannotated.append(values[0])
        elif kind == "slack":
            view.slack[values[0]] = (float(values[1]), float(values[2]), int(values[3]))
        elif kind == "launch":
            view.launch.setdefault(values[0], []).append(values[1])
        elif kind == "gate":
            view.gates.setdefault((values[0], int(values[1])), []).append(values[2])
        elif kind == "path":
            side, group, start, end, slack, capture, path_kind = values
            view.paths.append(TimingPath(side, group, start, end, float(slack), float(capture), path_kind))
        elif kind == "arrival":
            view.arrival[values[0]] = values[1:]
        elif kind == "sram":
            view.srams[values[0]] = None if values[1] == "-" else float(values[1])
    if not lines or lines[-1] != "end":
        report(False, name, f"{path} ends early")
        return None
    if not view.period or not view.annotation or set(view.slack) != {"setup", "hold"}:
        report(False, name, f"{path} lacks the period, annotation or slack lines")
        return None
    return view


def judge_design(view):
    """The tiles are linked from their netlist and every loaded net is annotated."""
    tiles = sorted(view.tiles, key=lambda name: int(re.search(r"\d+", name).group()))
    sizes = {size for _, size in view.tiles.values()}
    linked = (tiles == TILES and all(ref == "fre_tile" for ref, _ in view.tiles.values())
              and len(sizes) == 1 and min(sizes) > 0)
    report(linked, f"netlist {view.name}", f"{len(tiles)} tiles of "
           f"{', '.join(str(size) for size in sorted(sizes))} cells linked from the tile netlist")
    unannotated, partial = view.annotation
    first = f", first {view.unannotated[0]}" if view.unannotated else ""
    report(unannotated == 0 and partial == 0, f"parasitics {view.name}",
           f"{unannotated} loaded drivers without parasitics, {partial} partly annotated{first}")


def judge_slack(view):
    """Setup at SS and hold at FF, over the whole engine."""
    side = "setup" if view.name.endswith("_ss") else "hold"
    worst, total, count = view.slack[side]
    report(worst >= 0, f"{side} {view.name}", f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {count} failing endpoints")


def lane_of(pin):
    """(tile, lane) of a path end in a lane, (tile, None) for the stages common to the tile, None outside."""
    match = re.match(r"(g_tile\[\d\]\.u_tile)/(?:lanes\[(\d)\]\.lane_unit\.|command_mask\[(\d)\])?", pin)
    if not match:
        return None
    lane = match.group(2) or match.group(3)
    return match.group(1), None if lane is None else int(lane)


def judge_launch(view):
    """The registers that launch hold_q and the row command, as named in fre_control."""
    found = {group: len(view.launch.get(group, [])) for group in LAUNCH_GROUPS}
    masks = sorted(int(re.search(r"row_mask\[(\d+)\]", name).group(1)) for name in view.launch.get("row_mask", [])
                   if re.search(r"row_mask\[(\d+)\]", name))
    ok = (all(found[group] == 1 for group in ("hold_q", "row_valid", "row_first", "row_last"))
          and masks == list(range(32)) and found["row_context"] >= 1)
    report(ok, f"launch {view.name}", ", ".join(f"{count} {group}" for group, count in found.items()))
    return ok


def lane_paths(view, tile, lane):
    """Paths from the launch registers that end in the lane or in the command stages common to its tile."""
    chosen = []
    for path in view.paths:
        place = lane_of(path.end)
        if place and place[0] == tile and place[1] in (lane, None):
            chosen.append(path)
    return chosen


def judge_reach(view, tile, lane):
    """Reasons why the lane is not reached by every launch group as a plain single-cycle check."""
    misses = []
    gates = view.gates.get((tile, lane), [])
    if not gates:
        misses.append("no clock gates found in the lane")
    paths = lane_paths(view, tile, lane)
    mask_bit = 4 * TILES.index(tile) + lane
    for side in ("max", "min"):
        ends = {path.end for path in paths if path.side == side and path.group == "hold_q"}
        missed = [gate for gate in gates if f"{gate}/ENA" not in ends]
        if missed:
            misses.append(f"hold_q reaches {len(gates) - len(missed)} of {len(gates)} clock gates ({side}), "
                          f"missing {missed[0].split('/')[-1]}")
        masks = [path for path in paths if path.side == side and path.group == "row_mask"
                 and lane_of(path.end)[1] == lane]
        if not masks:
            misses.append(f"row_mask reaches no command_mask[{lane}] ({side})")
        elif any(f"row_mask[{mask_bit}]" not in path.start for path in masks):
            misses.append(f"command_mask[{lane}] is reached from another bit than row_mask[{mask_bit}]")
        for group in LAUNCH_GROUPS[1:]:
            if group in view.launch and not any(path.side == side and path.group == group for path in paths):
                misses.append(f"{group} reaches nothing in the tile ({side})")
    for path in paths:
        expected = view.period if path.side == "max" else 0.0
        if path.kind != "check":
            misses.append(f"{path.end} ends a {path.kind} constraint, not a register check")
            break
        if abs(path.capture - expected) > view.period / 4:
            misses.append(f"{path.end} is captured at {path.capture:.0f} ps, not in the following cycle")
            break
    return misses


def judge_lanes(views):
    """Every lane reached in the functional mode, with setup at SS and hold at FF."""
    runs = [views[name] for name in ("func_ss", "func_ff") if name in views]
    if not runs:
        report(False, "lanes", "no functional run to judge them in")
        return
    if not all(judge_launch(view) for view in runs):
        return
    for tile in TILES:
        for lane in range(LANES):
            subject = f"lane {tile}/{lane}"
            misses = []
            figures = []
            negative = False
            for view in runs:
                misses += [f"{view.name}: {miss}" for miss in judge_reach(view, tile, lane)]
                side, name = ("max", "setup") if view.name == "func_ss" else ("min", "hold")
                slacks = [path.slack for path in lane_paths(view, tile, lane) if path.side == side]
                if slacks:
                    figures.append(f"{name} {min(slacks):.1f} ps at {view.name[-2:].upper()}")
                    negative = negative or min(slacks) < 0
            gates = len(runs[0].gates.get((tile, lane), []))
            text = ", ".join(figures + [f"{gates} clock gates"]) + "".join(f"; {miss}" for miss in misses)
            report(not misses and not negative, subject, text)


def judge_clock(view):
    """Insertion and skew at every register of the top and of the eight tiles."""
    levels = ["top"] + TILES
    missing = [level for level in levels if level not in view.arrival]
    if missing:
        report(False, f"clock {view.name}", f"no arrivals for {', '.join(missing)}")
        return
    count = 0
    earliest = latest = None
    problems = []
    for level in levels:
        clocked, others, unclocked, low, high, _, first, last = view.arrival[level]
        if int(unclocked):
            problems.append(f"{unclocked} registers of {level} unclocked")
        if level != "top" and int(others):
            problems.append(f"{others} registers of {level} on another clock")
        if not int(clocked):
            problems.append(f"no register of {level} on clk")
            continue
        count += int(clocked)
        if earliest is None or float(low) < earliest[0]:
            earliest = (float(low), first)
        if latest is None or float(high) > latest[0]:
            latest = (float(high), last)
    if earliest is None:
        report(False, f"clock {view.name}", "; ".join(problems))
        return
    skew = latest[0] - earliest[0]
    if latest[0] > INSERTION_LIMIT_PS:
        problems.append(f"insertion over {INSERTION_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        problems.append(f"skew over {SKEW_LIMIT_PS:.0f} ps")
    report(not problems, f"clock {view.name}",
           f"insertion {earliest[0]:.1f} to {latest[0]:.1f} ps, skew {skew:.1f} ps over {count} registers, "
           f"latest {latest[1]}, earliest {earliest[1]}" + "".join(f"; {problem}" for problem in problems))
    arrivals = [time for time in view.srams.values() if time is not None]
    if len(arrivals) != len(view.srams) or not arrivals:
        report(False, f"sram clock {view.name}", f"{len(arrivals)} of {len(view.srams)} SRAM clock pins clocked")
    else:
        print(f"FLAT NOTE sram clock {view.name}: {len(arrivals)} SRAMs at {min(arrivals):.1f} to "
              f"{max(arrivals):.1f} ps, not held to the register limits", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/fre_top/6_final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/fre_top/6_final.spef")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/fre_tile/6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=ROOT / "build/fre_tile/6_final.spef")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat")
    parser.add_argument("--views", nargs="+", choices=VIEWS, default=list(VIEWS),
                        help="a subset is for development only and fails the check")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    inputs = (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef)
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        report(False, "inputs", f"missing {' '.join(absent)}")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)

    views = {}
    for name in args.views:
        view = run_sta(name, args, args.out)
        if view:
            views[name] = view
            judge_design(view)
            judge_slack(view)
    skipped = [name for name in VIEWS if name not in args.views]
    if skipped:
        report(False, "views", f"{' '.join(skipped)} not run")

    judge_lanes(views)
    for view in views.values():
        judge_clock(view)

    if failures:
        print(f"FLAT FAIL: {len(failures)} failures", flush=True)
        sys.exit(1)
    print("FLAT PASS: all views, lanes and clock figures within limits", flush=True)


if __name__ == "__main__":
    main()
