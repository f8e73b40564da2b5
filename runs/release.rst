Release 1.0 (run release-1)
===========================

Run ``release-1`` is one ``make signoff`` at commit 6fd17e2 in a fresh
clone, with an empty build folder and 8 threads. It rebuilt both levels from
the RTL to GDS with the timing ECO, wrote the hand-off views, ran
``signoff run --release`` on ``filter_part`` and then on ``sampler``, and
ran the project's own checks. The flow took 51 minutes for the partition
and 68 for the top, and the sign-off runs and checks after the views took
76 minutes, 197 minutes in all. ``scripts/signoff.sh`` ended with
``10 passed, 0 failed``.

Sign-off
--------

Both levels pass under the release bars, which leave nothing open, count
only each level's own bench for mutants and coverage, and plant the faults
that need the routed databases.

::

  SIGNOFF PASS filter_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sampler: 31 passed; not applicable: frozen, antenna, rebuilt

  filter_part
  slack setup/func/SS   0.01022 ns (at least 0), rst_core_n to u_normalizer/nearest_21[13]$_SDFF_PN0_/D
  ir drop/VSS           0.238 % (at most 0.5), 1.67 mV at clkbuf_leaf_42_clk_core_regs (28.512, 82.08)
  power total           24.56 mW on the run test=workload, mode func, corner TT
  clocks slew/func/TT   59.173 ps (at most 60), g_lane[1].u_lane/blue[7]$_SDFF_PN0_/CLK; 0 of 2594 pins over
  mutants all           96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  goals die_area_um2    11548 (at most 11548)

  sampler
  slack setup/func/SS   0.030578 ns (at least 0), u_fill_fifo/rd_ptr[1]$_SDFFE_PN0P_/QN to u_fill_control/tap_wdata[193]$_DFFE_PP_/D
  slack hold/func/FF    0.003144 ns (at least 0), fill_data[61] to u_fill_fifo/port_entry[61]$_DFF_P_/D
  ir drop/VSS           1.3201 % (at most 2), 9.24 mV at u_part1 (265.41, 265.584)
  power total           124.7 mW on the run test=workload, mode func, corner TT
  clocks slew/func/TT   52.764 ps (at most 60), u_guide_cache/read_byte[5]$_DFF_P_/CLK; 0 of 5689 pins over
  mutants all           96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  goals hit_latency_margin 21 (at most 22)
  levels filter_part    build/signoff/filter_part/report.json says PASS

The partition's record figures (setup +10.2 ps, hold +5.2 ps, 24.56 mW,
3,572.8 um2 of cells) and the top's (setup +30.6 ps, hold +3.1 ps,
124.65 mW, 5,108.7 um2) equal those of ``route-7`` and ``top-route-8``, and
both ``record`` checks pass. The flow is deterministic at a fixed thread
count: the router's violation counts, the ECO's swap lists (11 and 98
swaps) and the routed pictures are the same as in those runs.

The timing ECO now times every round afresh. Its session reads +12.26 ps of
setup after the swaps on the partition and +30.58 ps on the top, against
+10.2 ps and +30.6 ps at sign-off. Before, OpenSTA's incremental worst
slack had gone stale after the hold swaps and read -711 ps and -983 ps.

Worst paths by class
--------------------

Flat timing (``make flat-timing``) reads both netlists with their SPEF. The
class of a path is where it starts and ends. The sign-off lines give the
worst path of each level on its own.

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, ps
     - hold at FF, ps
     - worst path at sign-off
   * - inside the partition
     - +22.3
     - +6.2
     - setup +10.2, ``rst_core_n`` to ``u_normalizer/nearest_21[13]``
       (port budget); hold +5.2, ``tap_wdata[159]`` to
       ``tap_wdata_q[159]``
   * - top
     - +30.6
     - +4.7
     - setup +30.6, ``u_fill_fifo/rd_ptr[1]`` to
       ``u_fill_control/tap_wdata[193]``
   * - top to partition
     - +305.8
     - +7.6
     -
   * - partition to top
     - +653.7
     - +18.2
     -
   * - partition to partition
     - +450.8
     - +127.6
     -
   * - ports
     - +52.1
     - +3.1
     - hold +3.1, ``fill_data[61]`` to ``u_fill_fifo/port_entry[61]``
   * - crossings
     - +205.3
     - not timed
     - bounded by the fill FIFO's and the resets' max delays

Flat timing gave the same figures as on ``route-7`` with ``top-route-8``:

::

  PASS func slow: setup WNS +22.3 ps, TNS 0.0 ps, 0 failing of 36053; hold WNS +19.6 ps, TNS 0.0 ps, 0 failing; 0 unconstrained endpoints; 0 unannotated drivers with loads
  PASS func fast: setup WNS +292.5 ps, TNS 0.0 ps, 0 failing of 36053; hold WNS +3.1 ps, TNS 0.0 ps, 0 failing; 0 unconstrained endpoints; 0 unannotated drivers with loads
  PASS flat timing of sampler, 0 of 4 sessions failed

