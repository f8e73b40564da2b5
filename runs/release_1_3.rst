Release 1.3 (runs release-1.3-2 and release-1.3)
================================================

Release 1.3 repairs the reset behaviour of the request and result links.
``req_ready`` and ``res_valid`` were registers cleared by the synchronous
reset, so the first ``clk_core`` edge after a reset input fell still saw
them high. That edge took a request or handed over a result while every
core register was being cleared. Both are now their register ANDed with
``core_rst_n``, which the reset synchronizer asserts asynchronously, as
``fill_ready`` already was with the fill domain's reset. The partition is
unchanged. The top was laid out again from its synthesis.

Release run (run release-1.3-2)
-------------------------------

Run ``release-1.3-2`` is one ``make signoff`` at commit 09a4e33 in a fresh
clone, with an empty build folder and 8 threads; a CI run of about 16
minutes shared the machine at its start. It rebuilt both levels from the
RTL to GDS with the timing ECO, wrote the hand-off views, ran ``signoff
run --release`` on ``filter_part`` and then on ``sampler``, and ran the
project's own checks. It took 225 minutes: 45 for the partition, 73
for the top and about 105 for the sign-off runs and checks.
``scripts/signoff.sh`` ended with ``12 passed, 0 failed``.

::

  SIGNOFF PASS filter_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sampler: 31 passed; not applicable: frozen, antenna, rebuilt

  filter_part  faults 3 of 3 items passed; record 20 of 20 items passed; goals 1 of 1
  sampler      faults 9 of 9 items passed; record 23 of 23 items passed; goals 5 of 5
  sampler
  slack setup/func/SS   0.014981 ns (at least 0), u_request_port/width[0]$_SDFFE_PN0P_/QN to u_issue_unit/corner_select[9]$_SDFFCE_PP0P_/D
  slack hold/func/FF    0.00359 ns (at least 0), fill_data[246] to u_fill_fifo/port_entry[246]$_DFF_P_/D
  slack setup/shift/SS  0.81453 ns (at least 0), u_fill_fifo/storage[2].word[23]$_DFF_P_/QN to u_fill_fifo/head_data[23]$_DFF_P_/D
  electrical slew/func/SS  0 pins over; worst u_spine2/pix_origin_x[1]$_DFF_P_/D 0.175 ns (at most 0.227)
  clocks slew/func/TT   40.08 ps (at most 60), u_spine3/tap_wdata[52]$_DFF_P_/CLK; 0 of 7125 pins over
  mutants               note: survivor 13 (all): rtl/row_sequencer.sv:181, in the logic of u_part3.u_sequencer.read_odd_address

  own checks (scripts/signoff.sh)
  PASS flat timing of sampler, 0 of 4 sessions failed
       func SS setup +15.0 ps, FF hold +3.6 ps; shift SS setup +814.5 ps, FF hold +3.6 ps; 0 unconstrained endpoints
  PASS targets of filter_part and sampler, 0 failed (design cell count 143485)
  PASS reset X simulation of sampler: 610 core cycles after the power-on reset, 3546 output checks, 0 unknown
  PASS fifo round trip: H = 0 and H = 1 take one beat every fill cycle in every case, all data checks pass
  PASS withdrawn shape: 55 netlists read, 0 missing, 0 name fakeram_256x128
  PASS floorplan check of filter_part, 0 failed; PASS floorplan check of sampler, 0 failed
  PASS sampler scan chain balance: lengths 2992 2992 2992 2992 2991 2520, spread 1 within a clock
  PASS scan shift of filter_part, 4 chains, 0 failed
  PASS scan shift of sampler, 6 chains, 0 failed (chains 0 to 4 in 3248 shift cycles, chain 5 in 2776)
  scan wiring: hops 7125, hop length 24939 um; scan-only nets 2809, routed 10322 um

The flow's log of the top shows the two scan hooks at work: the stitch
moved 4 scan port buffers onto the line from their port to the chain end
(FLW-0752), and the hook after global routing moved one scan link buffer,
``wire10475`` in front of ``u_part0/scan_in[0]``, to the middle of its
stage (FLW-0771, FLW-0772). Detailed routing of the top ended with 0
violations. The timing ECO swapped 13 cells to SLVT for setup and 124 for
hold, and found no pin over 210 ps of slew; the partition's ECO swapped
one clock driver and slowed 11 cells for hold.

The top's netlist (``1_2_yosys.v`` and ``6_final.v``) and DEF, and the
partition's netlist, are byte for byte those of the third start of run
``release-1.3`` below, so its figures and pictures stand for this run too.
The committed pictures (``runs/sampler_routed.png``,
``runs/sampler_placed.png``) show this layout.

Bench before and after the repair
---------------------------------

The testbench checks ``req_ready``, ``res_valid`` and ``fill_ready`` at
every edge that sees a reset input low outside scan mode. On the RTL of
release 1.2 (``signoff run --only lock,design,bench``):

