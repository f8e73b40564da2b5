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

`sampler` after routing in run `release-1.3-2`: the four partitions in the
corners of the upper part, the spine between them, the guide macros beside
the south partitions, and every port on the south edge.

## Status

Release 1.3 is signed off by run `release-1.3-2`: one `make signoff` in a
fresh clone at commit 09a4e33, from an empty build folder, with 8 threads
(`runs/release_1_3.rst`). Later commits change only documents and the run
record.

- `filter_part`: SIGNOFF PASS in `signoff run --release`, 30 checks passed,
  faults 3 of 3.
- `sampler`: SIGNOFF PASS in `signoff run --release`, 31 checks passed,
  faults 9 of 9, goals 5 of 5, record 23 of 23.
- The project's own checks: 10 of 10 passed (flat timing, targets, reset X,
  FIFO round trip, withdrawn shape, floorplan and scan check and scan
  shift simulation of both levels, scan wiring report).

In release 1.3 `req_ready` and `res_valid` are low from the fall of either
reset input, as `fill_ready` is, so no edge takes a transfer while the
core domain is in reset. Each is its register ANDed with the core domain's
synchronized reset (`rtl/request_port.sv`, `rtl/result_unit.sv`). The
partition is that of release 1.2.

The top's five core scan chains are balanced. A tail segment of the top's
own core flops ends each of chains 0 to 3, between `u_part3`'s scan output
and `scan_out[k]`, and chain 4 holds the rest. The shares (400, 396, 400,
396 and 2,991) are computed from the partition chains, counted in the
partition's database, so the five core chains hold 2,992, 2,992, 2,992,
2,992 and 2,991 flops, and a load takes 2,992 shift cycles, 29.9 us at
100 MHz. Chain 5 (fill) holds 2,520 flops. The flops of each share are
chosen by location, in lanes along a route from `u_part3`'s scan pins down
the spine to the scan-out ports (`flow/sampler/scan_stitch.tcl`,
`flow/sampler/scan_bands.py`); the specification gives the design in
section Balanced chains at the top. Two hooks of the top's flow keep the
scan nets short where placement leaves a buffer astray: the stitch moves
each buffer that serves a scan port alone onto the line from its port to
the chain's end flop, and a hook after global routing moves a detoured
last buffer of a scan link into a partition to the middle of its stage
(`flow/sampler/post_global_route.tcl`).

Release 1.2 is run `release-1.2` at commit 711e2d6 (`runs/release_1_2.rst`),
release 1.1 run `release-1.1` at commit 42e0ec7 (`runs/release_1_1.rst`)
and release 1.0 run `release-1` at commit 6fd17e2 (`runs/release.rst`);
each stays buildable from its commit. Release 1.2's RTL lets the first
`clk_core` edge after a reset input falls take a request or hand over a
result, which the testbench now fails.

## Targets and measured results

Every figure is from run `release-1.3-2` (commit 09a4e33), except where
another run is named. The release 1.2 figure (run `release-1.2`) follows
in parentheses where it moved. SRAM timing rests on the kit's typical-only
fakeram views, and the top's own timing on the partitions' abstracts, so
those figures are estimates. Flat timing reads both netlists with their
SPEF.

| target | limit | measured |
|---|---|---|
| hit latency, cycles (`TAPS` = 2) | at most 16 / `TAPS` + 22 = 30 | 29, as the model |
| hit throughput, pixels per 1,000 cycles | at least 250 x `TAPS` = 500 | 500, as the model |
| testbench | every run passes | every run at both levels, on RTL and both netlists |
| mutants caught, all and control | 85% and 70% | partition 29 of 30 and 20 of 20 (30 of 30 with its own-port bench); top 29 of 30 and 20 of 20 |
| line and branch coverage | 90% | partition 99.4% and 99.1% (100% with its own-port bench); top 99.8% and 99.7% |
| `filter_part` setup at SS, hold at FF | 0 ps | +10.2 ps, +5.2 ps |
| `sampler` setup at SS, hold at FF | 0 ps | +15.0 ps, +3.6 ps (+21.0 ps, +2.8 ps) |
| flat timing across the hierarchy | 0 ps in both modes at SS and FF | `func`: setup +15.0 ps at SS (+21.0 ps), hold +3.6 ps at FF (+2.8 ps); `shift`: setup +814.5 ps at SS (+816.1 ps), hold +3.6 ps at FF (+2.8 ps); 0 unconstrained endpoints in both modes |
| slew, clock slew at TT | 227 ps, 60 ps | no pin over (worst 175 ps at SS); 59.2 ps partition, 40.1 ps top (46.7 ps) |
| `filter_part` cells | about 26,000 | 24,805 synthesized, 26,891 routed |
| `sampler` own cells | about 16,000 | 26,550 synthesized (27,105), 35,921 routed (36,827) |
| whole design | about 120,000 cells, 36 macros | 143,485 cells, 36 macros (144,391) |
| die area at RTL freeze | at most 11,548 um2 and 102,541 um2 | 11,548 um2 (107.46 um square), 102,541 um2 (320.22 um square) |
| start utilization | 54% partition, 52% top, frozen with the outlines | 54.0%, 52.29% of the fixed core (52.33%) |
| SLVT share | at most 35% at each level | 34.2% and 23.2% synthesized (24.5%); 26.4% and 13.9% routed (15.0%) |
| plain channels between partitions | at most 12 um | 4.476 um |
| static IR drop | 0.5% partition, 2.0% top | 0.238% VSS and 0.215% VDD; 1.32% VSS and 0.93% VDD |
| power on the `workload` run, TT | none stated | 24.56 mW a partition, 122.6 mW in all (122.7 mW) |
| DRC, LVS | sign-off | clean at both levels |
| scan shift through every chain | every chain | 4 of 4 partition chains, 6 of 6 top chains |
| core scan chains of the top, balanced | within one flop of each other on a clock | chains 0 to 3 of 2,992 flops (2,592 or 2,596 in the partitions, 400 or 396 at the top), chain 4 of 2,991, spread 1; chain 5 (fill) 2,520 |
| shift cycles of a load at 100 MHz | none stated | 2,992 cycles, 29.9 us |
| scan wiring of the top, routed | none stated | hop length 24,939 um (23,895), scan-only nets 10,322 um on 2,809 nets (9,527 um on 2,628); longest hop the flow stitched 132.1 um, from chain 5's last flop to `scan_out[5]` (72.0 um); longest hop the RTL's link from `scan_in[0]` to `u_part0`, 406.8 um, as before |
| withdrawn 256x128 shape | in no netlist | none |
| fill port acceptance, `fill_valid` held high | goal: at least 990 beats per 1,000 `clk_fill` cycles in the lowest of eight windows | 1,000 in every window |
| pixel rate of a miss-heavy stream | goal: at least 450 per 1,000 cycles | 456 |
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
(`make check-withdrawn`). Each of these checks is planted with a fault in
every release run, from the `[[fault]]` entries of both sign-off configurations and the
scripts and patches in `tests/faults/`, and must fail on it with its own
failure line:

