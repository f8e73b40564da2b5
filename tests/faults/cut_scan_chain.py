import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_walk import open_block, walk  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

db, block = open_block(args.db)

# WALK THE CHAIN
# Through the hardened blocks too, so that a top chain that runs through the
# partitions is cut in its own segment.
chain, blocks = walk(block, args.chain)
if not chain:
    raise SystemExit(f"scan_in[{args.chain}] reaches no scan flop of {block.getName()}"
                     f" (blocks passed: {' '.join(blocks) or 'none'})")

# CUT IT HALFWAY
# The scan input of the middle flop is left unconnected, so the flops
# behind it fall off the chain.
victim = chain[len(chain) // 2]
name = victim.getInst().getName()
victim.disconnect()
odb.write_db(db, args.db)
print(f"cut chain {args.chain} of {block.getName()} at {name}/SI, flop {len(chain) // 2 + 1} of {len(chain)}"
      f" of this level{', after ' + ' '.join(blocks) if blocks else ''}")
