Release 1.2 (runs release-1.2 and release-1.2-1)
================================================

Release run (run release-1.2)
-----------------------------

Run ``release-1.2`` is one ``make signoff`` at commit 711e2d6 in a fresh
clone, with an empty build folder and 8 threads, on a machine that ran
nothing else. It rebuilt both levels from the RTL to GDS with the timing
ECO, wrote the hand-off views, ran ``signoff run --release`` on
``filter_part`` and then on ``sampler``, and ran the project's own checks.
It took 184 minutes: about 46 for the partition, 62 for the top and 77 for
the sign-off runs and checks. ``scripts/signoff.sh`` ended with
``12 passed, 0 failed``.

::

  SIGNOFF PASS filter_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sampler: 31 passed; not applicable: frozen, antenna, rebuilt

  filter_part  faults 3 of 3 items passed; record 20 of 20 items passed
  sampler      faults 9 of 9 items passed; record 23 of 23 items passed; goals 5 of 5
  sampler
  slack setup/func/SS   0.021013 ns (at least 0), u_coord_pipe/u_scale_x/origin[2]$_DFF_P_/QN to u_issue_unit/corner_x[6]$_DFFE_PP_/D
  slack hold/func/FF    0.002752 ns (at least 0), fill_data[28] to u_fill_fifo/port_entry[28]$_DFF_P_/D
  slack setup/shift/SS  0.81615 ns (at least 0), u_fill_fifo/storage[2].word[139]$_DFF_P_/QN to u_fill_fifo/head_data[139]$_DFF_P_/D
  slack hold/shift/FF   0.002752 ns (at least 0), fill_data[28] to u_fill_fifo/port_entry[28]$_DFF_P_/D
  faults wide_partition_channel  the command exited with 2 and printed 'FAIL sampler channels between partitions'
  mutants               note: survivor 13 (all): rtl/row_sequencer.sv:181, in the logic of u_part3.u_sequencer.read_odd_address

  own checks (scripts/signoff.sh)
  PASS flat timing of sampler, 0 of 4 sessions failed
       func SS setup +21.0 ps, FF hold +2.8 ps; shift SS setup +816.1 ps, FF hold +2.8 ps; 0 unconstrained endpoints
  PASS targets of filter_part and sampler, 0 failed
  PASS sampler scan chain balance: lengths 2992 2992 2992 2992 2991 2520, spread 1 within a clock
  PASS scan shift of sampler, 6 chains, 0 failed (chains 0 to 4 in 3248 shift cycles, chain 5 in 2776)
  scan wiring: hops 7125, hop length 23895 um; scan-only nets 2628, routed 9527 um

The fault that the first run could not judge, ``wide_partition_channel``,
passes its clean run and fails on its fault, so the fix of commit ee6e48f
holds in a release run. Every own check passed: flat timing, the design
targets, the reset X simulation, the fill FIFO round trip, the
withdrawn-shape check, the floorplan and scan check and the scan shift
simulation of both levels, and the scan wiring report.

