import argparse
import json

import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--netlist", required=True, help="structural Verilog to write")
parser.add_argument("--chains", required=True, help="JSON of the chains traced in the database")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.db)
block = design.getBlock()
db = block.getDb()

# NETLIST
# Taps, fillers and decaps have only supply pins and no simulation model.
physical_only = sorted(
    master.getName() for lib in db.getLibs() for master in lib.getMasters()
    if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()))
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical_only)}}} {args.netlist}")
print(f"wrote {args.netlist} from {args.db} without {len(physical_only)} physical-only masters")

# CHAIN TRACE
REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Scan loads behind a net and its repeaters, each with the inversion on its way
def scan_loads(net):
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        current, inverted = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst, pin, inverted))
            elif master.isBlock() and pin.startswith("scan_in["):
                found.append(("block", inst, pin, inverted))
            elif master.getName().startswith(REPEATERS):
                pending.append((output_net(inst), inverted ^ master.getName().startswith(INVERTERS)))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, bterm.getName(), inverted))
    return found


# The port at the root of a clock pin, through buffers and clock gates
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


scan_flops = {inst.getId(): inst for inst in block.getInsts() if is_scan_flop(inst)}
ports = [{"name": bterm.getName(), "direction": bterm.getIoType()} for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")]
chain_ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                     key=lambda name: int(name[8:-1]))

on_chains = set()
chains = []
for port in chain_ports:
    index = int(port[8:-1])
    chain = {"index": index, "in": port, "out": f"scan_out[{index}]", "flops": 0, "inverting": 0,
             "blocks": [], "clocks": [], "error": None}
    net = block.findBTerm(port).getNet()
    clocks = set()
    while True:
        loads = scan_loads(net) if net else []
        if len(loads) != 1:
            chain["error"] = f"{port} after {chain['flops']} flops reaches {len(loads)} scan loads"
            break
        kind, load, pin, inverted = loads[0]
        chain["inverting"] ^= inverted
        if kind == "port":
            if pin != chain["out"]:
                chain["error"] = f"{port} ends at {pin}"
            break
        # A block is passed once by each of its chains.
        visit = (load.getId(), pin) if kind == "block" else load.getId()
        if visit in on_chains:
            chain["error"] = f"{port} loops at {load.getName()}"
            break
        on_chains.add(visit)
        clocks.add(clock_root(load.findITerm("clk_core" if kind == "block" else "CLK")))
        if kind == "block":
            block_chain = int(pin[8:-1])
            chain["blocks"].append({"instance": load.getName(), "master": load.getMaster().getName(),
                                    "chain": block_chain})
            net = load.findITerm(f"scan_out[{block_chain}]").getNet()
            continue
        chain["flops"] += 1
        output = load.findITerm("QN")
        if output is None:
            output = load.findITerm("Q")
        else:
            chain["inverting"] ^= 1
        net = output.getNet()
    chain["clocks"] = sorted(clock or "untraced" for clock in clocks)
    chains.append(chain)
    print(f"chain {index}: {chain['flops']} flops, {len(chain['blocks'])} blocks, "
          f"inverting {chain['inverting']}, clocks {' '.join(chain['clocks'])}"
          + (f", error: {chain['error']}" if chain["error"] else ""))

off_chain = sorted(inst.getName() for key, inst in scan_flops.items() if key not in on_chains)
json.dump({"design": block.getName(), "db": args.db, "ports": ports, "chains": chains,
           "scan_flops": len(scan_flops), "off_chain": off_chain}, open(args.chains, "w"), indent=1)
print(f"{len(scan_flops)} scan flops, {len(off_chain)} on no chain")
