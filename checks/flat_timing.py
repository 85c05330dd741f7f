#!/usr/bin/env python3
"""Flat timing of fre_top with the eight tiles linked in from their netlist.

    python3 checks/flat_timing.py [--top-netlist V] [--top-spef S] [--tile-netlist V] [--tile-spef S]
                                  [--tile-sdc SDC] [--out DIR] [--clock-only]

The inputs default to the routed views in build/fre_top and build/fre_tile. The reports, worst paths
and logs of the four sta runs (func and shift, at SS and FF) are kept in --out, build/checks/flat
by default, next to those of the tile timed alone at its own SDC, which sets the port budgets.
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
    "spare": rf"spare {NAME}",
    "reference": rf"reference {NAME} {NAME} {VALUE} {VALUE}",
    "boundary": rf"boundary {NAME} {NAME} {VALUE} {VALUE} {VALUE} {VALUE}",
    "missing": rf"missing {NAME}",
    "end": r"end",
}
TILE_LINES = {
    "view": LINES["view"],
    "reference": rf"reference {NAME} {NAME} {VALUE} {VALUE}",
    "port": rf"port {NAME} (input|output) {NAME} {VALUE} {VALUE} {VALUE} {VALUE}",
    "end": r"end",
}
DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^}]+)\}\]")
# Port families that must have a budget in every view, whatever the SDC calls their groups
FAMILIES = ("row_data", "row_valid", "row_mask", "row_first", "row_last", "row_context", "hold",
            "part_valid", "part_first", "part_data", "part_flags")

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
    spares: list = field(default_factory=list)
    references: dict = field(default_factory=dict)
    boundary: dict = field(default_factory=dict)
    missing: list = field(default_factory=list)


@dataclass
class TileView:
    name: str
    references: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    delays: dict = field(default_factory=dict)


def run_view(view, args, out):
    """The tile alone at its SDC, then the flat design with the tile's boundary cells listed."""
    mode, corner = view.split("_")
    tile_text = out / f"tile_{view}.txt"
    constraints = out / f"tile_{view}.sdc"
    boundary = out / f"boundary_{view}.txt"
    text = out / f"flat_{view}.txt"
    for path in (tile_text, constraints, boundary, text):
        path.unlink(missing_ok=True)
    env = {**os.environ, "SIGNOFF_MODE": mode, "FLAT_CORNER": corner.upper(), "FLAT_OUT": str(out),
           "FLAT_TILE_NETLIST": str(args.tile_netlist.resolve()), "FLAT_TILE_SPEF": str(args.tile_spef.resolve())}
    env.pop("FLAT_TILE_DB", None)
    tile_env = {**env, "FLAT_REPORT": str(tile_text), "FLAT_TILE_SDC": str(args.tile_sdc.resolve()),
                "FLAT_TILE_CONSTRAINTS": str(constraints)}
    tile = None
    if run_sta(f"tile {view}", "flat_tile.tcl", tile_env, out / f"tile_{view}.log", args):
        tile = read_tile(view, tile_text, constraints)
    # Without the tile's own timing the flat run goes on for its other checks, and the budgets fail.
    with open(boundary, "w") as stream:
        for pin, (clock, _, _) in (tile.references.items() if tile else ()):
            print(f"reference {clock} {pin}", file=stream)
        for port, (direction, cells) in (tile.ports.items() if tile else ()):
            for cell in cells:
                print(f"boundary {direction} {cell[0]}", file=stream)
    flat_env = {**env, "FLAT_REPORT": str(text), "FLAT_TOP_NETLIST": str(args.top_netlist.resolve()),
                "FLAT_TOP_SPEF": str(args.top_spef.resolve()), "FLAT_SDC": str(ROOT / "constraints/fre_top.sdc"),
                "FLAT_BOUNDARY": str(boundary)}
    if not run_sta(view, "flat_timing.tcl", flat_env, out / f"{view}.log", args):
        return None, tile
    return read_report(view, text), tile


def run_sta(name, script, env, log, args):
    command = ["/usr/bin/time", "-f", "sta ran %e s, peak memory %M KB", "sta", "-no_init", "-no_splash",
               "-threads", str(args.threads), "-exit", str(CHECKS / script)]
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
    print(f"FLAT NOTE {name}: {usage[-1] if usage else f'sta ran {time.time() - started:.0f} s'}", flush=True)
    if problem:
        report(False, name, f"sta stopped with {problem}, see {log}")
        return False
    return True


def value_of(value):
    return None if value == "-" else float(value)


