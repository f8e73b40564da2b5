import sys
from pathlib import Path

# Keep the header, name map, ports and the first net, and drop every other
# net. A file with no net at all is refused by the SPEF reader.
path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET")]
if len(starts) < 2:
    raise SystemExit(f"{path} holds fewer than two nets")
path.write_text("".join(lines[:starts[1]]))
print(f"dropped {len(starts) - 1} of {len(starts)} nets from {path}")
