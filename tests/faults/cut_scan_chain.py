import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# The next scan flop behind a net and its repeaters
def next_flop(net):
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                return iterm
            if iterm.isInputSignal() and master.startswith(("BUF", "HB", "INV", "CKINV")):
                pending.append(output_net(inst))
    return None


# WALK THE CHAIN
chain = []
scan_input = next_flop(block.findBTerm(f"scan_in[{args.chain}]").getNet())
while scan_input is not None and len(chain) < 100000:
    chain.append(scan_input)
    flop = scan_input.getInst()
    output = flop.findITerm("QN") or flop.findITerm("Q")
    scan_input = next_flop(output.getNet())
if not chain:
    raise SystemExit(f"scan_in[{args.chain}] reaches no scan flop")

# CUT IT HALFWAY
# The scan input of the middle flop is left unconnected, so the flops
# behind it fall off the chain.
victim = chain[len(chain) // 2]
name = victim.getInst().getName()
victim.disconnect()
odb.write_db(db, args.db)
print(f"cut chain {args.chain} of {block.getName()} at {name}/SI, flop {len(chain) // 2 + 1} of {len(chain)}")