::

  FAIL  bench        12 of 16 items passed, 18 s
    fail run/test=reset_core,random_start,...: BENCH FAIL res_valid high while the core domain is in reset (test reset_core, phase A, core cycle 1)
    fail run/test=reset_fill,random_start,...: BENCH FAIL res_valid high while the core domain is in reset (test reset_fill, phase A, core cycle 1)
    fail run/test=reset_both,random_start,...: BENCH FAIL res_valid high while the core domain is in reset (test reset_both, phase A, core cycle 1)
    fail run/test=drops: BENCH FAIL req_ready high while the core domain is in reset (test drops, scan reset, core cycle 1457)

With the repair, at commit b169f09, both levels pass all 16 runs with the
figures of release 1.2 (hit latency 29 cycles, 500 hit and 456 miss pixels
and 1,000 fill beats per 1,000 cycles). The top's mutants are caught 29 of
30 (survivor ``rtl/row_sequencer.sv:181``, as before) and line coverage is
99.757%, 822 of 824 lines.

Run release-1.3 (three starts)
------------------------------

Run ``release-1.3`` is one fresh clone with an empty build folder and 8
threads, on a machine that ran little else. ``make signoff`` was started
three times in it, each time after a commit that fixed what the previous
start had stopped on. The content stamps of the build redo a stage only
when its inputs change, so each start redid the top from the stage that
had changed and kept the partition, whose inputs did not change.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - redone
     - ended
   * - 1
     - b169f09
     - everything, from an empty build folder (partition 45 minutes)
     - the top's detailed placement, DPL-0036 on ``output526``
   * - 2
     - 68810ec
     - the top from global placement, then ``scripts/signoff.sh``
     - partition SIGNOFF PASS; the top's ``electrical`` check failed on
       one pin, and the run was stopped in the top's ``faults`` check
   * - 3
     - ca2cf4f
     - the top from global routing, the hand-off views, then the top's
       ``signoff run --release`` and the project's own checks
     - top SIGNOFF FAIL on ``record`` alone (30 checks passed, faults 9 of
       9); own checks 10 of 10

Start 1: a port buffer over a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  output526
  [ERROR DPL-0036] Detailed placement failed.

``output526`` is the port buffer of ``scan_out[4]``. The new synthesis left
``u_spine3/top_rd_done`` as chain 4's provisional end, so global placement
put the buffer at (290.4, 123.8) um, over ``u_part3``, and a second buffer
at the spine's north end. The stitch after global placement ended chain 4
at ``u_fill_control/res_drops[2]`` beside the south edge, but kept both
buffers where they were, and repair strung five wire buffers from the
south strip up to y = 208 um and back. No free row lay within the
legaliser's 70 um. The top's stitch hook now moves every buffer that
serves a scan port alone onto the line between the port and the chain's
end flop (commit 68810ec). In start 2 it moved four: both of chain 4 and
two of chain 5.

Start 2: slew into ``u_part0``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition passed as in release 1.2 (``SIGNOFF PASS filter_part: 30
passed; not applicable: frozen, antenna, rebuilt, levels``). The top failed
one item of ``electrical`` in both modes:

::

  FAIL  electrical   7 of 13 items passed, 107 s
        fail slew/func/SS: 1 pins over; worst u_part0/scan_in[0] 0.2349 ns (at most 0.227)
        fail slew/func/TT: 1 pins over; worst u_part0/scan_in[0] 0.231 ns (at most 0.227)
        fail slew/func/FF: 1 pins over; worst u_part0/scan_in[0] 0.2292 ns (at most 0.227)

Every other check that had finished passed (placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions, bench, coverage, mutants, gatesim, rtl, equiv,
levels, goals). The RTL's link from ``scan_in[0]`` reaches ``u_part0``
through buffers that repair places along the placement's Steiner tree. The
last one, ``wire10475``, lay at (65.7, 208.4) um below ``u_part0``, 45 um
west of the spine, and drove about 170 um of M2 and M3 up the channel to
the pin at (108.4, 316.7) um. The timing ECO swapped it to SLVT (``slew
round 2: 1 pins over 210 ps, 0 drivers swapped``), which was not enough.

An ECO on the routed database was tried first: move the buffer, take up
its two nets and route them again in a session of their own. Detailed
placement moved the buffer alone (0.3 um) and global routing routed the
two nets alone, but the detailed router, loaded from the database without
the guides of the other nets, took up the whole design, reached 494,703
violations at 30% of its first pass and crashed. That script was dropped
and is not in the tree.

The top's hook after global routing now moves any buffer that drives a
partition's scan input alone, where its stage runs more than a quarter
longer than the straight line, to the middle of the stage, and routes its
nets again incrementally in the same session (commit ca2cf4f). On start 2's
global route it picks ``wire10475`` alone.

Start 3
~~~~~~~

After global routing's own repair, the new hook moved one buffer:

