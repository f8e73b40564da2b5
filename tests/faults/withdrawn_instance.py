import re
import sys
from pathlib import Path

# The first tap macro of the netlist takes the withdrawn master.
path = Path(sys.argv[1])
text = path.read_text()
found = re.search(r"^(\s*)fakeram7_128x64(\s+\S+)", text, re.M)
if found is None:
    raise SystemExit(f"{path} instantiates no fakeram7_128x64")
text = text[:found.start()] + f"{found.group(1)}fakeram_256x128{found.group(2)}" + text[found.end():]
path.write_text(text)
print(f"{found.group(2).strip()} in {path} is now a fakeram_256x128")
