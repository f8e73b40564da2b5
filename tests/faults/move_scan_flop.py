"""Planted fault for the balance item of the floorplan and scan check: one
flop of chain 1's top segment moves into chain 0's, so that chain 0 holds
one flop more and chain 1 one less than the stitch gave them."""
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_walk import next_scan_input, open_block, walk  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--source", type=int, default=1)
parser.add_argument("--target", type=int, default=0)
args = parser.parse_args()

db, block = open_block(args.db)
source, _ = walk(block, args.source)
target, _ = walk(block, args.target)
if len(source) < 3 or len(target) < 3:
    raise SystemExit(f"chains {args.source} and {args.target} hold {len(source)} and {len(target)} "
                     f"flops of {block.getName()}: too few to move one")

# TAKE IT OUT
# The flop's successor on the source chain takes the flop's own scan input
# net, so the source chain closes over the gap.
moved = source[len(source) // 2]
flop = moved.getInst()
successor = next_scan_input((flop.findITerm("QN") or flop.findITerm("Q")).getNet())
before = moved.getNet()
successor.disconnect()
successor.connect(before)
moved.disconnect()

# PUT IT IN
# On the target chain it goes between a flop and that flop's successor.
host = target[len(target) // 2].getInst()
host_output = (host.findITerm("QN") or host.findITerm("Q")).getNet()
host_successor = next_scan_input(host_output)
host_successor.disconnect()
moved.connect(host_output)
host_successor.connect((flop.findITerm("QN") or flop.findITerm("Q")).getNet())
odb.write_db(db, args.db)
print(f"moved {flop.getName()} from chain {args.source} (flop {len(source) // 2 + 1} of {len(source)} "
      f"of {block.getName()}) into chain {args.target} after {host.getName()}")
