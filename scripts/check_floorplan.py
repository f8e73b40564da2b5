import argparse
import fnmatch
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", default=os.environ.get("CHECK_DB"))
parser.add_argument("--targets", default=os.environ.get("CHECK_TARGETS"))
parser.add_argument("--outline", default=os.environ.get("CHECK_OUTLINE"),
                    help="the outline record written by flow/floorplan/outline.py")
parser.add_argument("--block-db", default=os.environ.get("CHECK_BLOCK_DB"),
                    help="database of the hardened block whose chains the level's chains pass")
args = parser.parse_args()

targets = json.load(open(args.targets))
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def um(value):
    return value / dbu


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def setting(name):
    # The flow's settings come from the environment of an ORFS 'make run'.
    value = os.environ.get(name)
    if value is None:
        report(f"setting {name}", False, "not set in this session")
    return value


def plain(name):
    return name.replace("\\", "")


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# OUTLINE
report("square outline", not targets["square"] or die.dx() == die.dy(),
       f"die {um(die.dx()):g} x {um(die.dy()):g} um")

outline = json.load(open(args.outline))
start = outline["start_utilization_pct"]
report("start utilization",
       abs(start - targets["start_utilization_pct"]) <= targets["start_utilization_tolerance_pct"],
       f"{start}% of the fixed {outline['side_um']:g} um core from {outline['cell_area_um2']} um2 of "
       f"synthesized cells and {outline['macro_area_um2']} um2 of macros, frozen at "
       f"{targets['start_utilization_pct']}% +/- {targets['start_utilization_tolerance_pct']}")
report("fixed outline",
       abs(um(core.dx()) - targets["core_um"]) < 1e-6 and abs(um(die.dx()) - targets["die_um"]) < 1e-6
       and abs(outline["side_um"] - targets["core_um"]) < 1e-6,
       f"core {um(core.dx()):g} um and die {um(die.dx()):g} um, fixed at {targets['core_um']:g} "
       f"and {targets['die_um']:g} um")

placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
print(f"INFO utilization now {100 * placed_area / (core.dx() * core.dy()):.1f}% "
      f"(cells, taps and macros over the core)")

# MACROS
report("macro count", len(macros) == targets["macro_count"],
       f"{len(macros)} macros, target {targets['macro_count']}")


def pin_side(inst):
    box = inst.getBBox()
    centres = [(pin.getBBox().xMin() + pin.getBBox().xMax()) / 2 for pin in inst.getITerms()
               if pin.getMTerm().getSigType() not in ("POWER", "GROUND")]
    mean = sum(centres) / len(centres)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


for stack in targets["stacks"]:
    members = [inst for inst in macros if inst.getMaster().getName() == stack["master"]
               and re.search(stack["instances"], plain(inst.getName()))]
    members.sort(key=lambda inst: inst.getBBox().yMin())
    name = stack["name"]
    report(f"{name} count", len(members) == stack["count"], f"{len(members)}, target {stack['count']}")
    if not members:
        continue
    orients = sorted({inst.getOrient() for inst in members})
    report(f"{name} orientation", orients == [stack["orientation"]],
           f"{' '.join(orients)}, target {stack['orientation']}")
    sides = sorted({pin_side(inst) for inst in members})
    report(f"{name} pins", sides == [stack["pins_face"]],
           f"pins face {' '.join(sides)}, target {stack['pins_face']}")
    boxes = [inst.getBBox() for inst in members]
    # Macro placement snaps each macro to the track grid, so a gap may be a
    # few tens of nm off the target. A gap must still hold one row.
    gaps = [um(upper.yMin() - lower.yMax()) for lower, upper in zip(boxes, boxes[1:])]
    row_height = um(block.getRows()[0].getSite().getHeight()) if stack.get("gap_um", 0) else 0
    stacked = all(abs(gap - stack.get("gap_um", 0)) <= 0.05 and gap >= row_height - 1e-6
                  for gap in gaps) and \
        all(upper.xMin() == lower.xMin() for lower, upper in zip(boxes, boxes[1:]))
    # The height may differ from the target by the same snap in each gap.
    height = um(boxes[-1].yMax() - boxes[0].yMin())
    height_play = 0.05 * len(gaps) + 1e-6
    report(f"{name} stack", stacked and abs(height - stack["height_um"]) <= height_play,
           f"{'one column' if stacked else 'not one column'} with gaps of "
           f"{' '.join(f'{gap:g}' for gap in gaps)} um (target {stack.get('gap_um', 0):g}), "
           f"{height:g} um tall, target {stack['height_um']:g} um within {height_play:.2f}")
    edge_gap = {"west": boxes[0].xMin() - core.xMin(), "east": core.xMax() - boxes[0].xMax()}[stack["edge"]]
    site_width = block.getRows()[0].getSite().getWidth()
    report(f"{name} edge", 0 <= edge_gap < site_width,
           f"{um(edge_gap):g} um from the {stack['edge']} core edge")