The run rebuilt the design of ``release-1.2-1``. The synthesized and final
netlists, the three Liberty views and the LEF of both levels, and the
top's placed database, are those of ``release-1.2-1`` byte for byte (md5);
the GDS files of both levels hold the same layout (klayout's LayoutDiff),
and the SPEF files differ only in their date line. Every item of both
sign-off reports carries the same text as in ``release-1.2-1``, but for
the build folder's name, the fixed fault and the simulation time, so the
figures below, measured in ``release-1.2-1``, are this release's. It ran 34
minutes shorter than ``release-1.2-1``, which shared the machine's cores
with other runs.

First release run (run release-1.2-1)
-------------------------------------

Run ``release-1.2-1`` is one ``make signoff`` at commit efe63ab in a fresh
clone, with an empty build folder and 8 threads. It rebuilt both levels from
the RTL to GDS with the timing ECO, wrote the hand-off views, ran
``signoff run --release`` on ``filter_part`` and then on ``sampler``, and
ran the project's own checks. The flow took 50 minutes for the partition
and 82 for the top, and the sign-off runs and checks after the views took
89 minutes, 218 minutes in all. ``scripts/signoff.sh`` ended with
``10 passed, 2 failed`` (failed steps: ``sampler-signoff``, ``targets``).

Release 1.2 changes only the top's scan stitch, the floorplan and scan
check, the report reader of the scan shift simulation, the faults and the
sign-off configuration's scan insertion entry. A tail segment of the top's
core flops ends each of chains 0 to 3, behind ``u_part3``, and chain 4
keeps the rest (Elecampane-TU sampler specification, section Balanced
chains at the top).

Sign-off of release-1.2-1
-------------------------

The partition passes under the release bars. The top fails on one item of
its ``faults`` check, with the locked testbench and nothing on the pending
list; every other check of the top passes.

::

  SIGNOFF PASS filter_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL sampler (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

  sampler
  slack setup/func/SS   0.021013 ns (at least 0), u_coord_pipe/u_scale_x/origin[2]$_DFF_P_/QN to u_issue_unit/corner_x[6]$_DFFE_PP_/D
  slack hold/func/FF    0.002752 ns (at least 0), fill_data[28] to u_fill_fifo/port_entry[28]$_DFF_P_/D
  slack setup/shift/SS  0.81615 ns (at least 0), u_fill_fifo/storage[2].word[139]$_DFF_P_/QN to u_fill_fifo/head_data[139]$_DFF_P_/D
  slack hold/shift/FF   0.002752 ns (at least 0), fill_data[28] to u_fill_fifo/port_entry[28]$_DFF_P_/D
  ir drop/VSS           1.3204 % (at most 2), 9.24 mV at u_part1 (265.41, 265.584)
  ir drop/VDD           0.93457 % (at most 2), 6.54 mV at u_part2 (54.81, 154.032)
  power total           122.7 mW on the run test=workload, mode func, corner TT
  clocks slew/func/TT   46.728 ps (at most 60), u_issue_unit/pix_origin_x[1]$_DFF_P_/CLK; 0 of 7125 pins over
  rtl                   7155 of 7155 registers' next states proved equal to the RTL
                        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
  mutants all           96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  goals bench_fill_beats_per_kcycle 1000 (at least 990)
  goals bench_miss_pixels_per_kcycle 456 (at least 450)
  faults moved_scan_flop_balance   the command exited with 2 and printed 'FAIL scan chain balance'
  faults cut_scan_chain_shift      the command exited with 2 and printed 'FAIL chain 0 (clk_core, scan_in[0] to scan_out[0]): no length'
  faults wide_partition_channel    error: the command fails without the fault: make[1]: *** [Makefile:280: check-targets] Error 1
  record                23 of 23 items passed

The failing item is a fault of ``make check-targets``, which runs the
floorplan and scan check of both levels on their final databases. It ran
the top's check without the partition's database, so the check could not
trace chains 0 to 3 through the partitions ("scan_in[0] passes
u_part0/scan_in[0], whose chain is not traced: no block database given")
and failed on the clean copy too. The own check ``targets`` in
``scripts/signoff.sh`` failed for the same reason. Commit ee6e48f gives the
top's check the partition's final database; it touches no flow input.
On the same databases, ``make check-targets`` then passes, and with the
fault's partition moved 10.8 um south it fails with "FAIL sampler
channels between partitions: west 15.276 um". The release run was
repeated at a later commit as ``release-1.2`` (above).

The other eight faults of the top were caught, the two new ones among them,
and the partition's three.

Of the own checks, flat timing passed in all four sessions with 0
unconstrained endpoints, and the reset X simulation, the fill FIFO round
trip, the withdrawn-shape check, the floorplan and scan check of both
routed databases (the top's balance item: lengths 2,992, 2,992, 2,992,
2,992, 2,991 and 2,520, spread 1), the scan shift simulation of both levels
(the top's six chains in 826 s) and the scan wiring report passed; only
``targets`` failed, as above. The top's route took longer than in
``top-route-10`` since other runs shared the machine's cores.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-1.1``)
     - release 1.2 (``release-1.2``)
   * - chain 0 and chain 2, flops
     - 2,592 (partitions only)
     - 2,992: 2,592 in the partitions (648 in each), 400 at the top
   * - chain 1 and chain 3, flops
     - 2,596 (partitions only)
     - 2,992: 2,596 in the partitions (649 in each), 396 at the top
   * - chain 4 (core), flops
     - 4,583
     - 2,991
   * - chain 5 (fill), flops
     - 2,520
     - 2,520
   * - spread of the ``clk_core`` chains
     - 1,991
     - 1
   * - shift cycles of a load, time at 100 MHz
     - 4,583, 45.8 us
     - 2,992, 29.9 us (34.7% less)
   * - scan hops of all chains, routed database: Manhattan length from each
       chain element's output to the next scan input
     - 21,652 um in 7,125 hops
     - 23,895 um in 7,125 hops
   * - routed wire of the scan-only nets (nets that serve a chain alone)
     - 10,784 um on 2,670 nets
     - 9,527 um on 2,628 nets
   * - routed wire of the shared nets that carry a hop, in full
     - 35,215 um on 7,124 nets
     - 38,059 um on 7,134 nets
   * - longest scan hop
     - 406.8 um, the RTL's ``scan_in[0]`` to ``u_part0/scan_in[0]``
     - 406.8 um, the same RTL link
   * - longest hop that the flow stitches
     - 222.2 um, ``u_fill_fifo/head_data[218]`` to ``u_spine1/cfg_addr[2]``
       (chain 4); and four nets of about 283 um from ``u_part3``'s scan
       outputs to ``scan_out[0]`` to ``scan_out[3]``
     - 72.0 um, ``u_fill_control/res_drops[5]`` to ``scan_out[4]``
       (chain 4's last hop); the tails' ends are at most 72 um from
       their ports
   * - longest scan-only net, routed
     - 153.4 um, ``scan_out[5]``
     - 153.4 um, ``scan_out[5]``, as before
   * - top setup, ``func`` at SS
     - +23.7 ps, ``u_request_port/height[2]`` to
       ``u_issue_unit/corner_select[4]``
     - +21.0 ps, ``u_coord_pipe/u_scale_x/origin[2]`` to
       ``u_issue_unit/corner_x[6]``
   * - top hold, ``func`` at FF
     - +5.0 ps, ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``
     - +2.8 ps, ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``
   * - top setup, ``shift`` at SS
     - +814.0 ps, ``u_fill_fifo/storage[2].word[4]`` to
       ``u_fill_fifo/head_data[4]``
     - +816.2 ps, ``u_fill_fifo/storage[2].word[139]`` to
       ``u_fill_fifo/head_data[139]``
   * - top hold, ``shift`` at FF
     - +5.0 ps, ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``
     - +2.8 ps, ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``
   * - flat timing, ``func``: setup at SS, hold at FF
     - +22.3 ps (inside the partition), +5.0 ps
     - +21.0 ps (at the top), +2.8 ps
   * - flat timing, ``shift``: setup at SS, hold at FF
     - +814.0 ps, +5.0 ps
     - +816.1 ps, +2.8 ps
   * - flat timing, the class partition to top in ``func`` (the new hops
       from ``u_part3`` among them): endpoints, hold at FF
     - 96, +11.7 ps
     - 100, +9.0 ps (setup +664.1 ps at SS)
   * - ECO hold swaps at the top
     - 175
     - 179
   * - top cells routed, cell area
     - 36,960, 5,664.5 um2
     - 36,827, 5,651.3 um2
   * - power on ``workload`` at TT
     - 122.6 mW
     - 122.7 mW
   * - static IR drop of the top
     - 1.32% VSS, 0.93% VDD
     - 1.32% VSS, 0.93% VDD

The hops are counted by ``make scan-wire-sampler`` (``scripts/scan_wire.py``)
on each release's routed database. A hop's length is the Manhattan distance
from a chain element's output pin to the next scan input pin. A flop's QN
net also carries its functional loads, and the router's wires do not say
which branch serves which load, so such shared nets are given apart and in
full. The balanced chains take 10% more hop length than release 1.1's, and
the shared nets 8% more wire, while the scan-only nets take 12% less, since
the four nets of about 283 um from ``u_part3`` to the ports are gone.

The new hops from ``u_part3``'s scan outputs into the tail segments are in
flat timing's class partition to top, 100 endpoints against 96, with hold
+9.0 ps at FF in ``func``. The worst hold path of the top, in both modes,
is the fill port input ``fill_data[28]`` into its FIFO entry, as in release
1.1; its margin fell from 5.0 to 2.8 ps with the new placement, though the
scan change does not touch it. The worst setup path moved to another pair
of registers between the coordinate pipe and the issue unit.

The partition came out as in ``release-1.1``: its synthesized and final
netlists, its three Liberty views and its LEF are byte for byte those of
``release-1.1`` (md5). The top's synthesized netlist is that of
``release-1.1``, and its placed database and final netlist are those of
the working run ``top-route-10``, so every figure of that run and of
``signoff-top-4``, ``flat-4`` and ``scan-top-1`` repeats here.

What was not run
----------------

The kit has no LVS deck, so sign-off traces the GDS's metal to the cells'
pins, and its DRC deck runs on a drawn share of the die's windows. CI does
not place the top, so the stitch is judged by ``make signoff``
and the working runs only. No ATPG was
run: the chains are judged by their lengths, their shift simulation and
their timing.
