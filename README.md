# Elecampane-TU sampler

The sampler is the bilateral upsampling stage of a mobile GPU texture unit.
A request carries a quad of four full-resolution pixel coordinates. The top
level `sampler` scales each coordinate to the low-resolution surface, finds
the 4x4 footprint and its phase, reads the guide value of each pixel from
its guide cache of four `fakeram_256x64` macros and sends one pixel to each
of four hardened `filter_part` partitions. Each partition reads one
footprint row at a time from its tap cache of eight `fakeram7_128x64`
macros, weights every tap by a spatial weight times a range weight, and
normalizes the sums through a reciprocal. The design targets ASAP7 at
1.0 GHz at the SS corner (0.63 V, 100 C) and holds 36 macros.

![sampler after routing](runs/sampler_routed.png)

`sampler` after routing and finish (run `top-route-8`): the four partitions in
the corners of the upper part, the spine between them, the guide macros
beside the south partitions, and every port on the south edge.

**Status: both levels SIGNOFF PASS, flat timing passes.** `filter_part` on
`route-7` (commit 2d6d4c4) and `sampler` on `top-route-8` (commit af905a0)
end SIGNOFF PASS in the full `signoff run`, `signoff/pending` is empty, and
the project's flat timing across the hierarchy passes in every mode and
corner on `route-7` with `top-route-8`.

RTL freeze: commit a999dce (see the specification, `doc/plan.rst`, section
RTL freeze). From then on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and measured results

