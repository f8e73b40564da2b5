#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import sys
from pathlib import Path

import icarus
from icarus import icarus_copy, simulator

CHECK = "scan shift"
SCRIPT_DIR = Path(__file__).resolve().parent
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 256
MIN_WINDOW = 128
FLOP_DELAY_NS = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database of the level under test")
parser.add_argument("--block-db", action="append", default=[],
                    help="database of a hardened block that the level instantiates")
parser.add_argument("--netlist", help="simulate this netlist of the level instead of one written from --db")
parser.add_argument("--report", help="the flow's scan_chains.txt of the level")
parser.add_argument("--models", required=True, help="folder of the kit's standard-cell Verilog")
parser.add_argument("--macros", nargs="+", default=[], help="simulation models of the SRAM macros")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
failures = []


def stop(message):
    icarus.stop(CHECK, message)


def read(path):
    return icarus.read(CHECK, path)


def run(command, log):
    icarus.run(CHECK, command, log, work, args.timeout)


# TOOLS
openroad = shutil.which(os.environ.get("OPENROAD", "openroad"))
if not openroad:
    stop("openroad must be on PATH")
iverilog, vvp = simulator(CHECK)
print(f"tools: {openroad}")

# NETLISTS AND CHAIN TRACE
levels = []
for db in args.block_db + [args.db]:
    name = Path(db).stem
    prefix = "block_" if db in args.block_db else "level_"
    netlist = work / f"{prefix}{name}.v"
    chains = work / f"{prefix}{name}_chains.json"
    run([openroad, "-python", "-exit", "-no_splash", SCRIPT_DIR / "scan_netlist.py", "--db", read(db).resolve(),
         "--netlist", netlist, "--chains", chains], work / f"{prefix}{name}_netlist.log")
    levels.append((json.load(open(chains)), netlist))
blocks = {trace["design"]: trace for trace, _ in levels[:-1]}
level, level_netlist = levels[-1]
if args.netlist:
    level_netlist = read(args.netlist)
netlists = [netlist for _, netlist in levels[:-1]] + [level_netlist]

# EXPECTED CHAINS
# A chain's length and inversion add up over the flops of this level and the
# block chains it passes through.
expected = {}
for chain in level["chains"]:
    index = chain["index"]
    length, inverting, problems = chain["flops"], chain["inverting"], []
    if chain["error"]:
        problems.append(chain["error"])
    for entry in chain["blocks"]:
        block = blocks.get(entry["master"])
        if block is None:
            problems.append(f"no --block-db for {entry['master']} ({entry['instance']})")
            continue
        inner = block["chains"][entry["chain"]]
        if inner["error"]:
            problems.append(f"{entry['instance']}: {inner['error']}")
        length += inner["flops"]
        inverting ^= inner["inverting"]
    clock = chain["clocks"][0] if len(chain["clocks"]) == 1 and chain["clocks"] != ["untraced"] else None
    if clock is None:
        problems.append(f"flops on clocks {' '.join(chain['clocks']) or 'none'}, not on one clock port")
    expected[index] = {"length": length, "inverting": inverting, "clock": clock, "problems": problems,
                       "own": chain["flops"]}
for trace, _ in levels:
    if trace["off_chain"]:
        print(f"FAIL {trace['design']}: {len(trace['off_chain'])} scan flops on no chain, "
              f"first {trace['off_chain'][0]}")
        failures.append(f"{trace['design']} flops on no chain")
if not expected:
    stop(f"{level['design']} has no scan_in port")

# The stitch report of this level names its own flops, and for a chain
# through hardened blocks their flops in all.
if args.report:
    for line in read(args.report).read_text().splitlines():
        if line.startswith("  ") or not line.strip():
            continue
        fields = re.fullmatch(r"chain (\d+) length (\d+) inverting ([01])(?: clock (\S+))?"
                              r"(?: partition_flops (\d+))?", line.strip())
        if not fields:
            stop(f"unparsed line in {args.report}: {line!r}")
        index, length, clock = int(fields.group(1)), int(fields.group(2)), fields.group(4)
        parts = None if fields.group(5) is None else int(fields.group(5))
        if index not in expected:
            print(f"FAIL chain {index}: in the report but not in the database")
            failures.append(f"chain {index}")
            continue
        if expected[index]["own"] != length:
            expected[index]["problems"].append(f"report gives {length} flops, database {expected[index]['own']}")
        if clock and clock != expected[index]["clock"]:
            expected[index]["problems"].append(f"report gives clock {clock}, database {expected[index]['clock']}")
        inner = expected[index]["length"] - expected[index]["own"]
        if parts is not None and parts != inner:
            expected[index]["problems"].append(f"report gives {parts} partition flops, databases {inner}")

