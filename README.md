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

`sampler` after routing and finish (run `top-route-6`): the four partitions in
the corners of the upper part, the spine between them, the guide macros
beside the south partitions, and every port on the south edge.

**Status: not signed off.** Both levels have been taken from the frozen
RTL to GDS and through the full `signoff run`. `filter_part` ends SIGNOFF
OPEN: every check passes but static IR drop on one VSS rail, which is
pending. `sampler` on `top-route-6` ends SIGNOFF OPEN: every check of its own passes, and `levels` is open only because the partition's run is OPEN. The misses are listed in `signoff/pending` and below.

RTL freeze: commit a999dce (see the specification, `doc/plan.rst`, section
RTL freeze). From then on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and measured results

Partition figures are from run `route-6` and its `signoff run` (commit
fce5ba7); top figures from `top-route-6` (commit 2bf591a). Runs are described in
`runs/README.rst`. SRAM timing rests on the kit's typical-only fakeram
views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| hit latency, cycles (`TAPS` = 2) | at most 16 / `TAPS` + 22 = 30 | 29 | bench `workload` |
| hit throughput, pixels per 1000 cycles | at least 250 x `TAPS` = 500 | 500 | bench `workload` |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run` |
| mutants caught | bars of the locked limits | 26 of 30 (partition); 28 of 30 and 20 of 20 (top) | `signoff run` |
| line and branch coverage | 90% | 99.4% and 99.1% (partition); 99.8% and 99.7% (top) | `signoff run` |
| `filter_part` setup at SS, extracted | 0 ps | +9.8 ps | `signoff run`, `route-6` |
| `filter_part` hold at FF, extracted | 0 ps | +5.5 ps | `signoff run`, `route-6` |
| `sampler` setup at SS, extracted | 0 ps | +23.0 ps | `signoff run`, `top-route-6` |
| `sampler` hold at FF, extracted | 0 ps | +2.8 ps | `signoff run`, `top-route-6` |
| flat timing across the hierarchy | 0 ps in every mode and corner | setup +22.7 ps at SS, hold +2.8 ps at FF, in func and shift (`route-6` with `top-route-6`) | `make flat-timing` |
| slew | 227 ps | no pin over at either level | `signoff run` |
| clock slew at TT | 60 ps | 55.4 ps partition; 51.8 ps top | `signoff run` |
| `filter_part` cells | about 26,000 | 24,805 synthesized, 27,010 placed and routed | `route-6` |
| `sampler` own cells | about 16,000 (limits: 32,000, bar 48,000) | 27,953 synthesized, 35,529 placed and routed | `top-route-6` |
| whole design | about 120,000 cells, 36 macros | 143,573 cells (4 x 27,010 and 35,533) and 36 macros | `make check-targets` |
| outlines (die, core) | square | 107.46 um and 105.3 um; 320.22 um and 318.06 um | outline records at freeze |
| start utilization | 54% partition, 52% top | 54.0%, 52.08% | outline records |
| SLVT share | at most 35% at each level | 34.2% and 28.1% at synthesis; 26.2% partition, 18.3% top routed | `make check-targets` |
| channels between partitions | at most 12 um | 4.476 um | `make check-targets` |
| static IR drop | 0.5% partition, 2.0% top | 0.557% partition (pending); 1.33% VSS, 0.94% VDD top | `signoff run` |
| power on the `workload` run | none stated | 24.67 mW a partition; 125.1 mW for the whole design, the partitions at their own runs' figure | `signoff run` |
| DRC, LVS | sign-off | pass at the partition; pass at the top (0 router violations, DRC and LVS clean) | `signoff run` |
| scan shift through every chain | every chain | 4 of 4 partition chains (648 and 649 flops); 6 of 6 top chains on `top-route-6` (1,402 to 4,269 flops) | `make scan-sim-filter_part`, `make scan-sim-sampler` |
| withdrawn 256x128 shape | in no netlist | none | `make check-withdrawn`, `make check-targets` |

## Sign-off

`signoff run signoff/filter_part.toml` on `route-6`: SIGNOFF OPEN with 26
checks passed. The one open item is IR: 0.557% (3.90 mV) on VSS against
the partition's 0.5%, on the rail at y = 97.2 um beside the east tap macro
stack. On `route-5` the rail just above that stack dropped 0.696%, since
the core straps stopped at the macro halo; the grid is now built with
shorter halos, and a strap or rail vias along the halo edges would cure
the rail that is left (`runs/partition_route.rst`).

`signoff run signoff/sampler.toml` on `top-route-6` (commit 2bf591a):
SIGNOFF OPEN with 28 checks passed: setup +23.0 ps at SS and hold +2.8 ps
at FF in both modes, electrical, clocks (51.8 ps of clock slew at TT),
DRC, LVS, routing, macros, equivalence to the synthesized netlist and to
the RTL, every gate-level run, power (125.1 mW for the whole design on the
`workload` run), IR (1.33% on VSS, 0.94% on VDD, at the bump sites),
crossings, mutants (28 of 30 and 20 of 20) and coverage (99.8% of lines,
99.7% of branches). The one open item is `levels`, since the partition's
own run is OPEN.

The run before it, `top-route-5`, failed equivalence, the gate-level runs,
power and IR on one fault: the scan stitch had reconnected a buffer that
global placement shared between the provisional end of chain 5 and the
fill FIFO's ready logic (review finding R21). On `top-route-4` the LVS
opens, LEF differences, gate-level assertion, hold and slew misses of
`top-route-1` were all gone (review findings R19 and R20), and one clock
pin read 60.4 ps of slew at TT against 60 ps, which the ECO's clock step
now mends (`runs/top_route.rst`).

The project's own checks: `make flat-timing` passes in both modes at SS
and FF (setup +22.7 ps, hold +2.8 ps, on `route-6` with `top-route-6`);
`make check-targets` passes every target, 143,573 cells and 36 macros
among them (on `route-6` with `top-route-5`, whose outline and cell count
`top-route-6` shares within 4 cells); `make xsim`,
`make scan-sim-filter_part` (4 of 4 chains on `route-6`) and
`make scan-sim-sampler` (6 of 6 chains on `top-route-6`) pass.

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
with an empty HOME, at commit c5db813, it passed its 13 steps in 907 s on
this machine (the next commit changed the scan stitch, which the partition
step uses, and was not run through CI alone):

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
- One of the 30 mutants drawn on the partition survives the bench: the
  nearest-tap choice at `rtl/row_sequencer.sv:77` (also the two lines that
  coverage misses). That branch is taken only for a tap mask that no
  request at the sampler's ports makes (notes "Testbench cases", section
  "Footprints that no request makes"), so only a bench on the partition's
  own ports could test it, and none is written. One more drawn mutant
  changes a register in a way that was proved equivalent.
- The whole design has 143,573 cells (4 x 27,010 and 35,533) and 36 macros against the estimate of about 120,000.
  The top's own logic is about twice its estimate (review finding R13).
- The timing ECO's session reads a worst setup slack near -1 ns after its
  hold swaps while every path group's worst path meets; the same swaps in
  a fresh session read the true figure, and the final report is the one
  that counts (`runs/top_route.rst`). Its setup and hold loops repeat one
  pattern, which a shared procedure could serve.
