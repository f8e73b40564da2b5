import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--instance", default="u_part2")
parser.add_argument("--down-um", type=float, default=10.8)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
inst = block.findInst(args.instance)
if inst is None:
    raise SystemExit(f"{args.db} holds no {args.instance}")

# The south copy moves down, so the plain channel above it widens by as much.
# A FIRM instance refuses to move, so it is freed and fixed again.
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x, y - round(args.down_um * dbu))
inst.setPlacementStatus(status)
odb.write_db(db, args.db)
print(f"moved {args.instance} from y {y / dbu:g} to {(y - round(args.down_um * dbu)) / dbu:g} um")