# CELL MODELS
# The kit's models are copied with each cell once for every threshold
# voltage used, since the kit ships only the RVT files.
used = set()
for netlist in netlists:
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", read(netlist).read_text(), re.M))

kit_modules, primitives = {}, {}
model_files = sorted(Path(args.models).glob("asap7sc7p5t_*.v"))
if not model_files:
    stop(f"no asap7sc7p5t_*.v models in {args.models}")
for path in model_files:
    text = read(path).read_text()
    for body in re.findall(r"^module .*?^endmodule", text, re.M | re.S):
        kit_modules[re.match(r"module (\w+)", body).group(1)] = body
    for body in re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(re.match(r"primitive (\w+)", body).group(1), body)


def cell_model(cell):
    base = re.sub(r"_(R|L|SL)$", "_R", cell)
    body = kit_modules.get(base)
    if body is None:
        return None
    body = body.replace(f"module {base} ", f"module {cell} ", 1)

    # The timing checks go, and the signals they delay follow their pins.
    specify = re.search(r"^\s*specify.*?endspecify\n", body, re.M | re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", specify.group(0)))) if specify else []
    if specify:
        body = body.replace(specify.group(0), "")
    wires = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    body = body.replace("endmodule", wires + "endmodule")

    # Flop outputs change FLOP_DELAY_NS after the clock edge. With zero-delay
    # models, a flop behind more clock buffers or a clock gate could otherwise
    # take the new value of its scan input in the same time step and lose a bit.
    if cell.startswith(("DFF", "SDF")):
        body = re.sub(r"^(\s*buf) (\((?:Q|QN),)", rf"\1 #({FLOP_DELAY_NS}) \2", body, flags=re.M)
    return body


cells = work / "cells.v"
missing = []
with open(cells, "w") as output:
    output.write(f"// Generated by scripts/scan_shift_sim.py from {args.models}\n`timescale 1ns/1ps\n")
    output.write("\n".join(primitives.values()) + "\n")
    for cell in sorted(used):
        model = cell_model(cell)
        if model is None:
            missing.append(cell)
        else:
            output.write(model + "\n")
if missing:
    stop(f"no kit model for {' '.join(missing)}")
print(f"wrote {cells} with {len(used)} cells")

# BENCH
buses = {}
for port in level["ports"]:
    fields = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port["name"])
    if not fields:
        stop(f"unexpected port name {port['name']}")
    base, bit = fields.group(1), int(fields.group(2) or 0)
    entry = buses.setdefault(base, {"direction": port["direction"], "width": 0, "bus": fields.group(2) is not None})
    entry["width"] = max(entry["width"], bit + 1)

clocks = sorted({chain["clock"] for chain in expected.values() if chain["clock"]})
chain_count = buses["scan_in"]["width"]
rng = random.Random(args.seed)
phases = []
for clock in clocks:
    members = [index for index, chain in expected.items() if chain["clock"] == clock]
    cycles = max(expected[index]["length"] for index in members) + EXTRA_CYCLES
    patterns = {index: "".join(rng.choice("01") for _ in range(cycles)) for index in members}
    pattern_file = work / f"pattern_{clock}.txt"
    with open(pattern_file, "w") as output:
        for cycle in range(cycles):
            output.write("".join(patterns[index][cycle] if index in patterns else "0"
                                 for index in reversed(range(chain_count))) + "\n")
    phases.append({"clock": clock, "members": members, "cycles": cycles, "patterns": patterns,
                   "file": pattern_file})


def declaration(kind, name, entry):
    width = f"[{entry['width'] - 1}:0] " if entry["bus"] else ""
    return f"  {kind} {width}{name};\n"


half = SHIFT_PERIOD_NS / 2
bench = work / "scan_bench.v"
with open(bench, "w") as output:
    output.write("// Generated by scripts/scan_shift_sim.py\n`timescale 1ns/1ps\nmodule scan_bench;\n")
    for name, entry in buses.items():
        output.write(declaration("reg" if entry["direction"] == "INPUT" else "wire", name, entry))
    output.write("  integer cycle;\n  integer log_file;\n")
    for number, phase in enumerate(phases):
        output.write(f"  reg [{chain_count - 1}:0] pattern_{number} [0:{phase['cycles'] - 1}];\n")
    connections = ",\n".join(f"    .{name}({name})" for name in buses)
    output.write(f"\n  {level['design']} dut (\n{connections}\n  );\n\n  initial begin\n")
    for name, entry in buses.items():
        if entry["direction"] != "INPUT" or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "scan_mode") or name.startswith("rst_") else "'0"
        output.write(f"    {name} = {value};\n")
    output.write(f"    scan_in = '0;\n    log_file = $fopen(\"shift.txt\");\n    #{half};\n")
    for number, phase in enumerate(phases):
        clock = phase["clock"]
        output.write(f"    $readmemb(\"{phase['file'].name}\", pattern_{number});\n"
                     f"    for (cycle = 0; cycle < {phase['cycles']}; cycle = cycle + 1) begin\n"
                     f"      scan_in = pattern_{number}[cycle];\n"
                     f"      #{half - 0.1};\n"
                     f"      $fdisplay(log_file, \"{clock} %0d %b\", cycle, scan_out);\n"
                     f"      #0.1 {clock} = 1'b1;\n"
                     f"      #{half} {clock} = 1'b0;\n"
                     f"    end\n")
    output.write("    $fdisplay(log_file, \"done\");\n    $fclose(log_file);\n    $finish;\n  end\nendmodule\n")

