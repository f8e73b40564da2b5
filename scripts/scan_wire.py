"""Scan wiring of one level's routed database: a report, not a check.

Each chain is walked from scan_in[k] through repeaters, this level's scan
flops and the hardened blocks' scan pins to scan_out[k]. A hop runs from one
element's output (a port, a flop's QN, a block's scan output) to the next
scan input; the nets on its way are the hop's nets.

- A scan-only net serves the chain alone: its loads are the next scan input
  or the repeaters towards it. Its routed length counts in full.
- A shared net also has functional loads, as a flop's QN net has. Its routed
  length is given apart, in full, since the router's wires do not say which
  branch serves which load.
- A hop's length is the Manhattan distance from its start pin to its scan
  input pin, whatever the wires do.

Usage: openroad -python scripts/scan_wire.py DB [--csv FILE]"""
import argparse
import sys

import odb

REPEATERS = ("BUF", "HB", "INV", "CKINV")

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--csv", help="one row a hop: chain, start, end, hop um, routed um of its nets")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def centre(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def output_pin(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_input(iterm):
    inst, pin = iterm.getInst(), iterm.getMTerm().getName()
    return (inst.getMaster().getName().startswith("SDF") and pin == "SI") or \
        (inst.getMaster().isBlock() and pin.startswith("scan_in["))


# The next scan input behind a net, with the nets on the way to it
def next_hop(net):
    parents, pending, found = {net.getId(): None}, [net], []
    nets = {net.getId(): net}
    while pending:
        current = pending.pop(0)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_scan_input(iterm):
                found.append((iterm, current))
            elif iterm.getInst().getMaster().getName().startswith(REPEATERS):
                out = output_pin(iterm.getInst())
                if out is not None and out.getNet() is not None and out.getNet().getId() not in parents:
                    parents[out.getNet().getId()] = (current.getId(), iterm)
                    nets[out.getNet().getId()] = out.getNet()
                    pending.append(out.getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append((bterm, current))
    if len(found) != 1:
        return None, [], [], len(found)
    load, last = found[0]
    path, ways, key = [], [], last.getId()
    while key is not None:
        path.append(nets[key])
        parent = parents[key]
        if parent is not None:
            ways.append(parent[1])
            key = parent[0]
        else:
            key = None
    return load, path, ways, 1


def routed(net):
    wire = net.getWire()
    return wire.getLength() / dbu if wire is not None else 0.0


hops, problems = [], []
chains = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                key=lambda name: int(name[8:-1]))
for port in chains:
    chain = int(port[8:-1])
    start_term = block.findBTerm(port)
    start, net = centre(start_term), start_term.getNet()
    start_name = port
    while True:
        load, path, ways, count = next_hop(net)
        if load is None:
            problems.append(f"chain {chain}: {count} scan loads after {start_name}")
            break
        end = centre(load)
        on_way = {iterm.getId() for iterm in ways}
        scan_only = []
        for hop_net in path:
            loads = [iterm for iterm in hop_net.getITerms() if iterm.isInputSignal()]
            others = [iterm for iterm in loads if iterm.getId() not in on_way
                      and not (isinstance(load, odb.dbITerm) and iterm.getId() == load.getId())]
            extra_ports = [bterm for bterm in hop_net.getBTerms() if bterm.getIoType() == "OUTPUT"
                           and not (isinstance(load, odb.dbBTerm) and bterm.getId() == load.getId())]
            scan_only.append((hop_net, not others and not extra_ports))
        if isinstance(load, odb.dbBTerm):
            end_name = load.getName()
        else:
            end_name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"
        hops.append({"chain": chain, "start": start_name, "end": end_name,
                     "hop": abs(end[0] - start[0]) + abs(end[1] - start[1]),
                     "nets": [(hop_net.getName(), routed(hop_net), only) for hop_net, only in scan_only]})
        if isinstance(load, odb.dbBTerm):
            break
        inst = load.getInst()
        if inst.getMaster().isBlock():
            out = inst.findITerm(load.getMTerm().getName().replace("scan_in", "scan_out", 1))
        else:
            out = inst.findITerm("QN") or inst.findITerm("Q")
        start, net = centre(out), out.getNet()
        start_name = f"{inst.getName()}/{out.getMTerm().getName()}"
        if net is None:
            problems.append(f"chain {chain}: {start_name} drives no net")
            break

scan_only, shared = {}, {}
for hop in hops:
    for name, length, only in hop["nets"]:
        (scan_only if only else shared)[name] = length
for name in set(scan_only) & set(shared):
    del scan_only[name]
unrouted = [name for name, length in {**scan_only, **shared}.items() if length == 0]

print(f"scan wiring of {block.getName()} in {args.db}")
for chain in sorted({hop["chain"] for hop in hops}):
    members = [hop for hop in hops if hop["chain"] == chain]
    longest = max(members, key=lambda hop: hop["hop"])
    print(f"chain {chain}: {len(members)} hops, hop length {sum(hop['hop'] for hop in members):.0f} um, "
          f"longest {longest['hop']:.1f} um from {longest['start']} to {longest['end']}")
longest_hop = max(hops, key=lambda hop: hop["hop"])
longest_net = max(scan_only.items(), key=lambda item: item[1], default=("none", 0.0))
print(f"hops: {len(hops)}, hop length {sum(hop['hop'] for hop in hops):.0f} um, longest "
      f"{longest_hop['hop']:.1f} um (chain {longest_hop['chain']}, {longest_hop['start']} to {longest_hop['end']})")
print(f"scan-only nets: {len(scan_only)}, routed {sum(scan_only.values()):.0f} um, longest "
      f"{longest_net[1]:.1f} um ({longest_net[0]})")
print(f"shared nets carrying a hop: {len(shared)}, routed {sum(shared.values()):.0f} um in full")
print(f"nets without routed wire: {len(unrouted)}")
if args.csv:
    with open(args.csv, "w") as output:
        output.write("chain,start,end,hop_um,routed_um\n")
        for hop in hops:
            output.write(f"{hop['chain']},{hop['start']},{hop['end']},{hop['hop']:.2f},"
                         f"{sum(length for _, length, _ in hop['nets']):.2f}\n")
for problem in problems:
    print(f"problem: {problem}")
sys.exit(1 if problems else 0)
