import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

PARTITIONS = 4
GUIDE_MACROS = 4
DESIGN_MACROS = 36
DESIGN_CELLS = 120000
# The requirements give every size as an estimate, so the whole design is
# held to a quarter either side of it. Sign-off separately fails a level whose
# synthesized count passes 1.5 times its locked size.
CELL_TOLERANCE = 0.25
CHANNEL_MAX_UM = 12.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SUBPROCESS_SECONDS = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--part-work", default="build/filter_part")
parser.add_argument("--part-db", help="default: the partition's 6_final.odb")
parser.add_argument("--part-netlist", help="default: the partition's 6_final.v")
parser.add_argument("--part-settings", default="", help="NAME: value lines of the partition's flow")
parser.add_argument("--top-work", default="build/sampler")
parser.add_argument("--top-db", help="default: the top's 6_final.odb")
parser.add_argument("--top-netlist", help="default: the top's 6_final.v")
parser.add_argument("--top-settings", default="", help="NAME: value lines of the top's flow")
parser.add_argument("--pin-order", default="flow/sampler/pin_order.txt")
args = parser.parse_args()


class Level:
    def __init__(self, name, work, db_path, netlist, settings):
        self.name = name
        self.work = Path(work)
        results = self.work / "results" / "asap7" / name / "base"
        self.db_path = Path(db_path) if db_path else results / "6_final.odb"
        self.netlist = Path(netlist) if netlist else results / "6_final.v"
        self.synth_netlist = results / "1_2_yosys.v"
        self.targets_path = Path(f"flow/{name}/floorplan_targets.json")
        self.targets = json.load(open(self.targets_path))
        self.settings = dict(re.findall(r"^(\w+): *(.*?) *$", settings, re.MULTILINE))
        self.db = None
        if self.db_path.is_file():
            self.db = odb.dbDatabase.create()
            odb.read_db(self.db, str(self.db_path))

    def block(self):
        if self.db is None:
            raise LookupError(f"{self.db_path} not found")
        return self.db.getChip().getBlock()

    def um(self, value):
        return value / self.db.getTech().getDbUnitsPerMicron()


part = Level("filter_part", args.part_work, args.part_db, args.part_netlist, args.part_settings)
top = Level("sampler", args.top_work, args.top_db, args.top_netlist, args.top_settings)
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# An item that raises fails with the reason, so nothing unread passes.
def item(name, check):
    try:
        passed, detail = check()
    except Exception as error:
        passed, detail = False, f"cannot be read, {error}"
    report(name, passed, detail)


def plain(name):
    return name.replace("\\", "")


def logic_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
            and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def partitions(block):
    return [inst for inst in macros(block) if inst.getMaster().getName() == "filter_part"]


def pin_side(inst):
    box = inst.getBBox()
    centres = [(pin.getBBox().xMin() + pin.getBBox().xMax()) / 2 for pin in inst.getITerms()
               if pin.getMTerm().getSigType() not in ("POWER", "GROUND")]
    mean = sum(centres) / len(centres)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


# FLOORPLAN CHECK OF EACH LEVEL
# Outline, start utilization, macro stacks and orientation, keep-outs, pin
# sides, routing layers, scan, SLVT share and the withdrawn shape of each
# level are judged by scripts/check_floorplan.py on the final database. The
# top's chains 0 to 3 pass the partitions, whose chains the check traces in
# the partition's final database.
def floorplan_check(level, block_db=None):
    name = f"{level.name} floorplan check"
    if level.db is None:
        report(name, False, f"final database {level.db_path} not found")
        return
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-python", "-exit",
               "scripts/check_floorplan.py", "--db", str(level.db_path),
               "--targets", str(level.targets_path), "--outline", str(level.work / "outline.json")]
    if block_db is not None:
        command += ["--block-db", str(block_db)]
    try:
        run = subprocess.run(command, env={**os.environ, **level.settings}, capture_output=True,
                             text=True, timeout=SUBPROCESS_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(name, False, f"did not run, {error}")
        return
    verdict = None
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|INFO) (.*)", line)
        if not match:
            continue
        if match.group(2).startswith("floorplan check of"):
            verdict = match.group(1)
            continue
        print(f"{match.group(1)} {level.name} {match.group(2)}")
        if match.group(1) == "FAIL":
            failures.append(f"{level.name} {match.group(2)}")
    if verdict is None or run.returncode not in (0, 1) or (verdict == "PASS") != (run.returncode == 0):
        last = (run.stderr.strip().splitlines() or ["no message"])[-1]
        report(name, False, f"ended with exit {run.returncode} before its verdict, {last}")


floorplan_check(part)
floorplan_check(top, block_db=part.db_path)


# SLVT AT SYNTHESIS
def synthesis_slvt(level):
    figures = json.load(open(level.work / "synth_cells.json"))
    share = 100 * figures["vt"]["SLVT"] / figures["cells"]
    limit = level.targets["slvt_max_pct"]
    return share <= limit, (f"{figures['vt']['SLVT']} of {figures['cells']} cells, {share:.1f}%, "
                            f"at most {limit}%")


for level in (part, top):
    item(f"{level.name} SLVT share at synthesis", lambda: synthesis_slvt(level))