| check | fault |
|---|---|
| floorplan and scan check | a scan chain cut at its middle flop in the routed database (chain 0 of the partition, chain 4 of the top); one flop of the top's chain 1 moved into chain 0 (2,993 against 2,991), which fails the balance item |
| scan shift simulation | the same cut in the partition; the top's chain 0 cut halfway along its top segment, behind the four partitions |
| four-state reset simulation | the request port's skid buffer count left without reset |
| fill FIFO unit bench | a FIFO that raises `fill_ready` only while six entries are committed, so that seven of eight are usable |
| flat timing, `func` at SS | the partition's SPEF cut to its first net, and the core clock cut to 900 ps |
| flat timing, `shift` at SS | `scan_in[4]` without its input delay, which leaves the first register of chain 4 unconstrained |
| check-targets | `u_part2` moved 10.8 um south, a 15.3 um channel |
| withdrawn-shape check | a partition netlist whose first tap macro is a `fakeram_256x128` |

`make scan-wire-sampler` reports the top's scan hops and scan wire on the
routed database. It is a report, not a check, and fails only when a chain
cannot be walked, as it did once on a database with chain 0 cut.

## Use

The test command is `bash .ci/run`, which runs `make ci`. In a fresh clone
with an empty HOME, at commit 5eff64a, it passed its 14 steps in 940 s on
this machine while run `release-1.3-2` (8 threads) shared it (670 s alone at
commit b65c796, 760 s at commit 79044a3):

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

CI does not run the top's placement, so the top's scan stitch, its balance
and its shift simulation are judged by `make signoff` only.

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
- The whole design has 143,485 cells against the estimate of about
  120,000, since the top's own logic is about twice its estimate (review
  finding R16). The locked cell limits (52,000 for the partition and 32,000
  for the top) are twice the requirements' estimates of each level.
- Eight entries leave no entry to spare behind a beat 0 that waits one core
  cycle for a valid slot, at the clock phases where a fill edge meets a
  core edge. A beat 0 that waits three cycles or more loses fill beats
  (`tb/README.rst`, section Fill FIFO round trip).
- The balanced chains cost scan wire: the hops of all chains add up to
  24,939 um in release 1.3 (run `release-1.3-2`) against 21,652 um in
  release 1.1 (15% more). The last hop of chain 5, from
  `u_fill_fifo/port_entry[235]` to `scan_out[5]`, is 132.1 um. The route
  of chain 4 turns at the foot of the spine's west edge, so the south
  strip's flops that it takes fall into a few wide sections there
  (`flow/sampler/scan_bands.py`).
- The scan script that both levels share (`flow/scan/scan_replace.tcl`)
  still removes any driver behind a scan output that it is given, tie or
  not. The top's floorplan hook stops the flow before that on any driver
  but tie cells and buffers; the partition, whose scan outputs are all tied
  in its RTL, runs the shared script unguarded, since changing it would
  redo the partition.
- The RTL's links from `scan_in[3:0]` to `u_part0` (about 407 um) and
  between the partitions (103 to 216 um) are the longest scan hops, as in
  every release.
- The top's stitch reports under message numbers FLW-0731 to FLW-0752,
  some of which the clock and ECO scripts use too (FLW-0752 is both the
  stitch's count of moved port buffers and the ECO's count of clock
  drivers), so a number alone does not name the script in a log.
- The hook after global routing moves a scan link's last buffer only when
  its stage runs more than a quarter longer than the straight line, a
  rule chosen for the one case seen (it moves one buffer in run
  `release-1.3-2`). An ECO on the routed database that moves a cell is not
  available: the detailed router, loaded in a session of its own, took up
  the whole design (`runs/release_1_3.rst`).
- The hold margin at FF is 3.6 ps, on the fill port input `fill_data[246]`
  into its FIFO entry (2.8 ps on `fill_data[28]` in release 1.2); the
  margin on these inputs moves with each placement.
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
