#!/usr/bin/env python3
"""Sweeps the fill FIFO unit bench over clock phases and head holds."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/fill_fifo.sv", "tb/fill_fifo_tb.sv"]
COMMON_PERIOD_PS = 5000
FULL_RATE = 1000
DEPTH = 8
GATED_HOLDS = (0, 1)  # holds that must take one beat every fill cycle
DEFINITION = ("round trip = R + 2 - S fill edges, S the beat's handshake edge, R the fill edge at which "
              "dut.rd_gray_fill first shows its entry released (R + 1 ready register, R + 2 the handshake "
              "that can reuse the entry); committed = dut.committed sampled at each fill edge of the window; "
              "acceptance = handshakes per 1000 fill cycles over 2048 fill cycles after a 16-cycle warm-up; "
              "stalls = fill edges with fill_valid high and no handshake from the first handshake on")

RESULT = re.compile(r"RESULT (.*)")
FIELD = re.compile(r"(\w+)=(-?\d+)")


def fail(message):
    print(f"FAIL fifo round trip: {message}")
    sys.exit(1)


def build(work, timeout):
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator is not on PATH")
    obj = work / "obj"
    command = [verilator, "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "fill_fifo_tb", "-Mdir", str(obj),
               "-o", "sim", *[str(ROOT / source) for source in SOURCES]]
    print("run:", " ".join(command))
    start = time.monotonic()
    log = work / "build.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"verilator ran past {timeout} s, see {log}")
    print(f"  {time.monotonic() - start:.1f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0 or not (obj / "sim").is_file():
        print(log.read_text()[-3000:])
        fail(f"verilator exited with {result.returncode}")
    return obj / "sim"


def run_case(sim, case, plusargs, timeout):
    hold, offset, shift = case
    command = [str(sim), f"+offset_ps={offset}", f"+hold={hold}", f"+tile_shift={shift}", *plusargs]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return case, command, None, f"ran past {timeout} s"
    return case, command, result.stdout + result.stderr, None


def parse(output):
    """The case's figures, its round-trip histogram and the bench's verdict."""
    fields, histogram, verdict, errors = None, {}, None, []
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            fields = {key: int(value) for key, value in FIELD.findall(match.group(1))}
        elif line.startswith("RT_HIST"):
            histogram = {int(a): int(b) for a, b in re.findall(r"(\d+):(\d+)", line)}
        elif line.startswith("BENCH "):
            verdict = line
        elif line.startswith("DATA ERROR"):
            errors.append(line)
    return fields, histogram, verdict, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default="build/fifo_round_trip")
    parser.add_argument("--holds", type=int, nargs="+", default=[0, 1, 2, 3, 4])
    parser.add_argument("--step-ps", type=int, default=25, help="offset step over the 5 ns common period")
    parser.add_argument("--shifts", type=int, nargs="+", default=[0, 1, 2, 3], help="tile shifts S")
    parser.add_argument("--plusargs", nargs="*", default=[], help="extra plusargs for every case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    for plusarg in args.plusargs:
        if not plusarg.startswith("+") or re.match(r"\+(offset_ps|hold|tile_shift)=", plusarg):
            fail(f"bad plusarg {plusarg!r}: offset, hold and tile shift come from the sweep")
    if 0 not in args.holds or 1 not in args.holds:
        fail("the sweep must hold H = 0 and H = 1, which are checked")

    start = time.monotonic()
    work = (ROOT / args.work) if not Path(args.work).is_absolute() else Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sim = build(work, args.timeout)

    offsets = list(range(0, COMMON_PERIOD_PS, args.step_ps))
    cases = [(hold, offset, shift) for hold in args.holds for offset in offsets for shift in args.shifts]
    print(f"cases: {len(cases)}, holds {args.holds}, offsets 0 to {offsets[-1]} ps in steps of {args.step_ps} ps, "
          f"tile shifts {args.shifts}, plusargs {' '.join(args.plusargs) or 'none'}")
    print(f"definitions: {DEFINITION}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: run_case(sim, case, args.plusargs, args.timeout), cases))

    failures = []
    results = {}
    with open(work / "cases.log", "w") as log:
        for case, command, output, problem in outcomes:
            hold, offset, shift = case
            name = f"H={hold} offset {offset} ps shift {shift}"
            log.write(f"### {' '.join(command)}\n{output or problem}\n")
            if problem:
                failures.append(f"{name}: {problem}")
                continue
            fields, histogram, verdict, errors = parse(output)
            if fields is None or verdict is None:
                failures.append(f"{name}: no result, see {work / 'cases.log'}")
                continue
            if verdict != "BENCH DONE":
                failures.append(f"{name}: {verdict}")
            if fields["data_errors"] or errors:
                failures.append(f"{name}: data check failed, {errors[:1]}")
            results[case] = fields
            hist = " ".join(f"{k}:{v}" for k, v in sorted(histogram.items()))
            phase = (f"{fields['beat0_phase_min']}" if fields["beat0_phase_min"] == fields["beat0_phase_max"]
                     else f"{fields['beat0_phase_min']}-{fields['beat0_phase_max']}")
            print(f"CASE H={hold} offset_ps={offset} shift={shift} accepted_per_kcycle={fields['per_kcycle']} "
                  f"stalls={fields['stalls']} committed_max={fields['committed_max']} round_trip_max={fields['rt_max']} "
                  f"round_trip_min={fields['rt_min']} round_trip_max_tile_beat={fields['rt_max_beat']} beat0_round_trip_max={fields['rt_beat0_max']} "
                  f"beat0_phase_ps={phase} round_trips {hist}")

    # SUMMARY
    # The worst case of a hold is its lowest acceptance, then its longest
    # round trip. A beat-0 phase counts as reached when every beat 0 of a run
    # met the clocks at that phase.
    print()
    print(f"{'H':>2} {'worst offset ps':>15} {'shift':>5} {'lowest acceptance':>17} {'max round trip':>14} "
          f"{'cases at it':>11} {'max committed':>13} {'stalls':>6} {'cases at full rate':>18} {'beat-0 phases':>13}")
    figures = {}
    full_rate_holds = []
    phase_count = 2 * 500 // args.step_ps
    for hold in args.holds:
        rows = [(key, fields) for key, fields in results.items() if key[0] == hold]
        if not rows:
            continue
        (_, worst_offset, worst_shift), worst = min(
            rows, key=lambda row: (row[1]["per_kcycle"], -row[1]["stalls"], -row[1]["rt_max"], row[0]))
        longest = max(fields["rt_max"] for _, fields in rows)
        committed = max(fields["committed_max"] for _, fields in rows)
        at_longest = sum(fields["rt_max"] == longest for _, fields in rows)
        full = sum(fields["per_kcycle"] >= FULL_RATE and fields["stalls"] == 0 for _, fields in rows)
        stalls = sum(fields["stalls"] for _, fields in rows)
        phases = {fields["beat0_phase_min"] for _, fields in rows
                  if fields["beat0_phase_min"] == fields["beat0_phase_max"]}
        total = len(offsets) * len(args.shifts)
        print(f"{hold:>2} {worst_offset:>15} {worst_shift:>5} {worst['per_kcycle']:>17} {longest:>14} "
              f"{at_longest:>11} {committed:>13} {stalls:>6} {full:>9} of {total:<5} {len(phases):>6} of {phase_count}")
        figures[hold] = (worst["per_kcycle"], longest, committed)
        if full == total and len(rows) == total:
            full_rate_holds.append(hold)
            if len(phases) < phase_count:
                failures.append(f"H={hold}: the sweep reached {len(phases)} of {phase_count} beat-0 phases")
        if hold in GATED_HOLDS and worst["per_kcycle"] < FULL_RATE:
            failures.append(f"H={hold} accepts {worst['per_kcycle']} beats per 1000 fill cycles at offset "
                            f"{worst_offset} ps, shift {worst_shift}, below {FULL_RATE}")
        if hold in GATED_HOLDS and stalls:
            (_, offset, shift), fields = max(rows, key=lambda row: (row[1]["stalls"], -row[0][1]))
            failures.append(f"H={hold} stalls {stalls} times over the sweep, {fields['stalls']} at offset "
                            f"{offset} ps, shift {shift}")
    print()

    # The largest H up to which every hold of the sweep takes a beat every
    # fill cycle. The entries a hold needs are its largest committed count
    # plus one, since ready_q stays high only while committed <= DEPTH - 1,
    # and the margin is what the eight entries leave.
    at_full_rate = None
    for hold in sorted(args.holds):
        if hold not in full_rate_holds:
            break
        at_full_rate = hold
    for hold in args.holds:
        if hold not in figures:
            continue
        prefix = "fifo" if hold == 0 else f"fifo_hold{hold}"
        lowest, longest, committed = figures[hold]
        if hold:
            print(f"FIGURE {prefix}_accepted_per_kcycle_min {lowest}")
        print(f"FIGURE {prefix}_round_trip_max_fill_cycles {longest}")
        print(f"FIGURE {prefix}_committed_max {committed}")
        if hold in full_rate_holds:
            print(f"FIGURE {prefix}_entries_needed {committed + 1}")
            print(f"FIGURE {prefix}_depth_margin_entries {DEPTH - committed - 1}")
    if at_full_rate is not None:
        note = "" if at_full_rate < max(args.holds) else " (the sweep's largest hold; larger ones not run)"
        print(f"FIGURE fifo_hold_cycles_at_full_rate {at_full_rate}{note}")
    print(f"time: {time.monotonic() - start:.1f} s for {len(cases)} cases, log {work / 'cases.log'}")
    if len(results) != len(cases):
        failures.append(f"{len(cases) - len(results)} of {len(cases)} cases gave no result")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL fifo round trip: {failure}")
        if len(failures) > 20:
            print(f"FAIL fifo round trip: {len(failures) - 20} more failures")
        sys.exit(1)
    print("PASS fifo round trip: H = 0 and H = 1 take one beat every fill cycle in every case, "
          "all data checks pass")


if __name__ == "__main__":
    main()
