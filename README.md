# Elecampane-TU sampler

The sampler is the bilateral upsampling stage of a mobile GPU texture unit.
A request carries a quad of four full-resolution pixel coordinates. The top
level `sampler` scales each coordinate to the low-resolution surface, finds
the 4x4 footprint and its phase, reads the guide value of each pixel from
its guide cache of four `fakeram_256x64` macros and sends one pixel to each
of four hardened `filter_part` partitions. Each partition reads one
footprint row at a time from its tap cache of eight `fakeram7_128x64`
macros, weights every tap by a spatial weight times a range weight, and
normalizes the sums through a reciprocal. The design is closed on ASAP7 at
1.0 GHz at the SS corner (0.63 V, 100 C) and holds 36 macros.

<img src="runs/sampler_routed.png" alt="sampler after routing" width="360">

`sampler` after routing in run `release-1`: the four partitions in the
corners of the upper part, the spine between them, the guide macros beside
the south partitions, and every port on the south edge.

## Status

Release 1.0 is run `release-1`: one `make signoff` from an empty build
folder at commit 6fd17e2, under the release bars (`runs/release.rst`).

- Closed: both levels end SIGNOFF PASS in `signoff run --release`
  (`filter_part` with 30 checks passed, `sampler` with 31), with the
  outline, hit latency and hit throughput goals met, nothing pending, and
  every fault of the project's own checks planted and caught. Flat timing
  across the hierarchy, check-targets, the four-state reset simulation, the
  scan shift simulation of every chain, the floorplan and scan check of
  both routed databases and the withdrawn-shape check pass.
- Open: the items at the end of this file. None of them fails a check or a
  locked limit, but the top's own logic is about twice its estimate.

Release 1.0 stands at commit 6fd17e2. Since then only the testbench, the
project's checks and the documents have changed. The RTL, constraints and
flow of both levels are as released, and so is every figure of the
physical design.