# CHANNELS BETWEEN PARTITIONS
# Only the gap between the north and south copy of each side is a plain
# channel. The spine between the west and east copies holds logic.
def channels():
    block = top.block()
    centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    copies = partitions(block)
    if len(copies) != PARTITIONS:
        return False, f"{len(copies)} partitions, {PARTITIONS} expected"
    gaps = []
    for side in ("west", "east"):
        column = sorted((inst.getBBox() for inst in copies
                         if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < centre) == (side == "west")),
                        key=lambda box: box.yMin())
        if len(column) != 2:
            return False, f"{len(column)} partitions on the {side} side, 2 expected"
        gaps.append((side, top.um(column[1].yMin() - column[0].yMax())))
    passed = all(0 < gap <= CHANNEL_MAX_UM for side, gap in gaps)
    return passed, ", ".join(f"{side} {gap:g} um" for side, gap in gaps) + f", at most {CHANNEL_MAX_UM:g} um"


item("sampler channels between partitions", channels)


# PIN ORDER
def pin_order():
    listed = [line.strip() for line in open(args.pin_order)
              if line.strip() and not line.startswith("#")]
    block = top.block()
    die = block.getDieArea()
    south = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if boxes and all(box.yMin() == die.yMin() for box in boxes):
            south.append(((boxes[0].xMin() + boxes[0].xMax()) / 2, bterm.getName()))
    placed = [name for x, name in sorted(south)]
    for position, (want, have) in enumerate(zip(listed, placed)):
        if want != have:
            return False, (f"position {position} from the west holds {have} where {args.pin_order} "
                           f"lists {want}")
    if len(placed) != len(listed):
        return False, f"{len(placed)} pins on the south edge, {len(listed)} listed in {args.pin_order}"
    return True, f"{len(placed)} pins on the south edge, west to east as in {args.pin_order}"


item("sampler pin order", pin_order)


# GUIDE MACROS
def guide_macros():
    block = top.block()
    centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    guides = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x64"]
    wrong = []
    for inst in guides:
        west = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < centre
        if pin_side(inst) != ("east" if west else "west"):
            wrong.append(inst)
    orients = ", ".join(sorted(f"{plain(inst.getName())} {inst.getOrient()}" for inst in guides))
    return len(guides) == GUIDE_MACROS and not wrong, (
        f"{len(guides)} guide macros, {len(wrong)} with pins away from the centre line ({orients})")


item("sampler guide macro orientation", guide_macros)


# DESIGN SIZE
def macro_count():
    copies = len(partitions(top.block()))
    guides = len(macros(top.block())) - copies
    taps = len(macros(part.block()))
    total = guides + copies * taps
    return total == DESIGN_MACROS, (f"{total} macros, {copies} partitions of {taps} and {guides} in the top, "
                                    f"target {DESIGN_MACROS}")


def cell_count():
    copies = len(partitions(top.block()))
    inside = len(logic_cells(part.block()))
    own = len(logic_cells(top.block()))
    total = copies * inside + own
    low, high = (1 - CELL_TOLERANCE) * DESIGN_CELLS, (1 + CELL_TOLERANCE) * DESIGN_CELLS
    return copies == PARTITIONS and low <= total <= high, (
        f"{total} cells, {copies} x {inside} in the partitions and {own} in the top, "
        f"estimate {DESIGN_CELLS} within {100 * CELL_TOLERANCE:g}%")


item("design macro count", macro_count)
item("design cell count", cell_count)


# WITHDRAWN SHAPE IN THE NETLISTS
def withdrawn():
    netlists = [str(path) for level in (part, top) for path in (level.synth_netlist, level.netlist)]
    run = subprocess.run(["python3", "scripts/check_withdrawn.py", *netlists],
                         capture_output=True, text=True, timeout=SUBPROCESS_SECONDS)
    lines = run.stdout.strip().splitlines()
    if not lines or not re.match(r"(PASS|FAIL) ", lines[-1]):
        raise RuntimeError(f"no verdict from check_withdrawn.py, exit {run.returncode}")
    return run.returncode == 0 and lines[-1].startswith("PASS"), "; ".join(line[5:] for line in lines)


item("design withdrawn shape in netlists", withdrawn)


# SUPPLY LAYERS
# The partition keeps its grid to M6, and the top's mesh runs on M8 and M9.
def supply_levels(level):
    block = level.block()
    names = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    names.add(box.getTechLayer().getName())
    tech = level.db.getTech()
    return sorted(names, key=lambda name: tech.findLayer(name).getNumber())


def part_supply():
    names = supply_levels(part)
    tech = part.db.getTech()
    limit = tech.findLayer(part.targets["max_routing_layer"]).getRoutingLevel()
    high = [name for name in names if tech.findLayer(name).getRoutingLevel() > limit]
    return bool(names) and not high, (f"supply wires on {' '.join(names) or 'no layer'}, "
                                      f"none above {part.targets['max_routing_layer']}")


def top_supply():
    names = supply_levels(top)
    return {"M8", "M9"} <= set(names), f"supply wires on {' '.join(names) or 'no layer'}, M8 and M9 needed"


item("filter_part supply layers", part_supply)
item("sampler supply layers", top_supply)

print(f"{'FAIL' if failures else 'PASS'} targets of filter_part and sampler, {len(failures)} failed")
sys.exit(1 if failures else 0)
