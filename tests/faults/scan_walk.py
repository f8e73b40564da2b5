"""A chain's walk through one level's database, shared by the scan faults.

From scan_in[k], the walk follows the net through repeaters to the next scan
input: a scan flop's SI, where it goes on from the flop's output, or a
hardened block's scan input, where it goes on from the block's scan output
of the same name. It returns the level's own flops on the chain, in order,
each as its SI pin, and the blocks passed."""
import odb

REPEATERS = ("BUF", "HB", "INV", "CKINV")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# The next scan input behind a net and its repeaters
def next_scan_input(net):
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDF") and pin == "SI":
                return iterm
            if master.isBlock() and pin.startswith("scan_in["):
                return iterm
            if master.getName().startswith(REPEATERS):
                pending.append(output_net(inst))
    return None


def walk(block, chain):
    flops, blocks = [], []
    scan_input = next_scan_input(block.findBTerm(f"scan_in[{chain}]").getNet())
    while scan_input is not None and len(flops) + len(blocks) < 100000:
        inst = scan_input.getInst()
        if inst.getMaster().isBlock():
            blocks.append(inst.getName())
            pin = scan_input.getMTerm().getName().replace("scan_in", "scan_out", 1)
            scan_input = next_scan_input(inst.findITerm(pin).getNet())
            continue
        flops.append(scan_input)
        output = inst.findITerm("QN") or inst.findITerm("Q")
        scan_input = next_scan_input(output.getNet())
    return flops, blocks


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()