# SIMULATION
macros = [icarus_copy(CHECK, path, work) for path in args.macros]
run([iverilog, "-g2012", "-s", "scan_bench", "-o", "scan_bench.vvp", bench, cells, *macros,
     *[netlist.resolve() for netlist in netlists]], work / "compile.log")
run([vvp, "-n", "scan_bench.vvp"], work / "simulate.log")

observed = {(phase["clock"], index): [] for phase in phases for index in range(chain_count)}
lines = (work / "shift.txt").read_text().splitlines()
if not lines or lines[-1] != "done":
    stop("the shift log is incomplete")
for line in lines[:-1]:
    fields = re.fullmatch(r"(\w+) (\d+) ([01xz]+)", line)
    if not fields or len(fields.group(3)) != chain_count:
        stop(f"unparsed line in shift.txt: {line!r}")
    for index, value in enumerate(reversed(fields.group(3))):
        observed[(fields.group(1), index)].append(value)

# CHAINS
# A chain of n flops shows the pattern n cycles late on scan_out, inverted
# when it inverts. The first n values are the flops' start state.
INVERT = str.maketrans("01", "10")


def measure(seen, pattern):
    for length in range(len(seen) - MIN_WINDOW + 1):
        tail = seen[length:]
        if tail == pattern[:len(tail)]:
            return length, 0
        if tail == pattern[:len(tail)].translate(INVERT):
            return length, 1
    return None


def diagnose(seen, phase):
    known = [cycle for cycle, value in enumerate(seen) if value in "01"]
    if not known:
        return f"gives only X or Z in {len(seen)} shift cycles, so it is cut or longer than {len(seen)} flops"
    unknown = [cycle for cycle in range(known[0], len(seen)) if seen[cycle] in "xz"]
    if unknown:
        return f"gives {seen[unknown[0]].upper()} in shift cycle {unknown[0]} after known values"
    if len(set(seen[known[0]:])) == 1:
        return f"stuck at {seen[known[0]]} from shift cycle {known[0]}"
    for other, pattern in phase["patterns"].items():
        found = measure(seen, pattern)
        if found:
            return f"shows the pattern of scan_in[{other}] after {found[0]} flops"
    return f"shows no copy of its pattern at any length up to {len(seen) - MIN_WINDOW} flops"


for phase in phases:
    for index in phase["members"]:
        chain = expected[index]
        seen = "".join(observed[(phase["clock"], index)])
        label = f"chain {index} ({phase['clock']}, scan_in[{index}] to scan_out[{index}])"
        problems = list(chain["problems"])
        found = measure(seen, phase["patterns"][index])
        if found is None:
            problems.append(diagnose(seen, phase))
            measured = "no length"
        else:
            length, inverting = found
            measured = f"{length} flops, {'inverting' if inverting else 'not inverting'}"
            if length != chain["length"]:
                problems.append(f"{'shorter' if length < chain['length'] else 'longer'} than the "
                                f"{chain['length']} flops traced in the database")
            if inverting != chain["inverting"]:
                problems.append(f"{'inverts' if inverting else 'does not invert'}, unlike the traced chain")
        print(f"{'FAIL' if problems else 'PASS'} {label}: {measured} in {phase['cycles']} shift cycles, "
              f"traced {chain['length']} flops, inverting {chain['inverting']}")
        for problem in problems:
            print(f"  {problem}")
        if problems:
            failures.append(f"chain {index}")

for index, chain in expected.items():
    if chain["clock"] not in clocks:
        print(f"FAIL chain {index}: not simulated, {'; '.join(chain['problems'])}")
        failures.append(f"chain {index}")

print(f"{'FAIL' if failures else 'PASS'} scan shift of {level['design']}, {len(expected)} chains, "
      f"{len(failures)} failed{': ' + ', '.join(failures) if failures else ''}")
sys.exit(1 if failures else 0)