# KEEP-OUTS
minimum = targets["min_halo_um"]
for axis in ("X", "Y"):
    value = setting(f"MACRO_ROWS_HALO_{axis}")
    if value is not None:
        report(f"row halo {axis}", float(value) >= minimum, f"{value} um, at least {minimum:g} um")
thin = [plain(inst.getName()) for inst in macros
        if inst.getHalo() is None or min(inst.getHalo().xMin(), inst.getHalo().yMin(),
                                         inst.getHalo().xMax(), inst.getHalo().yMax()) < minimum * dbu]
report("macro halos", not thin, f"{len(macros) - len(thin)} of {len(macros)} macros hold "
       f"a halo of at least {minimum:g} um")
crowded = 0
for inst in macros:
    box, halo = inst.getBBox(), inst.getHalo()
    if halo is None:
        continue
    keep_out = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
    for row in block.getRows():
        r = row.getBBox()
        if r.xMin() < keep_out.xMax() and r.xMax() > keep_out.xMin() \
                and r.yMin() < keep_out.yMax() and r.yMax() > keep_out.yMin():
            crowded += 1
report("rows clear of halos", crowded == 0, f"{crowded} rows enter a macro's halo")

# PINS
allowed = set(targets["pins"]["layers"])
edges = set(targets["pins"]["edges"])
over_layer = targets["pins"]["layer_over_macros"]
beside = {"east": [], "west": [], "north": [], "south": []}
for inst in macros:
    box, halo = inst.getBBox(), inst.getHalo()
    grow = halo.yMin() if halo else 0
    if die.xMax() - box.xMax() < box.getDX():
        beside["east"].append((box.yMin() - grow, box.yMax() + grow))
    if box.xMin() - die.xMin() < box.getDX():
        beside["west"].append((box.yMin() - grow, box.yMax() + grow))