def read_tile(name, path, constraints):
    """Boundary cells, reference registers and port delays of the tile timed alone."""
    subject = f"tile {name}"
    if not path.is_file() or not constraints.is_file():
        report(False, subject, f"no report {path} or no constraints {constraints}")
        return None
    tile = TileView(name)
    lines = path.read_text().splitlines()
    for count, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = re.fullmatch(TILE_LINES[kind], line) if kind in TILE_LINES else None
        if not match:
            report(False, subject, f"line {count} of {path} not understood: {line[:120]}")
            return None
        values = match.groups()
        if kind == "view" and f"{values[0]}_{values[1].lower()}" != name:
            report(False, subject, f"{path} holds the view {values[0]} {values[1]}")
            return None
        if kind == "reference":
            tile.references[values[1]] = (values[0], value_of(values[2]), value_of(values[3]))
        elif kind == "port":
            port, direction, cell = values[:3]
            tile.ports.setdefault(port, (direction, []))[1].append((cell, *map(value_of, values[3:])))
    if not lines or lines[-1] != "end":
        report(False, subject, f"{path} ends early")
        return None
    for line in constraints.read_text().splitlines():
        match = DELAY.match(line)
        if not match:
            if re.match(r"set_(input|output)_delay", line):
                report(False, subject, f"delay in {constraints} not understood: {line[:120]}")
                return None
            continue
        direction, value, clock, options, ports = match.groups()
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for port in ports.split():
            for side in sides:
                tile.delays[(port, side)] = (direction, float(value), clock, reference and reference.group(1))
    if not tile.delays:
        report(False, subject, f"no port delays in {constraints}")
        return None
    return tile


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
        elif kind == "spare":
            view.spares.append(values[0])
        elif kind == "reference":
            view.references[(values[0], values[1])] = (value_of(values[2]), value_of(values[3]))
        elif kind == "boundary":
            view.boundary[(values[0], values[1])] = tuple(map(value_of, values[2:]))
        elif kind == "missing":
            view.missing.append(values[0])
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
    if view.spares:
        print(f"FLAT NOTE clock {view.name}: {len(view.spares)} spare flops (spare_*) left out, their clock "
              f"tied low until a fix uses them, first {view.spares[0]}", flush=True)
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


