import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def stop(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def read(check, path):
    path = Path(path)
    if not path.is_file():
        stop(check, f"missing input {path}")
    print(f"read: {path}")
    return path


def run(check, command, log, cwd, timeout):
    print("run:", " ".join(str(part) for part in command))
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(check, f"{command[0]} ran past {timeout} s, see {log}")
    print(f"  {time.monotonic() - start:.1f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        stop(check, f"{command[0]} exited with {result.returncode}")


def simulator(check):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not (iverilog and vvp):
        stop(check, "iverilog and vvp must be on PATH")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.search(r"version (\d+)", version[0] if version else "")
    if not match or int(match.group(1)) < 13:
        stop(check, f"{iverilog} is not Icarus Verilog 13 or later: {version[:1]}")
    print(f"tools: {iverilog} ({version[0]})")
    return iverilog, vvp


# ICARUS COPIES
# Icarus 13 rejects a struct member selected with a loop variable
# (entry.tile_step_x[i]). Such loops are unrolled in the copy, each pass a
# block with the loop variable as a localparam, which keeps the meaning.
LOOP = re.compile(r"^([ \t]*)for \(int (\w+) = (\d+); \2 < (\d+); \2\+\+\) begin\n", re.M)
KEYWORD = re.compile(r"\b(begin|end)\b")


def unroll(check, text, name):
    position = 0
    while True:
        loop = LOOP.search(text, position)
        if loop is None:
            return text
        indent, variable, first, last = loop.group(1), loop.group(2), int(loop.group(3)), int(loop.group(4))
        line = text.count("\n", 0, loop.start()) + 1
        depth, cursor = 1, loop.end()
        while depth:
            keyword = KEYWORD.search(text, cursor)
            if keyword is None:
                stop(check, f"{name}: no end for the loop at line {line}")
            depth += 1 if keyword.group(1) == "begin" else -1
            cursor = keyword.end()
        body = text[loop.end():keyword.start()]
        if not re.search(rf"\.\w+\s*\[[^\]\n]*\b{variable}\b", body):
            position = loop.end()
            continue
        print(f"copy: unrolled {name}:{line}, for {variable} = {first} to {last - 1}, a struct member indexed by it")
        passes = [f"begin\n{indent}  localparam int {variable} = {value};\n{body}end" for value in range(first, last)]
        text = text[:loop.start()] + indent + f"\n{indent}".join(passes) + text[keyword.end():]
        position = loop.start()


# Icarus 13 cannot assign to a package variable through its scope name
# (pkg::count++). A module of the file that names such a variable imports
# the package in the copy and uses the plain name.
def import_packages(text, name):
    packages = re.findall(r"^package (\w+);", text, re.M)

    def imported(module):
        body = module.group(0)
        for package in packages:
            if f"{package}::" in body:
                body = re.sub(rf"\b{package}::(\w+)", r"\1", body)
                body = re.sub(r"\);\n", f");\n  import {package}::*;\n", body, count=1)
                print(f"copy: {name} imports {package} into its module")
        return body

    return re.sub(r"^module\b.*?^endmodule", imported, text, flags=re.M | re.S)


def icarus_copy(check, source, folder):
    copy = Path(folder) / Path(source).name
    text = read(check, source).read_text()
    copy.write_text(import_packages(unroll(check, text, copy.name), copy.name))
    return copy.resolve()
