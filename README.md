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

`sampler` after routing and finish (run `top-route-1`): the four
partitions in the corners of the upper part, the spine between them, the
guide macros beside the south partitions, and every port on the south edge.

**Status: not signed off.** Both levels have been taken from RTL to GDS
and through the full `signoff run`. Neither gives SIGNOFF PASS yet. The
misses are listed in `signoff/pending` and below.

## Targets and measured results

Figures are from the runs named in `runs/README.rst`, at commit 1bc2922,
unless a row names another source. Partition figures are from `route-4`.
Top figures are from `top-route-1`, which was placed and routed against the
partition views of `route-2`. SRAM timing rests on the kit's typical-only
fakeram views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, cycles (`TAPS` = 2) | at most 16 / `TAPS` + 22 = 30 | 29 | bench `workload` |
| hit throughput, pixels per 1000 cycles | at least 250 x `TAPS` = 500 | 500 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run` of both levels |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff run --only mutants` on `sampler` |
| line and branch coverage | 90% | passed | `signoff run` of both levels |
| `filter_part` setup at SS, extracted | 0 ps | +14.7 ps | `signoff run`, `route-4` |
| `filter_part` hold at FF, extracted | 0 ps | +3.9 ps | `signoff run`, `route-4` |
| `sampler` setup at SS, extracted | 0 ps | passed | `signoff run`, `top-route-1` |
| `sampler` hold at FF, extracted | 0 ps | -2.9 ps, 8 endpoints (pending) | `signoff run`, `top-route-1` |
| flat timing across the hierarchy | 0 ps in every mode and corner | setup +14.7 ps at SS; hold +10.5 ps at SS, -3.2 ps at FF with 26 endpoints (pending) | `make flat-timing` |
| slew | 227 ps | 239 ps at SS on 58 partition pins (pending); 2.97 ns on the top's `scan_mode` net (pending) | `signoff run` |
| `filter_part` cells | about 26,000 | 25,764 synthesized, 28,355 routed | `route-4` |
| `sampler` own cells | about 16,000 (limits: 32,000, bar 48,000) | 28,314 synthesized, 33,590 routed | `top-route-1` |
| whole design | about 120,000 cells, 36 macros | 147,010 cells, 36 macros | `make check-targets` |
| outlines (die, core) | square | 108 um and 105.84 um; 321.84 um and 319.68 um | `route-4`, `top-route-1` |
| start utilization | 54% partition, 52% top | 54.23%, 52.06% | outline records |
| SLVT share | at most 35% at each level | 26.5% partition, 19.7% top (routed); 35.2% partition at synthesis (pending) | `make check-targets` |
| channels between partitions | at most 12 um | 4.32 um | `make check-targets` |
| static IR drop | 0.5% partition, 2.0% top | passed at both levels | `signoff run` |
| power on the `workload` run | none stated | 24.6 mW a partition | `signoff run`, `route-4` |
| DRC, LVS | sign-off | partition passes both; top LVS fails on stale partition pins (pending) | `signoff run` |
| scan shift through every chain | every chain | 4 of 4 partition chains (648 and 649 flops), 6 of 6 top chains (1,402 to 4,382 flops) | `make scan-sim-filter_part`, `make scan-sim-sampler` |
| withdrawn 256x128 shape | in no netlist | none | `make check-withdrawn`, `make check-targets` |


## Sign-off

`signoff run signoff/filter_part.toml` on `route-4`: SIGNOFF FAIL with 27
checks passed and 2 failed, structure (15 unread origin inputs) and
electrical (58 pins over the slew limit). Both are listed in
`signoff/pending`, so the next run ends OPEN.

`signoff run signoff/sampler.toml` on `top-route-1`: SIGNOFF FAIL with 23
checks passed, DRC, routing, IR, power (125 mW), mutants and coverage among
them, and 6 failed: slack (hold -2.9 ps at 8 fill port registers),
electrical (the unbuffered `scan_mode` net), gatesim (a pixel queue
assertion at the first clock edge when the netlist's registers start at all
ones, cause not found), LVS (958 nets open at the partition pins, cause not
found), macros (the partition LEF's implant obstructions differ from the
top database's copy) and levels (the partition is not PASS). A rebuild of
the top against the `route-4` views (`top-route-3`) gave the same LVS and
LEF results in a partial `signoff run`, hold -3.1 ps at 2 endpoints and
the same `scan_mode` slew.

The project's own checks: `make flat-timing` fails on 26 hold endpoints at
FF (-3.2 ps), `make check-targets` fails only the partition's SLVT share at
synthesis, and `make xsim`, `make scan-sim-filter_part` and
`make scan-sim-sampler` pass.

RTL freeze is not declared. The sign-off runs call for two RTL changes
(review findings R15 and R16): the partition's origin ports are to be
narrowed to the bits it reads, and the constant column bit at `TAPS` = 2
removed.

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
with an empty HOME, at commit 0af9e2c, it passed its 13 steps in about 15
minutes on this machine:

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

- The misses in `signoff/pending`, each with its figure and cause.
- The top's hold at the fill port registers and the guide macros' inputs
  misses by up to 2.9 ps after extraction. A hold margin of 20 ps at global
  route took in nearly every scan input and was stopped (`runs/top_route.rst`).
- The top's `scan_mode` net is not buffered, because `func.sdc` holds it
  constant and repair leaves constant nets alone.
- Two of the 30 mutants survive the bench, within the bar of 26 (review
  finding R14).
- The whole design has 147,010 cells against the estimate of about
  120,000. The top's own logic is about twice its estimate (review finding
  R13).
- The top's LVS opens at the partition pins and the LEF comparison are not
  understood yet.
