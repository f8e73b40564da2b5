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

`sampler` after routing in run `release-1.1`: the four partitions in the
corners of the upper part, the spine between them, the guide macros beside
the south partitions, and every port on the south edge.

## Status

Release 1.1 is run `release-1.1`: one `make signoff` from an empty build
folder at commit 42e0ec7, under the release bars (`runs/release_1_1.rst`).
The previous release, 1.0, is run `release-1` at commit 6fd17e2
(`runs/release.rst`) and stays buildable from that commit.

- Closed: both levels end SIGNOFF PASS in `signoff run --release`
  (`filter_part` with 30 checks passed, `sampler` with 31), with the
  outline, hit latency, hit throughput and fill rate goals met, nothing
  pending, the locked testbench unchanged, and every fault planted and
  caught (7 of 7 at the top, 3 of 3 at the partition). Flat timing across
  the hierarchy, check-targets, the four-state reset simulation, the fill
  FIFO's unit bench, the scan shift simulation of every chain, the
  floorplan and scan check of both routed databases and the
  withdrawn-shape check pass (`scripts/signoff.sh`: 11 passed, 0 failed).
- Open: the items at the end of this file. None of them fails a check or a
  locked limit.

Release 1.1 gives the fill FIFO the depth that its round trip needs, and
changes only the top:

- The FIFO has eight entries of 279 bits with 4-bit Gray pointers, each
  entry written through its own clock gate, and a prefetch head register
  that frees an entry at its copy. The fill port takes 1,000 beats per
  1,000 fill cycles in every one of the eight windows of the `misses` run
  (594 in release 1.0), and the miss-heavy stream gives 456 pixels per
  1,000 cycles (432). Hit latency (29 cycles) and hit throughput (500) are
  unchanged. The derivation is in the specification, section Fill FIFO
  depth.
- Both outlines are fixed in the flow at their frozen values. The top
  starts at 52.33% of its 318.06 um core, with the same die, pins, bumps,
  grid and macro places. The partition's RTL, constraints, flow and
  database are those of release 1.0.
- The FIFO's unit bench (`make fifo-round-trip`) measures its round trip
  over 200 clock offsets: at most 7 fill cycles, with one entry to spare,
  and 8 behind a beat 0 held one core cycle, with none to spare.

## Targets and measured results

Every figure is from run `release-1.1` (commit 42e0ec7), except where
another run is named. The release 1.0 figure follows in parentheses where it
moved. SRAM timing rests on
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
| `sampler` setup at SS, hold at FF | 0 ps | +23.7 ps, +5.0 ps (+30.6 ps, +3.1 ps) |
| flat timing across the hierarchy | 0 ps in both modes at SS and FF | setup +22.3 ps at SS, hold +5.0 ps at FF (+3.1 ps); 0 unconstrained endpoints in both modes |
| slew, clock slew at TT | 227 ps, 60 ps | no pin over; 59.2 ps partition, 47.0 ps top (52.8 ps) |
| `filter_part` cells | about 26,000 | 24,805 synthesized, 26,891 routed |
| `sampler` own cells | about 16,000 | 27,105 synthesized, 36,960 routed (27,953 and 35,329) |
| whole design | about 120,000 cells, 36 macros | 144,524 cells, 36 macros (142,893) |
| die area at RTL freeze | at most 11,548 um2 and 102,541 um2 | 11,548 um2 (107.46 um square), 102,541 um2 (320.22 um square) |
| start utilization | 54% partition, 52% top, frozen with the outlines | 54.0%, 52.33% of the fixed core (52.08%) |
| SLVT share | at most 35% at each level | 34.2% and 24.5% synthesized; 26.4% and 14.8% routed |
| plain channels between partitions | at most 12 um | 4.476 um |
| static IR drop | 0.5% partition, 2.0% top | 0.238% VSS and 0.215% VDD; 1.32% VSS and 0.93% VDD |
| power on the `workload` run, TT | none stated | 24.56 mW a partition, 122.6 mW in all (124.7 mW) |
| DRC, LVS | sign-off | clean at both levels |
| scan shift through every chain | every chain | 4 of 4 partition chains, 6 of 6 top chains; top chains 0 to 3 of 2,592 to 2,596 flops through the partitions, chain 4 (core) 4,583 (4,269), chain 5 (fill) 2,520 (1,402) |
| withdrawn 256x128 shape | in no netlist | none |
| fill port acceptance, `fill_valid` held high | goal of release 1.1: at least 990 beats per 1,000 `clk_fill` cycles in the lowest of eight windows | 1,000 in every window (594) |
| pixel rate of a miss-heavy stream | goal of release 1.1: at least 450 per 1,000 cycles | 456 (432) |
| fill FIFO round trip, `make fifo-round-trip` | one beat a fill cycle with beat 0 held one core cycle | at most 7 fill cycles, 8 behind a held beat 0; full rate up to a hold of two core cycles |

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
four-state reset simulation in Icarus (`make xsim`), the fill FIFO's unit
bench in Verilator (`make fifo-round-trip`), the scan shift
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
| fill FIFO unit bench | a FIFO that raises `fill_ready` only while six entries are committed, so that seven of eight are usable |
| flat timing, `func` at SS | the partition's SPEF cut to its first net, and the core clock cut to 900 ps |
| flat timing, `shift` at SS | `scan_in[4]` without its input delay, which leaves the first register of chain 4 unconstrained |
| check-targets | `u_part2` moved 10.8 um south, a 15.3 um channel |
| withdrawn-shape check | a partition netlist whose first tap macro is a `fakeram_256x128` |

## Use

The test command is `bash .ci/run`, which runs `make ci`. In a fresh clone
with an empty HOME, at commit 9e12516, it passed its 14 steps in 681 s on
this machine:

- the model's unit tests and a check that the cases are current,
- `signoff run --only lock,design,bench,mutants,coverage` on the top and
  on the partition, whose own-port bench counts there,
- the four-state reset simulation (`make xsim`) and the fill FIFO's unit
  bench (`make fifo-round-trip`),
- the macro power views, the partition flow through global placement, its
  early sign-off, the floorplan and scan check and the scan shift
  simulation on that database,
- the top's synthesis and its early sign-off, and the withdrawn-shape
  check.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and Python 3, and ImageMagick to scale the top's
placed picture. Only the ASAP7 kit of the flow is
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
- The whole design has 144,524 cells against the estimate of about
  120,000, since the top's own logic is about twice its estimate (review
  finding R16). The locked cell limits (52,000 for the partition and 32,000
  for the top) are twice the requirements' estimates of each level.
- Eight entries leave no entry to spare behind a beat 0 that waits one core
  cycle for a valid slot, at the clock phases where a fill edge meets a
  core edge. A beat 0 that waits three cycles or more loses fill beats
  (`tb/README.rst`, section Fill FIFO round trip).
- The top's chain 4 holds all 4,583 of its own core flops and sets the
  shift time, while chains 0 to 3 hold 2,592 to 2,596 flops of the
  partitions. Chains of the two clocks cannot share flops without lockup
  latches, and moving top flops onto chains 0 to 3 would bring the core
  chains to about 2,990 each. Release 1.1 keeps the chains as they were
  stitched before and only adds the new flops to chains 4 and 5.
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