problems = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        problems.append(f"{bterm.getName()} unplaced")
        continue
    for box in boxes:
        layer = box.getTechLayer().getName()
        side = ("east" if box.xMax() == die.xMax() else "west" if box.xMin() == die.xMin()
                else "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "inside")
        centre = (box.yMin() + box.yMax()) / 2
        if side not in edges:
            problems.append(f"{bterm.getName()} on the {side} edge")
        elif layer not in allowed:
            problems.append(f"{bterm.getName()} on {layer}")
        elif any(low <= centre <= high for low, high in beside[side]) and layer != over_layer:
            problems.append(f"{bterm.getName()} on {layer} beside a macro")
report("pin sides and layers", not problems,
       f"{signal_pins} signal pins, {len(problems)} misplaced {' '.join(problems[:5])}")

# ROUTING LAYERS
limit = setting("MAX_ROUTING_LAYER")
if limit is not None:
    report("routing layers", limit == targets["max_routing_layer"],
           f"MAX_ROUTING_LAYER {limit}, target {targets['max_routing_layer']}")
top_level = db.getTech().findLayer(targets["max_routing_layer"]).getRoutingLevel()


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            levels.add(decoder.getLayer().getRoutingLevel())
    return levels


high = [net.getName() for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
        and max(wire_levels(net.getWire()), default=0) > top_level]
report("signal wires", not high, f"{len(high)} nets routed above {targets['max_routing_layer']}")
supply_layers = sorted({box.getTechLayer().getName() for bterm in block.getBTerms()
                        if bterm.getSigType() in ("POWER", "GROUND")
                        for bpin in bterm.getBPins() for box in bpin.getBoxes()})
report("supply pins", supply_layers == [targets["supply_pin_layer"]],
       f"on {' '.join(supply_layers) or 'no layer'}, target {targets['supply_pin_layer']}")

# SCAN CHAINS
REPEATERS = ("BUF", "HB", "INV", "CKINV")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Scan inputs, scan-out ports and the scan inputs of hardened blocks behind a
# net and its repeaters
def scan_loads(net, in_prefix, out_prefix):
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith(in_prefix):
                found.append(iterm)
            elif master.startswith(REPEATERS):
                pending.append(output_net(inst))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(out_prefix):
                found.append(bterm)
    return found


# The clock port behind a clock pin, through repeaters and clock gates
def clock_source(inst, pin="CLK"):
    net, seen = inst.findITerm(pin).getNet(), set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(REPEATERS):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


scan = targets["scan"]


# A hardened block's chains, traced in its own database: flops and the clock
# ports of those flops for each chain, by its scan input's name.
def block_chains(path):
    if not path:
        return None, "no block database given"
    if not os.path.exists(path):
        return None, f"block database {path} missing"
    block_db = odb.dbDatabase.create()
    odb.read_db(block_db, path)
    inner = block_db.getChip().getBlock()
    traced = {}
    for bterm in inner.getBTerms():
        name = bterm.getName()
        if not name.startswith(scan["in"] + "["):
            continue
        net, count, ports, error = bterm.getNet(), 0, set(), None
        end = name.replace(scan["in"], scan["out"], 1)
        while True:
            loads = scan_loads(net, scan["in"], scan["out"]) if net else []
            if len(loads) != 1 or isinstance(loads[0], odb.dbITerm):
                error = f"{name} after {count} flops reaches {len(loads)} scan loads"
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != end:
                    error = f"{name} ends at {load.getName()}"
                break
            count += 1
            ports.add(clock_source(load))
            net = load.findITerm("QN").getNet()
        traced[name] = (count, ports, error)
    return {inner.getName(): traced}, None


unscanned = scan.get("unscanned", [])
scan_flops = {inst.getId() for inst in cells if inst.getMaster().getName().startswith("SDF")}
plain_flops = [plain(inst.getName()) for inst in cells if inst.getMaster().getName().startswith("DFF")]
kept = [name for name in plain_flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
left = [name for name in plain_flops if name not in kept]
unmatched = [pattern for pattern in unscanned if not any(fnmatch.fnmatchcase(name, pattern) for name in kept)]
report("scan flops", not left and not unmatched and scan_flops,
       f"{len(scan_flops)} scan flops, {len(kept)} kept out of scan by the targets, "
       f"{len(left)} flops left without scan {' '.join(left[:4])}"
       f"{' patterns matching no flop: ' + ' '.join(unmatched) if unmatched else ''}")

# Chains named in chain_clocks hold this level's flops of that clock. The
# others run only through hardened blocks, from a block's scan input to its
# scan output of the same name.
# A chain's length counts the flops of the block chains that it passes, as
# traced in the block's database.
chain_clocks = {int(chain): clock for chain, clock in scan.get("chain_clocks", {}).items()}
chains = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith(scan["in"])),
                key=lambda name: int(re.search(r"\d+", name).group(0)))
scan_blocks = [inst for inst in macros
               if any(iterm.getMTerm().getName().startswith(scan["in"]) for iterm in inst.getITerms())]
