import argparse
import json
import math

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="synthesized database, for the start utilization")
parser.add_argument("--targets", required=True, help="floorplan targets of the design, with the fixed core side")
parser.add_argument("--site", required=True)
parser.add_argument("--margin", type=float, required=True, help="core to die edge, um")
parser.add_argument("--mk", required=True, help="make fragment with DIE_AREA and CORE_AREA")
parser.add_argument("--record", required=True, help="the derivation, for the floorplan check")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
targets = json.load(open(args.targets))

# AREA
cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# FIXED OUTLINE
# The core side is frozen in the targets ("core_um"). It is no longer derived
# from the synthesized area, so that added logic raises the start utilization
# and leaves the die, grid, bumps, pins and macro places where they stand.
# The side must fall on the whole number of sites and rows that also lies on
# the M1 and M3 tracks of the cell pins.
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == args.site)
grid = math.lcm(site.getWidth(), site.getHeight(),
                tech.findLayer("M1").getPitch(), tech.findLayer("M3").getPitch())
side_dbu = round(targets["core_um"] * dbu)
if side_dbu % grid:
    raise SystemExit(f"core_um {targets['core_um']} is not a multiple of the {grid / dbu:g} um grid")
side_um = side_dbu / dbu

# The margin keeps the outer rails and their vias inside the die.
margin = args.margin
die_um = side_um + 2 * margin
if "die_um" in targets and abs(targets["die_um"] - die_um) > 1e-6:
    raise SystemExit(f"the targets give a {targets['die_um']:g} um die, the core and margin {die_um:g} um")
with open(args.mk, "w") as out:
    out.write(f"export DIE_AREA = 0 0 {die_um:g} {die_um:g}\n")
    out.write(f"export CORE_AREA = {margin:g} {margin:g} {side_um + margin:g} {side_um + margin:g}\n")

record = {
    "cell_area_um2": round(cell_area, 3),
    "macro_area_um2": round(macro_area, 3),
    "grid_um": grid / dbu,
    "side_um": side_um,
    "die_um": die_um,
    "start_utilization_pct": round(100 * (cell_area + macro_area) / side_um**2, 2),
    "frozen_utilization_pct": targets["start_utilization_pct"],
}
json.dump(record, open(args.record, "w"), indent=2)
print(f"core {side_um:g} um a side, die {die_um:g} um (fixed), with {cell_area:.1f} um2 of cells and "
      f"{macro_area:.1f} um2 of macros: start utilization {record['start_utilization_pct']}%, "
      f"frozen at {targets['start_utilization_pct']}%")
