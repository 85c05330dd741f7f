#!/usr/bin/env python3
"""Kit rules over the whole die: runs checks/kit_rules.drc on a GDS and judges its markers.

    kit_rules.py --gds build/fre_top/6_final.gds --top fre_top --out DIR [--threads N]
        KIT RULES PASS when the deck ran to its end and left no marker; FAIL otherwise.
    kit_rules.py --cases tests/cases/kit_rules.txt --out DIR
        draws the cases into DIR/cases.gds, runs the deck, and passes only when every case that
        expects a rule has a marker of that rule centred in its square and no marker of another, and
        every case that expects none has none.

A missing file, a deck that stops before its last line, or a report that cannot be read is a FAIL.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "checks" / "kit_rules.drc"
SQUARE_NM = 6000
FINISHED = "KIT RULES FINISHED"


def fail(message):
    print(f"KIT RULES FAIL: {message}")
    sys.exit(1)


def run_deck(gds, top, out, threads):
    """(rules that the deck declared, [(rule, (left, bottom, right, top) um)])"""
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    out.mkdir(parents=True, exist_ok=True)
    report, log = out / "kit_rules.lyrdb", out / "kit_rules.log"
    report.unlink(missing_ok=True)
    argv = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds.resolve()}", "-rd", f"top_cell={top}",
            "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}"]
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=4 * 3600)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail("the deck did not finish in four hours")
    log.write_text(done.stdout)
    if done.returncode != 0 or FINISHED not in done.stdout:
        fail(f"the deck stopped early (exit {done.returncode}); see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        fail(f"{report} is no report on {top}")
    rules = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            fail(f"a marker of {rule} has no place: {text[:80]}")
        xs, ys = zip(*points)
        markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return rules, markers


def read_cases(path):
    cases = collections.OrderedDict()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) not in (7, 8):
            fail(f"{path}:{number}: cannot read the line")
        name, expect, level = words[:3]
        box = [int(word) for word in words[3:7]]
        cell = words[7] if len(words) == 8 else None
        case = cases.setdefault(name, {"expect": expect, "shapes": []})
        if case["expect"] != expect:
            fail(f"{path}:{number}: case {name} expects two rules")
        layer, datatype = (int(word) for word in level.split("/"))
        case["shapes"].append((layer, datatype, box, cell))
    if not cases:
        fail(f"{path} holds no case")
    return cases


def draw_cases(cases, gds):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASES")
    for at, case in enumerate(cases.values()):
        origin = db.Trans(at * SQUARE_NM, 0)
        placed = {}
        for layer, datatype, box, cell in case["shapes"]:
            index = layout.layer(layer, datatype)
            if cell is None:
                top.shapes(index).insert(db.Box(*box).transformed(origin))
                continue
            if cell not in placed:
                placed[cell] = layout.create_cell(f"{cell}" if not layout.has_cell(cell) else f"{cell}_{at}")
                top.insert(db.CellInstArray(placed[cell].cell_index(), origin))
            placed[cell].shapes(index).insert(db.Box(*box))
    layout.write(str(gds))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--cases", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--list", type=int, default=10, help="places printed for each rule")
    args = parser.parse_args()

    if args.cases:
        if not args.cases.is_file():
            fail(f"no cases at {args.cases}")
        cases = read_cases(args.cases)
        args.out.mkdir(parents=True, exist_ok=True)
        gds = args.out / "cases.gds"
        draw_cases(cases, gds)
        rules, markers = run_deck(gds, "CASES", args.out, args.threads)
        problems = []
        for expect in {case["expect"] for case in cases.values()} - {"none"} - rules:
            problems.append(f"the deck has no rule {expect}")
        for at, (name, case) in enumerate(cases.items()):
            left, right = at * SQUARE_NM / 1000, (at + 1) * SQUARE_NM / 1000
            inside = [rule for rule, box in markers if left <= (box[0] + box[2]) / 2 < right]
            if case["expect"] == "none" and inside:
                problems.append(f"case {name}: expected no marker, found {sorted(set(inside))}")
            elif case["expect"] != "none" and (case["expect"] not in inside or set(inside) != {case["expect"]}):
                problems.append(f"case {name}: expected {case['expect']}, found {sorted(set(inside)) or 'nothing'}")
            else:
                print(f"case {name}: {case['expect']} as expected ({len(inside)} markers)")
        if problems:
            fail("; ".join(problems))
        print(f"KIT RULES CASES PASS: {len(cases)} cases, {sum(c['expect'] != 'none' for c in cases.values())} faults found "
              f"where they were drawn, none elsewhere")
        return

    if not args.gds or not args.top:
        fail("give --gds and --top, or --cases")
    rules, markers = run_deck(args.gds, args.top, args.out, args.threads)
    if not rules:
        fail("the deck declared no rule")
    by_rule = collections.defaultdict(list)
    for rule, box in markers:
        by_rule[rule].append(box)
    lines = [f"{args.top}: {len(rules)} rules over the whole die, {len(markers)} markers"]
    for rule in sorted(by_rule):
        lines.append(f"  {rule}: {len(by_rule[rule])} markers")
        for box in sorted(by_rule[rule])[:args.list]:
            lines.append("    at ({:.3f}, {:.3f}) - ({:.3f}, {:.3f}) um".format(*box))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if markers:
        fail(f"{len(markers)} markers in {len(by_rule)} rules ({', '.join(sorted(by_rule))})")
    print(f"KIT RULES PASS: {args.top}, {len(rules)} rules, no marker")


if __name__ == "__main__":
    main()
