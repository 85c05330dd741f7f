#!/usr/bin/env python3
"""Counts the placed cells of every level against the plan, or the SLVT share of each level.

Run inside OpenROAD: openroad -python -exit -no_splash scripts/check_cells.py
--judge cells --tile build/fre_tile/3_place.odb --top build/fre_top/3_place.odb
--judge slvt --tile build/fre_tile/6_final.odb --top build/fre_top/6_final.odb
"""

import argparse
import sys

import odb

# The plan: eight tiles of about 28,000 cells under a top of about 19,000, 243,000 in all.
# We read "about" as within 10%.
PLANNED = {"fre_tile": 28000, "fre_top": 19000, "all levels": 243000}
TOLERANCE = 0.10
TILES = 8
SLVT_SHARE = 0.25

# Taps and fillers carry no logic. The top's band and channels alone hold about 11,800 taps.
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# Spare groups are counted apart: each register within 20 um of a group, the groups about 1%
# of the level's standard-cell area. The top's thin register areas need twice that for the reach.
SPARE_PREFIX = "spare_"
SPARE_REACH_UM = 20.0
SPARE_SHARE = (0.005, 0.025)


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    slvt = 0
    area = 0.0
    registers = []
    groups = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_PREFIXES):
            continue
        if not inst.isPlaced():
            raise RuntimeError(f"{path}: {inst.getName()} is not placed")
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        cell_area = master.getWidth() * master.getHeight() / dbu / dbu
        if inst.getName().startswith(SPARE_PREFIX):
            group = inst.getName().split("_")[1]
            groups.setdefault(group, []).append((centre, cell_area))
            continue
        cells += 1
        area += cell_area
        if name.endswith("_SL"):
            slvt += 1
        if master.isSequential():
            registers.append(centre)
    if cells == 0:
        raise RuntimeError(f"{path}: no standard cells")
    spares = {
        "groups": len(groups),
        "cells": sum(len(members) for members in groups.values()),
        "area": sum(cell_area for members in groups.values() for _, cell_area in members),
        "share": 0.0,
        "reach": float("inf"),
    }
    spares["share"] = spares["area"] / area
    if groups and registers:
        centres = [(sum(c[0] for c, _ in members) / len(members), sum(c[1] for c, _ in members) / len(members))
                   for members in groups.values()]
        spares["reach"] = max(min(((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in centres)
                              for x, y in registers)
    return block.getName(), cells, slvt, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--judge", required=True, choices=("cells", "slvt"))
    args = parser.parse_args()

    failures = []

    def expect(item, passed, detail):
        print(f"check_cells: {'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            failures.append(item)

    levels = {}
    spare_groups = {}
    for path in (args.tile, args.top):
        name, cells, slvt, spares = count(path)
        levels[name] = (cells, slvt)
        spare_groups[name] = spares
    if sorted(levels) != ["fre_tile", "fre_top"]:
        raise RuntimeError(f"expected the blocks fre_tile and fre_top, found {sorted(levels)}")

    tile_cells = levels["fre_tile"][0]
    top_cells = levels["fre_top"][0]
    totals = {"fre_tile": tile_cells, "fre_top": top_cells, "all levels": TILES * tile_cells + top_cells}
    for item, cells in totals.items() if args.judge == "cells" else ():
        planned = PLANNED[item]
        deviation = cells / planned - 1
        expect(f"cells {item}", abs(deviation) <= TOLERANCE,
               f"{cells:,} placed against about {planned:,} ({deviation:+.1%}, allowed {TOLERANCE:.0%})")

    for name, spares in sorted(spare_groups.items()) if args.judge == "cells" else ():
        low, high = SPARE_SHARE
        expect(f"spares {name}", spares["groups"] > 0 and low <= spares["share"] <= high
               and spares["reach"] <= SPARE_REACH_UM,
               f"{spares['groups']} groups, {spares['cells']:,} cells, {spares['area']:.1f} um2 "
               f"({spares['share']:.2%} of the level's cells, {low:.1%} to {high:.1%}), every register within "
               f"{spares['reach']:.1f} um of a group's centre (at most {SPARE_REACH_UM:.0f})")

    if args.judge == "cells":
        levels = {}
    for name, (cells, slvt) in sorted(levels.items()):
        share = slvt / cells
        expect(f"SLVT {name}", share <= SLVT_SHARE, f"{slvt:,} of {cells:,} cells ({share:.1%}, at most {SLVT_SHARE:.0%})")
    if args.judge == "slvt":
        slvt_all = TILES * levels["fre_tile"][1] + levels["fre_top"][1]
        share = slvt_all / totals["all levels"]
        expect("SLVT all levels", share <= SLVT_SHARE,
               f"{slvt_all:,} of {totals['all levels']:,} cells ({share:.1%}, at most {SLVT_SHARE:.0%})")

    if failures:
        print(f"check_cells: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_cells: FAIL, the check could not run: {error!r}")
        sys.exit(1)