Partition figures are from run `route-7` and its `signoff run` (commit
2d6d4c4); top figures from `top-route-8` (commit af905a0). Runs are described in
`runs/README.rst`. SRAM timing rests on the kit's typical-only fakeram
views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, cycles (`TAPS` = 2) | at most 16 / `TAPS` + 22 = 30 | 29 | bench `workload` |
| hit throughput, pixels per 1000 cycles | at least 250 x `TAPS` = 500 | 500 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run` |
| mutants caught | bars of the locked limits | 29 of 30 and 8 of 8 (partition); 29 of 30 and 20 of 20 (top) | `signoff run` |
| line and branch coverage | 90% | 99.4% and 99.1% (partition); 99.8% and 99.7% (top) | `signoff run` |
| `filter_part` setup at SS, extracted | 0 ps | +10.2 ps | `signoff run`, `route-7` |
| `filter_part` hold at FF, extracted | 0 ps | +5.2 ps | `signoff run`, `route-7` |
| `sampler` setup at SS, extracted | 0 ps | +30.6 ps | `signoff run`, `top-route-8` |
| `sampler` hold at FF, extracted | 0 ps | +3.1 ps | `signoff run`, `top-route-8` |
| flat timing across the hierarchy | 0 ps in every mode and corner | setup +22.3 ps at SS, hold +3.1 ps at FF, in func and shift (`route-7` with `top-route-8`; `top-route-7` failed hold by 8.7 ps) | `make flat-timing` |
| slew | 227 ps | no pin over at either level | `signoff run` |
| clock slew at TT | 60 ps | partition pass; 52.8 ps top | `signoff run` |
| `filter_part` cells | about 26,000 | 24,805 synthesized, 26,891 placed and routed | `route-7` |
| `sampler` own cells | about 16,000 (limits: 32,000, bar 48,000) | 27,953 synthesized, 35,329 placed and routed | `top-route-8` |
| whole design | about 120,000 cells, 36 macros | 142,893 cells (4 x 26,891 and 35,329) and 36 macros | `make check-targets`, `top-route-8` |
| outlines (die, core) | square | 107.46 um and 105.3 um; 320.22 um and 318.06 um | outline records at freeze |
| start utilization | 54% partition, 52% top | 54.0%, 52.08% | outline records |
| SLVT share | at most 35% at each level | 34.2% and 28.1% at synthesis; 26.4% partition, 18.4% top routed | `make check-targets` |
| channels between partitions | at most 12 um | 4.476 um | `make check-targets` |
| static IR drop | 0.5% partition, 2.0% top | 0.238% VSS, 0.215% VDD partition; 1.32% VSS, 0.94% VDD top | `signoff run` |
| power on the `workload` run | none stated | 24.56 mW a partition; 124.6 mW for the whole design, the partitions at their own runs' figure | `signoff run` |
| DRC, LVS | sign-off | pass at the partition; pass at the top (0 router violations, DRC and LVS clean) | `signoff run` |
| scan shift through every chain | every chain | 4 of 4 partition chains on `route-7` (648 and 649 flops); 6 of 6 top chains on `top-route-8` (1,402 to 4,269 flops) | `make scan-sim-filter_part`, `make scan-sim-sampler` |
| withdrawn 256x128 shape | in no netlist | none | `make check-withdrawn`, `make check-targets` |

## Sign-off

`signoff run signoff/filter_part.toml` on `route-7` (commit 2d6d4c4):
SIGNOFF PASS with 27 checks passed. IR is 0.238% (1.67 mV) on VSS and
0.215% on VDD, since the grid now feeds the rows beside the east tap
macro stack from both ends (`route-6` dropped 0.557% there). Setup +10.2 ps
at SS, hold +5.2 ps at FF, 24.56 mW, DRC and LVS clean, mutants 29 of 30,
coverage 99.4% of lines and 99.1% of branches (`runs/partition_route.rst`).

`signoff run signoff/sampler.toml` on `top-route-8` (commit af905a0):
SIGNOFF PASS with 29 checks passed: setup +30.6 ps at SS and hold +3.1 ps
at FF in both modes, clocks (52.8 ps of clock slew at TT), DRC, LVS,
equivalence, every gate-level run, power (124.65 mW on the `workload`
run), IR (1.32% on VSS, 0.94% on VDD at the bump sites), mutants (29 of 30
and 20 of 20), coverage (99.8% of lines, 99.7% of branches) and `levels`,
which reads the partition's PASS. `top-route-7` (commit dd17ec3) had also
ended SIGNOFF PASS, but flat timing failed on it.

`make flat-timing` on `route-7` with `top-route-8` passes in both modes
at SS (setup +22.3 ps, hold +19.6 ps) and FF (hold +3.1 ps, top to
partition +7.6 ps). On `top-route-7` it had failed hold at FF by 8.7 ps on
52 paths from the top into the partitions, which the top's own analysis
with the views had at up to +23.8 ps: one top buffer drove two partition
clock pins with a 133 ps edge, and the scalar views assume a sharp one.
Each partition clock pin now has a buffer of its own beside it
(`runs/top_route.rst`). `make check-targets` passes on `route-7` with
`top-route-8` (142,893 cells and 36 macros). The scan shift simulation
passes 4 of 4 partition chains on `route-7` and 6 of 6 top chains on
`top-route-8`. `make xsim`
passed at the previous records and was not run again.

Every release run also plants a fault for each of these checks, from the
`[[fault]]` entries of both sign-off configurations and the scripts and
patches in `tests/faults/`, and the check must fail on it with its own
failure line. The floorplan and scan check gets a scan chain cut at its
middle flop in the routed database (chain 0 of the partition, chain 4 of the
top), and the scan shift simulation the same cut in the partition. The
four-state simulation runs with the request port's skid buffer count left
without reset. Flat timing, in `func` at SS, runs once with the partition's
SPEF cut to its first net and once with the core clock cut to 900 ps.
`make check-targets` gets `u_part2` moved 10.8 um south, a 15.3 um channel,
and `make check-withdrawn` a partition netlist whose first tap macro is a
`fakeram_256x128`. All eight were caught, in 99 s for the partition and
254 s for the top with `-j 4`. Since `signoff run` refuses `--only` with
`--release`, that run used `--only faults` with the `release` keys dropped,
and `--only faults` alone plants only the reset and withdrawn-shape faults.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the Python reference model, its cycle model and the case generator |
| `tests/cases/` | generated bench cases (`python3 model/gen_cases.py`) |
| `tb/` | the self-checking testbench and the simulation models of the macros |
| `flow/` | OpenROAD-flow-scripts settings, hooks and constraints of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and Python 3. Only the ASAP7 kit of the flow is
used. The flow builds a run-time copy of the ASAP7 platform under
`build/platform` from which the withdrawn `fakeram_256x128` is removed.

## Use

The test command is `bash .ci/run`, which runs `make ci`. In a fresh clone
with an empty HOME, at commit 2d6d4c4, it passed its 13 steps in 876 s on
this machine:

- the model's unit tests and a check that the cases are current,
- `signoff run signoff/sampler.toml --only lock,design,bench,mutants,coverage`,
- the four-state reset simulation (`make xsim`),
- `signoff run signoff/filter_part.toml --only lock,design`,
- the macro power views, the partition flow through global placement, its
  early sign-off, the project's floorplan and scan check and the scan shift
  simulation on that database,
- the top's synthesis and its early sign-off, and the check that no netlist
  names the withdrawn shape.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the
timing ECO, writes the hand-off views (`make handoff`, into
`build/handoff`), runs `signoff run` on the partition and then on the top,
and runs the project's checks (`scripts/signoff.sh`). It takes a few hours.
`build/` may be a link to a cache folder, and every stage is redone when
its inputs' content changes.

## Open items

- The top's mutant check on `top-route-7` left two survivors. The `lag`
  run now holds results back while a tile replaces one that no held pass
  reads, which catches the first (`rtl/issue_unit.sv:458`, a busy-slot
  bit of partition 3 stuck at 1): 29 of 30 and 20 of 20 on `top-route-8`.
  The partition's full run has not been repeated with this bench. The other, the lost reset of `read_odd_address`
  at `rtl/row_sequencer.sv:181`, cannot be seen at the sampler's ports
  (notes "Testbench cases", section "Reset values that no read sees").
- One of the 30 mutants drawn on the partition survives the bench: the
  nearest-tap choice at `rtl/row_sequencer.sv:77` (also the two lines that
  coverage misses). That branch is taken only for a tap mask that no
  request at the sampler's ports makes (notes "Testbench cases", section
  "Footprints that no request makes"), so only a bench on the partition's
  own ports could test it, and none is written. One more drawn mutant
  changes a register in a way that was proved equivalent.
- The whole design has 142,893 cells (4 x 26,891 and 35,329) and 36 macros against the estimate of about 120,000.
  The top's own logic is about twice its estimate (review finding R13).
- The timing ECO's session reads a worst setup slack near -1 ns after its
  hold swaps while every path group's worst path meets; the same swaps in
  a fresh session read the true figure, and the final report is the one
  that counts (`runs/top_route.rst`). Its setup and hold loops repeat one
  pattern, which a shared procedure could serve.