- The reset sweep of each reset run now covers the anchor beat's whole path
  through a fill FIFO of up to eight entries, from a fill period before its
  handshake (64 instants over the three runs, against 36). The `misses`
  run also measures fill acceptance in eight windows, into empty and into
  valid slots at four clock phases, and gives the lowest (594 beats per
  1,000 fill cycles, against 605 from one window). Run `bench-2`:
  `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels with mutants and coverage as in `release-1`.
- Flat timing now times the 4,096 registers behind the partitions' clock
  gates in `shift` as well, and fails on any unconstrained endpoint. Runs
  `flat-shift-1` and `flat-shift-2`: 0 unconstrained endpoints in both
  modes at SS and FF, every other figure as in `release-1`
  (`runs/flat_shift.rst`). A new fault, `scan_in[4]` without its input
  delay, makes it fail, and `signoff run --release` of the top at commit
  94dd7e7 on the `release-1` build ends SIGNOFF PASS with 31 checks and
  that fault caught among its six (run `signoff-top-2`).
- A trial FIFO of eight entries, simulated and synthesized in a scratch copy
  and not committed, passes every bench run with every fill window at
  1,000 and 48 reset instants (`tb/README.rst`), and would grow the top's
  die to 322.92 um with the flow's outline step as it stands (run
  `trial-fifo8-synth`). Review findings R10 to R12 list what release 1.1,
  which is to give the FIFO its depth, must change.

## Targets and measured results

Every figure is from run `release-1` (commit 6fd17e2), except where
another run is named. SRAM timing rests on
the kit's typical-only fakeram views, and the top's own timing on the
partitions' abstracts, so those figures are estimates. Flat timing reads
both netlists with their SPEF.

| target | limit | measured |
|---|---|---|
| hit latency, cycles (`TAPS` = 2) | at most 16 / `TAPS` + 22 = 30 | 29, as the model |
| hit throughput, pixels per 1,000 cycles | at least 250 x `TAPS` = 500 | 500, as the model |
| testbench | every run passes | every run at both levels, on RTL and both netlists |
| mutants caught, all and control | 85% and 70% | partition 29 of 30 and 20 of 20 (30 of 30 with its own-port bench); top 29 of 30 and 20 of 20 |
| line and branch coverage | 90% | partition 99.4% and 99.1% (100% with its own-port bench); top 99.8% and 99.7% |
| `filter_part` setup at SS, hold at FF | 0 ps | +10.2 ps, +5.2 ps |
| `sampler` setup at SS, hold at FF | 0 ps | +30.6 ps, +3.1 ps |
| flat timing across the hierarchy | 0 ps in both modes at SS and FF | setup +22.3 ps at SS, hold +3.1 ps at FF; 0 unconstrained endpoints in both modes (runs `flat-shift-1`, `flat-shift-2`) |
| slew, clock slew at TT | 227 ps, 60 ps | no pin over; 59.2 ps partition, 52.8 ps top |
| `filter_part` cells | about 26,000 | 24,805 synthesized, 26,891 routed |
| `sampler` own cells | about 16,000 | 27,953 synthesized, 35,329 routed |
| whole design | about 120,000 cells, 36 macros | 142,893 cells, 36 macros |
| die area at RTL freeze | at most 11,548 um2 and 102,541 um2 | 11,548 um2 (107.46 um square), 102,541 um2 (320.22 um square) |
| start utilization | 54% partition, 52% top | 54.0%, 52.08% |
| SLVT share | at most 35% at each level | 34.2% and 28.1% synthesized; 26.4% and 18.4% routed |
| plain channels between partitions | at most 12 um | 4.476 um |
| static IR drop | 0.5% partition, 2.0% top | 0.238% VSS and 0.215% VDD; 1.32% VSS and 0.94% VDD |
| power on the `workload` run, TT | none stated | 24.56 mW a partition, 124.7 mW in all |
| DRC, LVS | sign-off | clean at both levels |
| scan shift through every chain | every chain | 4 of 4 partition chains, 6 of 6 top chains |
| withdrawn 256x128 shape | in no netlist | none |
| fill port acceptance, `fill_valid` held high | none stated | 594 beats per 1,000 `clk_fill` cycles, the lowest of eight windows (run `bench-2`); 432 pixels per 1,000 cycles on a miss-heavy stream |

## Sign-off and the project's checks

`make signoff` rebuilds both levels from a clean checkout to GDS with the
timing ECO, writes the hand-off views (`make handoff`, into
`build/handoff`, listed in `doc/integration.rst`), runs
`signoff run --release` on the partition and then on the top, and then the
project's own checks (`scripts/signoff.sh`). `RELEASE=0` gives a working
run without the release bars. `build/` may be a link to a cache folder, and
every stage is redone when its inputs' content changes.

The project's own checks cover what the sign-off command does not measure:
flat timing across the hierarchy in both modes at SS and FF
(`make flat-timing`), the design targets (`make check-targets`), the
four-state reset simulation in Icarus (`make xsim`), the scan shift
simulation of every chain at both levels (`make scan-sim-filter_part`,
`make scan-sim-sampler`), the floorplan and scan check
(`make check-floorplan-filter_part`, `make check-floorplan-sampler`) and
the check that no netlist names the withdrawn 256x128 shape
(`make check-withdrawn`). Each is planted with a fault in every release
run, from the `[[fault]]` entries of both sign-off configurations and the
scripts and patches in `tests/faults/`, and must fail on it with its own
failure line:

| check | fault |
|---|---|
| floorplan and scan check | a scan chain cut at its middle flop in the routed database (chain 0 of the partition, chain 4 of the top) |
| scan shift simulation | the same cut in the partition |
| four-state reset simulation | the request port's skid buffer count left without reset |
| flat timing, `func` at SS | the partition's SPEF cut to its first net, and the core clock cut to 900 ps |
| flat timing, `shift` at SS | `scan_in[4]` without its input delay, which leaves the first register of chain 4 unconstrained |
| check-targets | `u_part2` moved 10.8 um south, a 15.3 um channel |
| withdrawn-shape check | a partition netlist whose first tap macro is a `fakeram_256x128` |

## Use

The test command is `bash .ci/run`, which runs `make ci`. In a fresh clone
with an empty HOME, at commit 94dd7e7, it passed its 13 steps in 861 s on
this machine:

- the model's unit tests and a check that the cases are current,
- `signoff run --only lock,design,bench,mutants,coverage` on the top and
  on the partition, whose own-port bench counts there,
- the four-state reset simulation (`make xsim`),
- the macro power views, the partition flow through global placement, its
  early sign-off, the floorplan and scan check and the scan shift
  simulation on that database,
- the top's synthesis and its early sign-off, and the withdrawn-shape
  check.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and Python 3. Only the ASAP7 kit of the flow is
used. The flow builds a run-time copy of the ASAP7 platform under
`build/platform` from which the withdrawn `fakeram_256x128` is removed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the Python reference model, its cycle model and the case generator |
| `tests/cases/` | generated bench cases (`model/gen_cases.py`, `tests/cases/part_cases.py`) |
| `tests/faults/` | the faults planted in the project's own checks |
| `tb/` | the sampler's testbench, the partition's own-port bench and the macros' simulation models |
| `flow/` | OpenROAD-flow-scripts settings, hooks and constraints of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | the run table, run records and layout pictures |

## Open items

- The lost reset of `read_odd_address` (`rtl/row_sequencer.sv:181`) is the
  top's one surviving mutant. Its reset value is used only while no row read
  is valid, and neither level's ports show it (notes "Testbench cases",
  section "Surviving mutants").
- The partition's own-port bench catches the nearest-tap mutant at
  `rtl/row_sequencer.sv:77`, but under the release bars only a level's own
  bench counts, so that mutant is the partition's survivor there, and its
  two lines are the only ones not covered.
- The whole design has 142,893 cells against the estimate of about
  120,000, since the top's own logic is about twice its estimate (review
  finding R16). The locked cell limits (52,000 for the partition and 32,000
  for the top) are twice the requirements' estimates of each level.
- The four-entry fill FIFO takes 594 to 611 beats per 1,000 fill cycles,
  because an entry is free again only after a 6 or 7 cycle pointer round
  trip. Eight entries would take one a cycle. The RTL of release 1.0 is
  frozen, so this stands as a measured figure in `doc/integration.rst`,
  without a bound, until release 1.1.
- The reset sweep reaches the end of the anchor's round trip only for a
  fill FIFO of up to eight entries, the number of beats behind the anchor
  that the case files give.
- The reset sweep moves the reset instant in steps of one core cycle, each
  a quarter cycle after a core edge, so a reset close to a clock edge is
  not simulated (`tb/README.rst`).
- SRAM timing rests on the kit's typical-only fakeram views, and macro
  power is the stated 1.5 mW and 2.5 mW, so those figures are estimates.
  The kit has no LVS deck, so sign-off traces the GDS's metal to the cells'
  pins, and its DRC deck runs on a drawn share of the die's windows.