def sdc_groups(path):
    """Port groups as the tile SDC names them in its delay commands, each with its port patterns."""
    text = path.read_text()
    named = dict(re.findall(r"^\s*set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M))
    groups = {}
    for target in re.findall(r"^\s*set_(?:input|output)_delay\b.*?(\$\w+|\[get_ports \{[^}]*\}\])\s*$", text, re.M):
        if target.startswith("$"):
            if target[1:] not in named:
                report(False, "budget groups", f"{target} in {path} is no list of ports")
                continue
            name, patterns = target[1:], named[target[1:]].split()
        else:
            patterns = target[len("[get_ports {"):-2].split()
            name = re.match(r"\w+", patterns[0]).group()
        groups.setdefault(name, [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns])
    if not groups:
        report(False, "budget groups", f"no port delays found in {path}")
    return groups


def family(port):
    return re.sub(r"\[\d+\]$", "", port)


def budget_text(direction, side, figure, budget=None):
    """A figure in the terms of the SDC's delays, and its budget if given."""
    if direction == "input":
        words = "arrival {:.1f} ps" if side == "max" else "earliest arrival {:.1f} ps"
    elif side == "max":
        words = "required {:.1f} ps before the edge"
    else:
        # A -min output delay is the negated hold time that the receiver asks for.
        words = "held {:.1f} ps after the edge"
        figure = 0.0 - figure
        budget = None if budget is None else 0.0 - budget
    text = words.format(figure)
    if budget is not None:
        text += f", budget {budget:.1f} ps"
    return text


def judge_budgets(view, tile, groups):
    """Every port group of the tile SDC against its budget, setup at SS and hold at FF.

    The tile SDC sets its delays with -reference_pin at the register nearest the tile's mean
    clock arrival, and OpenSTA counts them from that register's late clock arrival for -max and
    its early one for -min. Each figure here counts the same way from the same register in the
    copy of the tile, so the top's insertion to the tile's clock pin and the tile's own insertion
    both drop out. The tile alone gives the delay from its port to the cell on the port's net
    (the driving cell and the tile's wire), which is taken off, so the figure is the delay that
    the tile's SDC would need to give that cell its flat timing. The flat slack also carries
    the top tree's early-to-late spread, which the tile alone never sees.
    """
    mode, corner = view.name.split("_")
    corner = corner.upper()
    side = "max" if corner == "SS" else "min"
    index = 0 if side == "max" else 1
    slack_index = 2 + index
    check = "setup" if side == "max" else "hold"
    if view.missing:
        report(False, f"budget {view.name}", f"{len(view.missing)} boundary cells of the tile missing in the "
               f"flat design, first {view.missing[0]}")
    budgeted = {port: delay for (port, delay_side), delay in tile.delays.items() if delay_side == side}
    grouped = {name: [] for name in groups}
    for port in sorted(budgeted):
        owner = next((name for name, patterns in groups.items()
                      if any(re.fullmatch(pattern, port) for pattern in patterns)), None)
        if owner is None:
            report(False, f"budget {view.name}", f"{port} has a -{side} delay outside every port group of the SDC")
        else:
            grouped[owner].append(port)
    found = {family(port) for port in budgeted}
    for name in FAMILIES:
        if name not in found:
            report(False, f"budget {name} {view.name}", f"no -{side} delay in the tile SDC")

    for name, ports in grouped.items():
        subject = f"budget {name} {mode} {corner}"
        figures = []
        limits = []
        problems = []
        unused = []
        for port in ports:
            direction, budget, _, reference = budgeted[port]
            if reference not in tile.references:
                problems.append(f"{port} has no reference register")
                continue
            tile_reference = tile.references[reference][2 - index]
            cells = tile.ports.get(port, (direction, []))[1]
            if not cells:
                problems.append(f"{port} has no cell on its net")
            for cell, *times in cells:
                tile_time, tile_slack = times[index], times[slack_index]
                if tile_time is None:
                    # held constant by the SDC in this mode, as scan_en
                    continue
                if tile_slack is not None:
                    limit = budget + tile_slack if side == "max" else budget - tile_slack
                    limits.append((limit, tile_slack, budget, direction, port))
                for copy in TILES:
                    flat = view.boundary.get((copy, cell))
                    clock = view.references.get((copy, reference))
                    if not flat or not clock or clock[1 - index] is None:
                        problems.append(f"{copy}/{port} is missing in the flat design")
                        continue
                    if flat[index] is None:
                        # An output that the top leaves unused has no required time.
                        (unused if direction == "output" else problems).append(
                            f"{copy}/{port} is not timed in the flat design")
                        continue
                    offset = (flat[index] - clock[1 - index]) - (tile_time - tile_reference)
                    figure = budget + (offset if direction == "input" else -offset)
                    margin = budget - figure if side == "max" else figure - budget
                    figures.append((margin, figure, budget, direction, f"{copy}/{port}", flat[slack_index],
                                    tile_slack))
        if not figures:
            problems.append("no port of the group is timed")
        if problems:
            report(False, subject, f"{len(problems)} ports not measured, first: {problems[0]}")
        if unused:
            print(f"FLAT NOTE {subject}: {len(unused)} outputs unused by the top, first {unused[0].split()[0]}",
                  flush=True)
        if not figures:
            continue
        margin, figure, budget, direction, place, flat_slack, tile_slack = min(figures)
        verdict = "PASS" if margin >= 0 else "FAIL"
        slack = "-" if flat_slack is None else f"{flat_slack:.1f} ps"
        alone = "-" if tile_slack is None else f"{tile_slack:.1f} ps"
        print(f"FLAT BUDGET {name} {mode} {corner}: {budget_text(direction, side, figure, budget)}, {verdict}, "
              f"worst {place}, {check} slack {slack} against {alone} in the tile alone", flush=True)
        if margin < 0:
            failures.append(subject)
        if len({family(port) for port in ports}) > 1:
            for part in sorted({family(port) for port in ports}):
                chosen = [entry for entry in figures if family(entry[4].split("/", 1)[1]) == part]
                bounds = [entry[0] for entry in limits if family(entry[4]) == part]
                if chosen:
                    margin, figure, budget, direction, place = min(chosen)[:5]
                    bound = f", tile limit {(min if side == 'max' else max)(bounds):.1f} ps" if bounds else ""
                    if bounds and direction == "output" and side == "min":
                        bound = f", tile limit {0.0 - max(bounds):.1f} ps"
                    print(f"FLAT NOTE budget {name}/{part} {mode} {corner}: "
                          f"{budget_text(direction, side, figure, budget)}{bound}, worst {place}", flush=True)
        if limits:
            limit, tile_slack, budget, direction, port = (min if side == "max" else max)(limits)
            print(f"FLAT NOTE tile {name} {mode} {corner}: {check} slack {tile_slack:.1f} ps at the budget, "
                  f"worst {port}, limit {budget_text(direction, side, limit)}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/fre_top/6_final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/fre_top/6_final.spef")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/fre_tile/6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=ROOT / "build/fre_tile/6_final.spef")
    parser.add_argument("--tile-sdc", type=Path, default=ROOT / "constraints/fre_tile.sdc")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat")
    parser.add_argument("--views", nargs="+", choices=VIEWS, default=list(VIEWS),
                        help="a subset is for development only and fails the check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clock-only", action="store_true",
                        help="the clock's insertion and skew at func SS and FF alone, for a tree before routing")
    args = parser.parse_args()
    if args.clock_only:
        args.views = ["func_ss", "func_ff"]

    inputs = (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef, args.tile_sdc)
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        report(False, "inputs", f"missing {' '.join(absent)}")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)
    groups = sdc_groups(args.tile_sdc)

    views = {}
    for name in args.views:
        view, tile = run_view(name, args, args.out)
        if view:
            views[name] = view
            judge_design(view)
            if args.clock_only:
                continue
            judge_slack(view)
            if tile:
                judge_budgets(view, tile, groups)
        elif args.clock_only:
            report(False, name, "no report")
    skipped = [name for name in VIEWS if name not in args.views]
    if skipped and not args.clock_only:
        report(False, "views", f"{' '.join(skipped)} not run")

    if not args.clock_only:
        judge_lanes(views)
    for view in views.values():
        judge_clock(view)

    if failures:
        print(f"FLAT FAIL: {len(failures)} failures", flush=True)
        sys.exit(1)
    if args.clock_only:
        print("FLAT PASS: clock insertion and skew at func SS and FF within limits", flush=True)
    else:
        print("FLAT PASS: all views, lanes, clock figures and port budgets within limits", flush=True)


if __name__ == "__main__":
    main()
