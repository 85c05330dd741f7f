#!/usr/bin/env python3
"""Holds a placed database to the floorplan and scan targets of its flow settings.

Run inside OpenROAD: openroad -python -exit -no_splash scripts/check_floorplan.py
--db DB --config flow/LEVEL/config.mk --limits signoff/LEVEL.limits.toml [--skip ITEM ...]

--skip leaves an item out, and the check prints it as SKIP with the item's name; an unknown
item is an error.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

import odb

# Placement adds taps and repair buffers to the floorplan's cells, so the utilization
# may lie up to MAX_PLACED_UTILIZATION but no more than this below the target.
UTILIZATION_FLOOR = 2.0

# Partial pins count as near an end when they lie in this share of their edge.
END_SHARE = 0.35

SIDES = ("north", "south", "east", "west")
SCAN_PASS_CELLS = ("BUF", "HB", "INV")


def plain(name):
    """OpenDB keeps the escapes of hierarchical names; patterns are written without them."""
    return name.replace("\\", "")


def matches(name, pattern):
    return fnmatch.fnmatchcase(plain(name), pattern.replace("[", "[[]"))


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


class Check:
    def __init__(self, skipped=()):
        self.failures = []
        self.skipped = set(skipped)
        self.seen = set()

    def expect(self, item, passed, detail):
        self.seen.add(item)
        if item in self.skipped:
            print(f"check_floorplan: SKIP {item}: {detail}")
            return
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures.append(item)


def area_um2(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def touched_sides(box, die):
    sides = set()
    if box.yMax() >= die.yMax():
        sides.add("north")
    if box.yMin() <= die.yMin():
        sides.add("south")
    if box.xMax() >= die.xMax():
        sides.add("east")
    if box.xMin() <= die.xMin():
        sides.add("west")
    return sides


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_die_area(check, block, limits, dbu):
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise ValueError(f"the limits hold {len(goals)} die_area_um2 goals, not one with a max")
    limit = float(goals[0]["max"])
    die = block.getDieArea()
    area = area_um2(die, dbu)
    check.expect("die area", 0 < area <= limit,
                 f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {area:.0f} um2 (at most {limit:.0f}), "
                 f"aspect {die.dx() / die.dy():.2f}:1")


def check_utilization(check, block, settings, dbu):
    footprints = settings.get("FOOTPRINT_MACROS", "").split()
    core = block.getCoreArea()
    free = area_um2(core, dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName() in footprints:
            free -= size
        else:
            used += size
    utilization = 100.0 * used / free
    target = float(settings["CORE_UTILIZATION"])
    ceiling = float(settings["MAX_PLACED_UTILIZATION"])
    check.expect("utilization", target - UTILIZATION_FLOOR <= utilization <= ceiling,
                 f"{utilization:.1f}% of {free:.0f} um2 (target {target:.0f}%, at most {ceiling:.0f}%)")


def check_keepouts(check, block, settings, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        check.expect("keep-outs", True, "no macros")
        return
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    # The north edge of the north row of tiles may keep a halo of its own (TILE_NORTH_HALO).
    footprints = settings.get("FOOTPRINT_MACROS", "").split()
    north_halo = round(float(settings.get("TILE_NORTH_HALO", settings["MACRO_HALO"])) * dbu)
    north_top = max((m.getBBox().yMax() for m in macros if m.getMaster().getName() in footprints),
                    default=None)
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        top_halo = halo
        if macro.getMaster().getName() in footprints and box.yMax() == north_top:
            top_halo = north_halo
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                    and cell.yMin() < box.yMax() + top_halo and cell.yMax() > box.yMin() - halo):
                intruders.append(f"{plain(inst.getName())} by {plain(macro.getName())}")
    halos = f"{halo / dbu:g} um halos" if north_halo == halo else \
        f"{halo / dbu:g} um halos ({north_halo / dbu:g} um on the north tiles' north edge)"
    check.expect("keep-outs", not intruders,
                 f"{len(intruders)} cells inside the {halos} {intruders[:5]}")

    widest = float(settings.get("MAX_CHANNEL", "0"))
    tiles = [m for m in macros if m.getMaster().getName() in settings.get("FOOTPRINT_MACROS", "").split()]
    gaps = []
    for tile in tiles:
        box = tile.getBBox()
        right = [other.getBBox().xMin() - box.xMax() for other in tiles
                 if other.getBBox().xMin() >= box.xMax()
                 and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()]
        if right:
            gaps.append(min(right) / dbu)
    channel = min(gaps) if gaps else 0.0
    if tiles:
        check.expect("channels", max(gaps, default=0.0) <= widest,
                     f"{len(gaps)} gaps between tiles, {channel:.2f} to {max(gaps, default=0.0):.2f} um (at most {widest:g})")


def check_pins(check, block, settings, dbu):
    die = block.getDieArea()
    rules = [rule.split(":", 1) for rule in settings["PIN_SIDES"].split()]
    misplaced = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = next((side for side, pattern in rules if matches(name, pattern)), None)
        boxes = pin_boxes(bterm)
        if side is None or not boxes:
            misplaced.append(f"{name} has no side" if side is None else f"{name} is not placed")
            continue
        sides = set().union(*(touched_sides(box, die) for box in boxes))
        if side == "southwest":
            corner = float(settings["PIN_CORNER_UM"]) * dbu
            box = boxes[0]
            near = box.xMin() - die.xMin() <= corner and box.yMin() - die.yMin() <= corner
            if not (near and sides & {"south", "west"}):
                misplaced.append(f"{name} is not within {corner / dbu:g} um of the southwest corner")
        elif side not in sides:
            misplaced.append(f"{name} is on {sorted(sides) or 'no edge'}, not {side}")
    check.expect("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:5]}")

    if "PIN_END" in settings:
        end, pattern = settings["PIN_END"].split(":", 1)
        span = die.dx()
        limit = die.xMax() - END_SHARE * span if end == "east" else die.xMin() + END_SHARE * span
        off = []
        for bterm in signal_bterms(block):
            if not matches(bterm.getName(), pattern):
                continue
            for box in pin_boxes(bterm):
                centre = (box.xMin() + box.xMax()) / 2
                if (end == "east" and centre < limit) or (end == "west" and centre > limit):
                    off.append(bterm.getName())
        check.expect("pin end", not off, f"{pattern} within {END_SHARE:.0%} of the {end} end, {len(off)} outside {off[:5]}")


def check_orientation(check, block, settings):
    rules = [rule.split(":", 1) for rule in settings.get("MACRO_ORIENT", "").split()]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros and not rules:
        check.expect("macro orientation", True, "no macros")
        return
    wrong = []
    for macro in macros:
        rule = next((orient for pattern, orient in rules if matches(macro.getName(), pattern)), None)
        orient = macro.getOrient()
        if rule is None:
            wrong.append(f"{plain(macro.getName())} has no rule")
        elif orient not in rule.split(","):
            wrong.append(f"{plain(macro.getName())} is {orient}, not {rule}")
    check.expect("macro orientation", not wrong, f"{len(macros)} macros, {len(wrong)} wrong {wrong[:5]}")


def next_links(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                if iterm.getMTerm().getName().startswith("scan_in"):
                    found.append(("macro", iterm))
            elif iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm))
            elif master.getName().startswith(SCAN_PASS_CELLS):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def check_chains(check, block, settings):
    expected = int(settings["SCAN_CHAINS"])
    # Spare flops (spare_*) stay out of the chains.
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    chained = set()
    lengths = []
    through = []
    broken = []
    for chain in range(expected):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            broken.append(f"scan_in[{chain}] is missing or open")
            continue
        net = start.getNet()
        length = 0
        macros = 0
        while True:
            links = [link for link in next_links(net) if link[0] != "port" or link[1].getName().startswith("scan_out")]
            if len(links) != 1:
                broken.append(f"chain {chain} forks or stops after {length} flops ({len(links)} successors)")
                break
            kind, target = links[0]
            if kind == "port":
                if target.getName() != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends on {target.getName()}")
                break
            inst = target.getInst()
            if kind == "macro":
                macros += 1
                output = inst.findITerm(target.getMTerm().getName().replace("scan_in", "scan_out"))
            else:
                if inst.getName() in chained:
                    broken.append(f"chain {chain} meets {inst.getName()} twice")
                    break
                chained.add(inst.getName())
                length += 1
                output = inst.findITerm("QN")
            if output is None or output.getNet() is None:
                broken.append(f"chain {chain} stops at {inst.getName()}")
                break
            net = output.getNet()
        lengths.append(length)
        through.append(macros)
    missing = sorted(plain(name) for name in flops - chained)
    broken.extend(f"spare flop {name} is chained" for name in sorted(spares & chained))
    # Chains through the same number of hardened blocks must carry as many own flops, within one.
    balanced = all(max(group) - min(group) <= 1 for group in
                   ([n for n, m in zip(lengths, through) if m == kind] for kind in set(through)))
    check.expect("scan chains", not broken and not missing and len(lengths) == expected and balanced,
                 f"{len(lengths)} of {expected} chains, own flops {lengths}, blocks passed {through}, "
                 f"{len(missing)} flops unchained {missing[:3]} {broken[:3]}")


def check_layers(check, block, tech, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    check.expect("routing layers", settings["MAX_ROUTING_LAYER"] == top_layer
                 and settings["MAX_SUPPLY_LAYER"] == top_supply,
                 f"signals up to {settings['MAX_ROUTING_LAYER']}, supplies up to {settings['MAX_SUPPLY_LAYER']} "
                 f"(limits {top_layer}, {top_supply})")
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    supply_level = tech.findLayer(top_supply).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level > (supply_level if supply else top_level):
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = supply_level if supply else top_level
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > limit:
                    high.append(f"{net.getName()} strap on {box.getTechLayer().getName()}")
                    break
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.expect("layers in use", not high and supply_pins == {top_supply},
                 f"{len(high)} shapes above the limits {high[:5]}, supply pins on {sorted(supply_pins)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--skip", nargs="+", default=[], metavar="ITEM")
    args = parser.parse_args()

    settings = read_settings(args.config)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check = Check(args.skip)
    check_die_area(check, block, limits, dbu)
    check_utilization(check, block, settings, dbu)
    check_keepouts(check, block, settings, dbu)
    check_pins(check, block, settings, dbu)
    check_orientation(check, block, settings)
    check_chains(check, block, settings)
    check_layers(check, block, db.getTech(), settings, limits)

    unknown = check.skipped - check.seen
    if unknown:
        raise ValueError(f"no item named {sorted(unknown)} to skip")
    if check.failures:
        print(f"check_floorplan: FAIL ({', '.join(check.failures)})")
        sys.exit(1)
    left_out = f" ({', '.join(sorted(check.skipped))} left out)" if check.skipped else ""
    print(f"check_floorplan: PASS{left_out}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL, the check could not run: {error!r}")
        sys.exit(1)
