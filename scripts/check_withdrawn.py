#!/usr/bin/env python3
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
NETLIST_SUFFIXES = {".v", ".vg"}

# Arguments are folders to search or netlists named one by one.
targets = [Path(name) for name in sys.argv[1:]] or [Path("build")]
netlists = [path for path in targets if path.is_file()]
netlists += [path for folder in targets if folder.is_dir() for path in sorted(folder.rglob("*"))
             if path.suffix in NETLIST_SUFFIXES and path.is_file()]
missing = [path for path in targets if not path.exists()]

# A check that finds nothing to read has proved nothing.
for path in missing:
    print(f"FAIL {path}: not found")
if not netlists:
    print(f"FAIL no netlist under {' '.join(map(str, targets))}")
    sys.exit(1)

pattern = re.compile(rf"\b{WITHDRAWN}\b")
failed = 0
for path in netlists:
    with open(path, errors="replace") as netlist:
        for number, line in enumerate(netlist, 1):
            if pattern.search(line):
                print(f"FAIL {path}:{number}: {line.strip()}")
                failed += 1
                break

print(f"{'FAIL' if failed or missing else 'PASS'} {len(netlists)} netlists read, "
      f"{len(missing)} missing, {failed} name {WITHDRAWN}")
sys.exit(1 if failed or missing else 0)
