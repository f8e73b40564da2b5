#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from icarus import icarus_copy, read, run, simulator, stop

CHECK = "reset X simulation"
EXPECTED_STEPS = 10

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", help="take the design's files from this folder instead of their own")
parser.add_argument("--bench", default="tb/reset_x_tb.sv")
parser.add_argument("--macros", nargs="+", default=["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv"])
parser.add_argument("--cells", required=True, help="the kit's Verilog of the sequential cells, for the clock gate")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
args = parser.parse_args()

work = Path(args.work).resolve()
copies = work / "copy"
copies.mkdir(parents=True, exist_ok=True)
iverilog, vvp = simulator(CHECK)

# SOURCES
design = json.load(open(read(CHECK, args.design)))
sources = []
for listed in design["files"]:
    source = Path(args.rtl) / Path(listed).name if args.rtl else Path(listed)
    sources.append(icarus_copy(CHECK, source, copies))
sources += [icarus_copy(CHECK, path, copies) for path in args.macros]
sources += [read(CHECK, path).resolve() for path in (args.bench, args.cells)]

# SIMULATION
run(CHECK, [iverilog, "-g2012", "-s", "reset_x_tb", "-o", "reset_x.vvp", *sources], work / "compile.log",
    work, args.timeout)
run(CHECK, [vvp, "-n", "reset_x.vvp"], work / "simulate.log", work, args.timeout)

# RESULTS
# A failed assertion of the RTL prints an ERROR line and then its time.
unknown_lines, step_lines, assertion_lines, done = [], [], [], None
for line in (work / "simulate.log").read_text().splitlines():
    if line.startswith("UNKNOWN "):
        unknown_lines.append(line)
    elif re.fullmatch(r"STEP .+ (passed|FAILED) at [\d.]+ ns", line):
        step_lines.append(line)
    elif re.fullmatch(r"ERROR: \S+:\d+: .*", line):
        assertion_lines.append(line.strip())
    elif re.fullmatch(r"\s+Time: \d+\s+Scope: \S+", line) and assertion_lines:
        assertion_lines[-1] += f" {line.strip()}"
    elif line.startswith("XSIM DONE "):
        done = re.fullmatch(r"XSIM DONE core_cycles (\d+) checks (\d+) unknown (\d+) steps (\d+) failed (\d+)", line)
        if done is None:
            stop(CHECK, f"unparsed line in the simulation log: {line!r}")
    elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line):
        stop(CHECK, f"unparsed line in the simulation log: {line!r}")
if done is None:
    stop(CHECK, "the simulation ended without its summary line")

cycles, checks, unknowns, steps, steps_failed = (int(value) for value in done.groups())
for line in step_lines + unknown_lines + assertion_lines[:10]:
    print(line)
failures = []
if assertion_lines:
    failures.append(f"{len(assertion_lines)} failed RTL assertions")
if unknowns:
    failures.append(f"{unknowns} unknown control outputs")
if steps_failed or steps != EXPECTED_STEPS:
    failures.append(f"{steps} of {EXPECTED_STEPS} bench steps done, {steps_failed} failed")
print(f"{'FAIL' if failures else 'PASS'} {CHECK} of {design['top']}: {cycles} core cycles after the "
      f"power-on reset, {checks} output checks, {unknowns} unknown"
      + (f" ({'; '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
