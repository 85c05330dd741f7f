#!/usr/bin/env python3
"""Writes a copy of a database with every standard cell swapped to its SLVT twin.

Cells under dont_touch (the spare groups) keep their master, since odb refuses to swap them.

Run inside OpenROAD: openroad -python -exit -no_splash checks/slvt_negative.py IN.odb OUT.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
swapped = 0
kept = 0
for inst in db.getChip().getBlock().getInsts():
    if inst.isDoNotTouch():
        kept += 1
        continue
    name = inst.getMaster().getName()
    for flavour in ("_L", "_R"):
        if name.endswith(flavour) and name[: -len(flavour)] + "_SL" in masters:
            inst.swapMaster(masters[name[: -len(flavour)] + "_SL"])
            swapped += 1
            break
print(f"slvt_negative: {swapped} cells swapped to SLVT, {kept} dont_touch cells kept")
odb.write_db(db, sys.argv[2])