::

  [INFO FLW-0771] u_part0/scan_in[0]: wire10475 from 65664 208440 to 109768 251576
  [INFO FLW-0772] 1 scan link buffers moved to the middle of their stage

Legalisation moved it 0.3 um, into ``spine_0``. The detailed router went
from 9,854 violations after its first pass to 0 in its eighth. The timing
ECO swapped 13 cells to SLVT for setup and slowed 124 for hold, and found
no pin over 210 ps of slew (``slew round 1: 0 pins over 210 ps``), where
start 2 had one. The flow's own timing after the ECO: setup +14.98 ps,
hold +2.17 ps. The flow took 80 minutes.

The top's ``signoff run --release`` (start 3 took 80 minutes for the
flow and 92 for this run, side by side with the own checks):

::

  SIGNOFF FAIL sampler (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
  FAIL  record       21 of 23 items passed
        fail cell_area_um2: 5512.7, recorded as 5651.3 (within 113)
        fail synth_cells: 26550, recorded as 27105 (within 542)
  faults 9 of 9 items passed; goals 5 of 5; mutants 29 of 30 (survivor rtl/row_sequencer.sv:181)
  electrical slew/func/SS  0 pins over; worst u_spine2/pix_origin_x[1]$_DFF_P_/D 0.175 ns (at most 0.227)
  slack setup/func/SS   0.014981 ns, u_request_port/width[0]$_SDFFE_PN0P_/QN to u_issue_unit/corner_select[9]$_SDFFCE_PP0P_/D
  slack hold/func/FF    0.00359 ns, fill_data[246] to u_fill_fifo/port_entry[246]$_DFF_P_/D
  slack setup/shift/SS  0.81453 ns, u_fill_fifo/storage[2].word[23]$_DFF_P_/QN to u_fill_fifo/head_data[23]$_DFF_P_/D
  ir drop/VSS 1.32 %, drop/VDD 0.93471 %

The record check compares the run's main figures with ``runs/signoff.csv``,
which still held release 1.2's. The new synthesis has 555 fewer cells and
the routed top 138.6 um2 less cell area, both just past the 2% that the
check allows; every other figure lies within it. The record was renewed
from the same build with ``signoff run --record`` on the checks that give
its figures (size and placement, then slack, power and routing), so the
file now holds release 1.3's figures. A working ``signoff run`` of the top
on the same build (without ``--release``, 6 jobs) then passed:

::

  PASS  faults       2 of 2 items passed, 76 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS sampler: 31 passed; not applicable: frozen, antenna, rebuilt

A whole ``signoff run --release`` of the top against the renewed record
was not made. The release bars add the seven faults that need the routed
databases, which the release run above caught.

The project's own checks, run one by one as ``scripts/signoff.sh`` runs
them after its two sign-off steps, all passed:

::

  PASS flat timing of sampler, 0 of 4 sessions failed
       func SS setup +15.0 ps, FF hold +3.6 ps; shift SS setup +814.5 ps, FF hold +3.6 ps; 0 unconstrained endpoints
  PASS targets of filter_part and sampler, 0 failed (design cell count 143485)
  PASS reset X simulation of sampler: 610 core cycles after the power-on reset, 3546 output checks, 0 unknown
  PASS fifo round trip; PASS withdrawn shape (55 netlists)
  PASS floorplan check of filter_part and of sampler; scan chain balance 2992 2992 2992 2992 2991 2520, spread 1
  PASS scan shift of filter_part, 4 chains; of sampler, 6 chains (chains 0 to 4 in 3248 shift cycles, chain 5 in 2776)
  scan wiring: hops 7125, hop length 24939 um; scan-only nets 2809, routed 10322 um

.. list-table:: Top figures, release 1.2 (run release-1.2) and release 1.3 (start 3)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, ``func``
     - +21.0 ps
     - +15.0 ps
   * - hold at FF
     - +2.8 ps
     - +3.6 ps
   * - worst slew of a signal pin at SS
     - under 227 ps
     - 175 ps (234.9 ps at start 2)
   * - clock slew at TT
     - 46.7 ps
     - 40.1 ps
   * - synthesized and routed cells
     - 27,105 and 36,827
     - 26,550 and 35,921
   * - cell area
     - 5,651.3 um2
     - 5,512.7 um2
   * - power on ``workload`` at TT
     - 122.7 mW
     - 122.6 mW
   * - scan hop length, longest hop the flow stitched
     - 23,895 um, 72.0 um
     - 24,939 um, 132.1 um (``port_entry[235]`` to ``scan_out[5]``)

What run release-1.3 did not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-1.3-2`` above made both of these.

- Start 3 did not run the partition's ``signoff run`` again. The partition
  was not rebuilt after start 1 (its stage stamps and ``6_final.gds`` are
  start 1's), and start 2's run on it passed.
- No single run from an empty build folder was made at commit ca2cf4f,
  and no whole ``signoff run --release`` of the top against the renewed
  record; the top's SIGNOFF PASS is that of the working run.