In ``shift`` 4,096 endpoints stay unconstrained, as in the earlier runs.
They are the scan inputs of the registers behind the partitions' clock
gates, whose rising arc OpenSTA disables under a falling-arc condition of
the kit's ICG cells. The record "Flat timing in shift" (run
``flat-shift-1``) gives the cause and the fix, after which flat timing
reads none.

Margins against the previous runs
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7`` / ``top-route-8``
     - ``release-1``
   * - partition setup at SS, sign-off
     - +10.2 ps
     - +10.2 ps
   * - partition hold at FF, sign-off
     - +5.2 ps
     - +5.2 ps
   * - top setup at SS, sign-off
     - +30.6 ps
     - +30.6 ps
   * - top hold at FF, sign-off
     - +3.1 ps
     - +3.1 ps
   * - flat setup at SS / hold at FF
     - +22.3 ps / +3.1 ps
     - +22.3 ps / +3.1 ps
   * - IR drop, partition and top (VSS)
     - 0.238% and 1.32%
     - 0.238% and 1.32%
   * - partition mutants at sign-off
     - 29 of 30 (earlier bench)
     - 29 of 30 under the release bars; 30 of 30 with the own-port bench
   * - ECO session's setup after the swaps
     - -711 ps and -983 ps (stale)
     - +12.26 ps and +30.58 ps

Faults
------

Every fault was planted in a copy of the project and its build, and each
own check failed on it with its own line.

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - check and its failure line
   * - ``filter_part``
     - chain 0 cut at its middle flop in the routed database
     - floorplan and scan check, ``FAIL scan chains stitched``
   * - ``filter_part``
     - the same cut
     - scan shift simulation, ``FAIL chain 0 (clk_core, scan_in[0] to
       scan_out[0]): no length``
   * - ``filter_part``
     - the first tap macro of the netlist named ``fakeram_256x128``
     - withdrawn-shape check, ``1 name fakeram_256x128``
   * - ``sampler``
     - chain 4 cut in the routed database
     - floorplan and scan check, ``FAIL scan chains stitched``
   * - ``sampler``
     - the request port's skid buffer count without reset
     - four-state simulation, ``unknown control outputs``
   * - ``sampler``
     - the partition's SPEF cut to its first net
     - flat timing, ``drivers with loads lack parasitics``
   * - ``sampler``
     - ``clk_core`` cut to 900 ps
     - flat timing, ``FAIL func slow: setup WNS -``
   * - ``sampler``
     - ``u_part2`` moved 10.8 um south, a 15.3 um channel
     - check-targets, ``FAIL sampler channels between partitions``

Own checks
----------

Every step of ``scripts/signoff.sh`` passed on the release databases.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``make flat-timing``
     - ``PASS flat timing of sampler, 0 of 4 sessions failed``
     - 373
   * - ``make check-targets``
     - ``PASS targets of filter_part and sampler, 0 failed`` (142,893 cells,
       channels of 4.476 um)
     - 37
   * - ``make xsim``
     - ``PASS reset X simulation of sampler: 610 core cycles after the
       power-on reset, 3546 output checks, 0 unknown``
     - 2
   * - ``make check-withdrawn``
     - no instance and no library master of ``fakeram_256x128``
     - 1
   * - floorplan and scan check of both routed databases
     - ``PASS floorplan check of filter_part, 0 failed`` and of ``sampler``
     - 12 and 19
   * - ``make scan-sim-filter_part``
     - 4 of 4 chains shift, 648 and 649 flops
     - 36
   * - ``make scan-sim-sampler``
     - ``PASS scan shift of sampler, 6 chains, 0 failed``
     - 1,529

Not judged or left out
----------------------

* Under the release bars the partition's own-port bench counts for neither
  mutants nor coverage, so the nearest-tap mutant at
  ``rtl/row_sequencer.sv:77`` stands as the partition's one survivor
  (29 of 30), and lines 76 and 77 of that file as its uncovered lines. The
  own-port bench catches it in a working run (30 of 30, 100% of lines and
  branches).
* The lost reset at ``rtl/row_sequencer.sv:181`` survives at the top, as
  listed in the notes "Testbench cases".
* The DRC deck ran on 36 of the partition's 121 windows and 218 of the
  top's 1,089, as the command draws them, and the markers of the 13 rules
  that stock blocks break too are not judged.
* The SRAM timing rests on the typical-only fakeram views, and the top's
  own timing on the partitions' abstracts. Flat timing covers the latter.