inner_chains, inner_problem = block_chains(args.block_db) if scan_blocks else ({}, None)
lengths, blocks, clocks, on_chains, broken = [], [], [], set(), []
for chain, port in enumerate(chains):
    net = block.findBTerm(port).getNet()
    length, passed, seen_clocks = 0, 0, set()
    end = f"{scan['out']}[{chain}]"
    while True:
        loads = scan_loads(net, scan["in"], scan["out"]) if net else []
        if len(loads) != 1:
            broken.append(f"{port} after {length} flops reaches {len(loads)} scan loads")
            break
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != end:
                broken.append(f"{port} ends at {load.getName()}")
            break
        if isinstance(load, odb.dbITerm):
            passed += 1
            if passed > len(macros):
                broken.append(f"{port} loops through {plain(load.getInst().getName())}")
                break
            inst, pin = load.getInst(), load.getMTerm().getName()
            inner = (inner_chains or {}).get(inst.getMaster().getName(), {}).get(pin)
            if inner is None:
                broken.append(f"{port} passes {plain(inst.getName())}/{pin}, whose chain is not traced: "
                              f"{inner_problem or 'the block database is of another design'}")
                break
            count, ports, error = inner
            if error:
                broken.append(f"{port} passes {plain(inst.getName())}: {error}")
                break
            length += count
            seen_clocks |= {clock_source(inst, name) if inst.findITerm(name) else None for name in ports}
            net = inst.findITerm(pin.replace(scan["in"], scan["out"], 1)).getNet()
            continue
        if load.getId() in on_chains:
            broken.append(f"{port} loops at {load.getName()}")
            break
        on_chains.add(load.getId())
        seen_clocks.add(clock_source(load))
        length += 1
        net = load.findITerm("QN").getNet()
    lengths.append(length)
    blocks.append(passed)
    clocks.append(seen_clocks)
report("scan chain count", len(chains) == scan["chains"], f"{len(chains)} chains, target {scan['chains']}")
report("scan chains stitched", not broken and on_chains == scan_flops,
       f"{len(on_chains)} of {len(scan_flops)} scan flops on chains {' '.join(broken[:4])}")

mixed = [chain for chain, found in enumerate(clocks)
         if len(found) > 1 or (chain_clocks and found and found != {chain_clocks.get(chain)})]
summary = ", ".join(f"chain {chain} on {' '.join(sorted(str(clock) for clock in found))}"
                    for chain, found in enumerate(clocks) if found)
targeted = ", ".join(f"chain {chain} on {clock}" for chain, clock in sorted(chain_clocks.items()))
report("scan chain clocks", not mixed,
       f"{summary}{', target ' + targeted if chain_clocks else ''}")

# The chains of one clock are balanced against each other.
groups = {}
for chain, length in enumerate(lengths):
    if not chain_clocks:
        groups.setdefault(None, []).append(length)
    elif chain in chain_clocks:
        groups.setdefault(chain_clocks[chain], []).append(length)
spread = max((max(group) - min(group) for group in groups.values()), default=0)
through = f", through {' '.join(map(str, blocks))} blocks traced in {args.block_db}" if any(blocks) else ""
report("scan chain balance", bool(lengths) and spread <= scan["max_length_spread"],
       f"lengths {' '.join(map(str, lengths))}{through}, spread {spread} within a clock")

# CELL MIX
logic = [inst.getMaster().getName() for inst in cells
         if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
slvt = sum(1 for name in logic if name.endswith("_SL"))
share = 100 * slvt / max(len(logic), 1)
report("SLVT share", share <= targets["slvt_max_pct"],
       f"{slvt} of {len(logic)} cells, {share:.1f}%, at most {targets['slvt_max_pct']}%")

# WITHDRAWN SHAPE
named = [master.getName() for lib in db.getLibs() for master in lib.getMasters()
         if master.getName() in targets["withdrawn_masters"]]
used = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in targets["withdrawn_masters"]]
report("withdrawn shape", not named and not used,
       f"{len(used)} instances and {len(named)} library masters of {' '.join(targets['withdrawn_masters'])}")

print(f"{'FAIL' if failures else 'PASS'} floorplan check of {targets['design']}, "
      f"{len(failures)} failed")
sys.exit(1 if failures else 0)
