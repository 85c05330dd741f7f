#!/usr/bin/env python3
"""Writes a copy of a database with its spare cells broken, for the negative tests of the
spare items of check_cells.py and check_floorplan.py.

  strip: every spare group but the first is removed, so the level's spares fall below their
         share and most registers lie far from a group.
  chain: the first chained scan flop is renamed spare_negative, so a spare flop stands in a chain.

Run inside OpenROAD: openroad -python -exit -no_splash checks/spares_negative.py MODE IN.odb OUT.odb
"""

import sys

import odb

mode, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
if mode == "strip":
    doomed = [inst for inst in block.getInsts()
              if inst.getName().startswith("spare_") and inst.getName().split("_")[1] != "0"]
    if not doomed:
        sys.exit("spares_negative: no spare groups beyond the first")
    for net in block.getNets():
        if net.getName().startswith("spare_") and net.getName().split("_")[1] != "0":
            net.setDoNotTouch(False)
    for inst in doomed:
        inst.setDoNotTouch(False)
    for inst in doomed:
        odb.dbInst.destroy(inst)
    print(f"spares_negative: {len(doomed)} spare cells removed, group 0 kept")
elif mode == "chain":
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")
             and inst.findITerm("SI").getNet() is not None]
    if not flops:
        sys.exit("spares_negative: no chained scan flop")
    print(f"spares_negative: {flops[0].getName()} renamed spare_negative")
    flops[0].rename("spare_negative")
else:
    sys.exit(f"spares_negative: unknown mode {mode}")
odb.write_db(db, target)
