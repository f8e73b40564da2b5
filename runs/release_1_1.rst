Release 1.1 (run release-1.1)
=============================

Run ``release-1.1`` is one ``make signoff`` at commit 42e0ec7 in a fresh
clone, with an empty build folder and 8 threads. It rebuilt both levels from
the RTL to GDS with the timing ECO, wrote the hand-off views, ran
``signoff run --release`` on ``filter_part`` and then on ``sampler``, and
ran the project's own checks. The flow took 49 minutes for the partition
and 66 for the top, and the sign-off runs and checks after the views took
59 minutes, 177 minutes in all. ``scripts/signoff.sh`` ended with
``11 passed, 0 failed``.

The release changes only the top. The fill FIFO has eight entries of 279
bits, each written through its own clock gate, with 4-bit Gray pointers and
a prefetch head register that frees an entry at its copy. Both outlines are
fixed in the flow at the values frozen at release 1.0.

Sign-off
--------

Both levels pass under the release bars, with the locked testbench and
nothing on the pending list.

::

  SIGNOFF PASS filter_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sampler: 31 passed; not applicable: frozen, antenna, rebuilt

  sampler
  slack setup/func/SS   0.023684 ns (at least 0), u_request_port/height[2]$_SDFFE_PN0P_/QN to u_issue_unit/corner_select[4]$_SDFFCE_PN0P_/D
  slack hold/func/FF    0.005009 ns (at least 0), fill_data[28] to u_fill_fifo/port_entry[28]$_DFF_P_/D
  ir drop/VSS           1.3204 % (at most 2), 9.24 mV at u_part1 (265.41, 265.584)
  power total           122.6 mW on the run test=workload, mode func, corner TT
  clocks slew/func/TT   46.981 ps (at most 60), u_issue_unit/pix_origin_x[1]$_DFF_P_/CLK; 0 of 7125 pins over
  mutants all           96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  goals bench_fill_beats_per_kcycle 1000 (at least 990)
  goals bench_miss_pixels_per_kcycle 456 (at least 450)
  faults fifo_seven_entries   the command exited with 2 and printed 'FAIL fifo round trip'
  record                23 of 23 items passed

Faults 7 of 7 at the top, with the new FIFO fault among them, and every
fault of the partition caught as well. Flat timing passed in all four
sessions with 0 unconstrained endpoints: setup +22.3 ps at SS (inside the
partition), hold +5.0 ps at FF.

The partition came out as in ``release-1``. Its synthesized and final
netlists, its three Liberty views and its LEF are byte for byte those of
``release-1`` (md5), and its sign-off figures are equal (setup +10.2 ps,
hold +5.2 ps, 24.56 mW, 3,572.8 um2). The top's synthesized and final
netlists and its routed picture equal those of the working run
``top-route-9``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-1``)
     - release 1.1 (``release-1.1``)
   * - fill windows of ``misses``, seed 1, beats per 1,000 fill cycles
     - 611, 605, 605, 605 into free slots; 594, 600, 600, 605 into valid
       slots; figure 594
     - 1,000 in each of eight; figure 1,000 (goal at least 990)
   * - miss-stream pixels per 1,000 cycles
     - 432
     - 456 (goal at least 450)
   * - top setup at SS
     - +30.6 ps, ``u_fill_fifo/rd_ptr[1]`` through the head mux to
       ``u_fill_control/tap_wdata[193]``
     - +23.7 ps, ``u_request_port/height[2]`` to
       ``u_issue_unit/corner_select[4]``
   * - top hold at FF
     - +3.1 ps, ``fill_data[61]`` to ``u_fill_fifo/port_entry[61]``
     - +5.0 ps, ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``
   * - top cells synthesized, flops
     - 27,953, 5,689
     - 27,105, 7,125
   * - top cells routed, cell area
     - 35,329, 5,108.7 um2
     - 36,960, 5,664.5 um2
   * - start utilization
     - 52.08%, core derived from the synthesized area
     - 52.33% of the fixed 318.06 um core (frozen at 52%)
   * - scan chains of the top
     - 0 to 3: 2,592 to 2,596 through the partitions; 4 (core): 4,269;
       5 (fill): 1,402
     - 0 to 3 unchanged; 4: 4,583; 5: 2,520
   * - power on ``workload`` at TT
     - 124.7 mW
     - 122.6 mW
   * - static IR drop of the top
     - 1.32% VSS, 0.94% VDD
     - 1.32% VSS, 0.93% VDD
   * - ECO hold swaps at the top
     - 97
     - 175

The released worst path ran from the read pointer through the 8:1 head
mux into fill control. With the head register, the storage reaches fill
control only through a register, and that path is gone. The path into the
head register's clock gate enable, from issue through fill control's pop
decision, has +44.3 ps at SS in the flow's own session on the routed
database (extracted wires, propagated clocks), so it does not bind. The
setup path that binds now runs through the request port and issue unit,
as before release 1.0's FIFO change.

Scan chains 4 and 5 were stitched again by location with the added flops.
Chain 4 holds every core flop of the top and sets the shift time. The
chains of the two clocks cannot share flops without lockup latches, so the
added FIFO flops go to chain 5 alone.

What was not run
----------------

The kit has no LVS deck, so sign-off traces the GDS's metal to the cells'
pins, and its DRC deck runs on a drawn share of the die's windows. The
partition was not re-implemented by design; its figures are compared with
``release-1`` above.
