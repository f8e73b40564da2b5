Runs
====

One row a run that decided something. Up to placement, timing is at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5%
derates and 30 ps of setup uncertainty, so it is an estimate and not
sign-off. From the clock tree on, setup is at SS and hold at FF with
propagated clocks, from the flow's own timing: placement parasitics after
the tree, extracted wires after routing. Figures from ``signoff run`` are
named so. The SRAM timing rests on the typical-only fakeram views and is an
estimate. Hold, overflow and DRC are not measured before clock tree and
routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold
     - overflow
     - DRC
     - cells
     - std cell area um2
   * - synth-1
     - ``filter_part``, ``TAPS`` = 4
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 36,587
     - 4,609
   * - synth-2
     - ``filter_part``, ``TAPS`` = 2
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 25,770
     - 3,178
   * - place-1
     - ``filter_part``, ``TAPS`` = 4
     - detailed placement
     - +8.3
     - 0
     - not run
     - not run
     - not run
     - 35,928
     - 4,811
   * - place-2
     - ``filter_part``, ``TAPS`` = 2
     - detailed placement
     - +10.8
     - 0
     - not run
     - not run
     - not run
     - 25,359
     - 3,333
   * - synth-top-1
     - ``sampler`` own logic
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 55,505
     - 7,046
   * - synth-top-2
     - ``sampler`` own logic
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 28,314
     - 3,733
   * - place-top-1
     - ``sampler``
     - detailed placement
     - +34.9
     - 0
     - not run
     - not run
     - not run
     - 31,496
     - 4,098
   * - place-top-2
     - ``sampler``, partition abstract of ``place-2``
     - detailed placement
     - +34.7
     - 0
     - not run
     - not run
     - not run
     - 31,785
     - 4,132
   * - cts-1
     - ``filter_part``, hold margin 15 ps
     - clock tree
     - +27.1
     - 0
     - +14.6 (2,528 hold buffers)
     - not run
     - not run
     - not read
     - not read
   * - cts-2
     - ``filter_part``, hold margin 8 ps
     - clock tree
     - +24.2
     - 0
     - +7.9 (1,130 hold buffers)
     - not run
     - not run
     - not read
     - not read
   * - route-1
     - ``filter_part``, abutted macro stacks
     - detailed routing
     - not read
     - not read
     - not read
     - 0
     - 6
     - 27,250
     - 3,574
   * - route-2
     - ``filter_part``, one row between macros
     - finish, ``signoff run``
     - -68.9
     - -434
     - +2.2 (``signoff run``)
     - 0
     - 0
     - 27,232
     - 3,574
   * - route-3
     - ``filter_part``, tie repair at the floorplan
     - stopped in detailed routing
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - route-4
     - ``filter_part``, tie loads split after global placement, ECO
     - finish, ``signoff run`` (FAIL, 27 passed, 2 pending)
     - +14.7 (``signoff run``)
     - 0
     - +3.9 (``signoff run``)
     - 0
     - 0
     - 28,355
     - 3,628
   * - top-route-1
     - ``sampler``, scan chains 4 and 5, views of ``route-2``
     - detailed routing, ECO
     - +56.7
     - 0
     - -2.9 (``signoff run``, 8 endpoints)
     - 0
     - 0
     - 33,590
     - 4,795
   * - top-route-3
     - ``sampler``, rebuilt against the views of ``route-4``
     - finish, ECO (no swap), partial ``signoff run``
     - +28.9
     - 0
     - -1.1
     - 0
     - 0
     - 33,228
     - 4,761
   * - top-route-2
     - ``sampler``, hold margin 20 ps at global route
     - stopped in global route repair
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
   * - route-5
     - ``filter_part``, frozen RTL, slew margin 45% at global route
     - finish, ECO (10 hold swaps), ``signoff run`` (IR fails)
     - +19.6
     - 0
     - +5.0
     - 0
     - 0
     - 27,034
     - 3,586
   * - route-6
     - ``filter_part``, grid built with 0.3 um macro halos
     - finish, ECO (28 hold swaps), ``signoff run`` OPEN
     - +11.4
     - 0
     - +5.0
     - 0
     - 0
     - 27,010
     - 3,584
   * - top-route-4
     - ``sampler``, frozen RTL, ``route-5`` views, ``scan_mode`` free
     - finish, ECO (64 hold swaps), ``signoff run``
     - +73.8
     - 0
     - +3.4
     - 0
     - 0
     - 35,058
     - 5,070
   * - top-route-5
     - ``sampler``, ``route-6`` views
     - finish, ECO (103 hold swaps), ``signoff run`` (equiv and
       gate-level runs fail)
     - +33.0
     - 0
     - +3.3
     - 0
     - 0
     - 35,533
     - 5,104
   * - top-route-6
     - ``sampler``, scan stitch mended, ``route-6`` views
     - finish, ECO (82 hold swaps), ``signoff run`` OPEN
     - +23.0
     - 0
     - +3.1
     - 0
     - 0
     - 35,529
     - 5,103
   * - route-7
     - ``filter_part``, edge strap pair beside the east stack, stack gaps
       of 0.288 um
     - finish, ECO (11 hold swaps), ``signoff run`` PASS
     - +12.3
     - 0
     - +5.0
     - 0
     - 0
     - 26,891
     - 3,573
   * - top-route-7
     - ``sampler``, ``route-7`` views
     - finish, ECO (89 hold swaps), ``signoff run`` PASS; flat timing
       misses hold by 8.7 ps at FF
     - +32.6
     - 0
     - +3.8
     - 0
     - 0
     - 35,326
     - 5,108
   * - top-route-8
     - ``sampler``, a buffer beside each partition clock pin
     - finish, ECO (97 hold swaps), ``signoff run`` PASS; flat timing
       passes
     - +30.6
     - 0
     - +3.7
     - 0
     - 0
     - 35,329
     - 5,109
   * - release-1
     - ``filter_part``, ``make signoff`` from an empty build folder at
       commit 6fd17e2
     - finish, ECO (11 hold swaps), ``signoff run --release`` PASS
     - +12.3
     - 0
     - +5.0
     - 0
     - 0
     - 26,891
     - 3,573
   * - release-1
     - ``sampler``, the same run
     - finish, ECO (97 hold swaps), ``signoff run --release`` PASS; flat
       timing and every own check pass
     - +30.6
     - 0
     - +3.7
     - 0
     - 0
     - 35,329
     - 5,109
   * - flat-shift-1, flat-shift-2
     - ``sampler`` with ``filter_part``, flat timing of the ``release-1``
       netlists and SPEF at commits 68ba8f2 and 856e9c4
     - flat timing PASS in both modes at SS and FF, with 0 unconstrained
       endpoints in ``shift`` (4,096 before)
     - +22.3
     - 0
     - +3.1
     - not run
     - not run
     - as ``release-1``
     - as ``release-1``

   * - release-1.1
     - ``filter_part`` and ``sampler``, ``make signoff`` from an empty build
       folder at commit 42e0ec7
     - finish, ECO (11 and 175 hold swaps), ``signoff run --release`` PASS
       at both levels; flat timing and every own check pass
     - +23.7 (top), +10.2 (partition)
     - 0
     - +5.0 (top), +5.2 (partition)
     - 0
     - 0
     - 36,960 (top), 26,891 (partition)
     - 5,664 (top), 3,573 (partition)
   * - release-1.2-1
     - ``filter_part`` and ``sampler``, ``make signoff`` from an empty build
       folder at commit efe63ab
     - finish, ECO (11 and 179 hold swaps); ``signoff run --release`` PASS
       for ``filter_part``, FAIL for ``sampler`` on ``faults`` alone (8 of
       9: ``wide_partition_channel`` failed without its fault) and the own
       check ``targets`` failed, both since check-targets ran the top's
       floorplan check without the partition's database (fixed in
       ee6e48f); every other check passed. Top scan chains balanced
       (2,992 x 4, 2,991, 2,520)
     - +21.0 (top), +10.2 (partition)
     - 0
     - +2.8 (top), +5.2 (partition)
     - 0
     - 0
     - 36,827 (top), 26,891 (partition)
     - 5,651 (top), 3,573 (partition)
   * - release-1.2
     - ``filter_part`` and ``sampler``, ``make signoff`` from an empty build
       folder at commit 711e2d6
     - finish, ECO (11 and 179 hold swaps), ``signoff run --release`` PASS
       at both levels (30 and 31 checks, faults 3 of 3 and 9 of 9); flat
       timing and every own check pass (12 of 12). Netlists, views and
       layout equal ``release-1.2-1``'s
     - +21.0 (top), +10.2 (partition)
     - 0
     - +2.8 (top), +5.2 (partition)
     - 0
     - 0
     - 36,827 (top), 26,891 (partition)
     - 5,651 (top), 3,573 (partition)
   * - release-1.3 (start 1)
     - ``filter_part`` and ``sampler``, ``make signoff`` from an empty build
       folder at commit b169f09
     - partition finish with the figures of ``release-1.2``; the top
       stopped in detailed placement, DPL-0036 on ``output526``, the port
       buffer of ``scan_out[4]`` left over ``u_part3`` (fixed in 68810ec)
     - +10.2 (partition)
     - 0
     - +5.2 (partition)
     - 0
     - 0
     - 26,891 (partition)
     - 3,573 (partition)
   * - release-1.3 (start 2)
     - the same clone at commit 68810ec: the top from global placement,
       then ``scripts/signoff.sh``
     - finish, ECO (13 setup, 1 slew and 118 hold swaps);
       ``signoff run --release`` PASS for ``filter_part`` (30 checks), and
       the top's ``electrical`` check failed on the slew at
       ``u_part0/scan_in[0]``, 234.9 ps at SS (fixed in ca2cf4f); stopped
       in the top's ``faults`` check
     - +20.7 (top, the flow's own)
     - 0
     - +2.2 (top, the flow's own)
     - 0
     - 0
     - as start 3's placement
     - as start 3's placement
   * - release-1.3 (start 3)
     - the same clone at commit ca2cf4f: the top from global routing, the
       hand-off views, the top's ``signoff run --release`` and the
       project's own checks
     - finish, ECO (13 setup and 124 hold swaps), ``signoff run --release``
       FAIL for the top on ``record`` alone (cell area and synthesized
       cells past 2% of release 1.2's record; 30 checks passed, faults 9
       of 9); own checks 10 of 10. Record renewed afterwards; a working
       ``signoff run`` of the top then PASS (31 checks, record 23 of 23)
     - +15.0 (top), +10.2 (partition)
     - 0
     - +3.6 (top), +5.2 (partition)
     - 0
     - 0
     - 35,921 (top), 26,891 (partition)
     - 5,513 (top), 3,573 (partition)
   * - release-1.3-2
     - ``filter_part`` and ``sampler``, ``make signoff`` from an empty build
       folder at commit 09a4e33
     - finish, ECO (1 clock driver and 11 hold swaps; 13 setup and 124 hold
       swaps), ``signoff run --release`` PASS at both levels (30 and 31
       checks, faults 3 of 3 and 9 of 9, record 20 of 20 and 23 of 23);
       flat timing and every own check pass (10 of 10). Netlists and layout
       equal ``release-1.3`` (start 3)'s
     - +15.0 (top), +10.2 (partition)
     - 0
     - +3.6 (top), +5.2 (partition)
     - 0
     - 0
     - 35,921 (top), 26,891 (partition)
     - 5,513 (top), 3,573 (partition)

Bench runs after release 1.0
----------------------------

These runs change the testbench and the project's checks only. The RTL,
constraints and flow of both levels are those of ``release-1``.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - bench-2
     - ``signoff run --only lock,design,bench,mutants,coverage -j 4`` on
       ``sampler`` and on ``filter_part``, with the tests of commit 7661313
     - PASS at both levels. Reset sweeps of 20, 23 and 21 instants, fill
       windows 594 to 611 beats per 1,000 fill cycles (figure 594), 432
       miss-stream pixels per 1,000 cycles. Top mutants 29 of 30 and 20 of
       20, coverage 99.8% and 99.7%. Partition 30 of 30 and 20 of 20, 100%
       and 100% with its own-port bench (29 of 30, 99.4% and 99.1% by the
       top's bench alone), as in ``release-1``.
   * - trial-fifo8-synth
     - ``make synth-sampler`` and the flow's outline step
       (``flow/floorplan/outline.py``) in a scratch copy whose fill FIFO
       has eight plain entries and 4-bit pointers, with the partition's
       views of ``release-1``. The trial RTL is not committed.
     - 34,344 cells (27,953 released), 6,813 flops (5,689), 4,484.5 um2 of
       cells (3,683.3), SLVT 30.0%. Core 320.76 um and die 322.92 um against
       318.06 um and 320.22 um, so the outline would grow (review finding
       R10).
   * - signoff-top-2
     - ``signoff run --release -j 4`` on ``sampler`` at commit 94dd7e7, on
       the routed databases and views of ``release-1``
     - SIGNOFF PASS, 31 checks passed, every figure as in ``release-1``
       (setup +30.6 ps, hold +3.1 ps) but the fill figure, 594. Faults 6 of
       6, the shift flat timing fault printing "unconstrained, none
       allowed". Mutants 29 of 30 and 20 of 20.

Release 1.1 runs
----------------

These runs implement the eight-entry fill FIFO with its prefetch head
register at the top, in a working build that started as a copy of the
``release-1`` build folder. Only the top's RTL, constraints and flow
changed. The partition's stages were not redone, except as the first row
says.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - part-stamps-1
     - ``make gp-filter_part`` after the shared outline and scan scripts
       changed (commits e3c639c and 728ec4a)
     - The partition's floorplan and global placement ran again, and
       ``2_floorplan.odb``, ``2_floorplan.sdc``, ``3_3_place_gp.odb`` and
       the outline fragment came out byte for byte as in ``release-1``
       (md5 448a7562, 28910f3f, 00ceab28). Their content stamps did not
       change, so no later stage of the partition ran, and
       ``make final-filter_part abstract-filter_part`` then ran none. The
       views read by the top are those of ``release-1``.
   * - synth-top-3
     - ``make synth-sampler`` at commit 26b953a's RTL
     - 27,105 cells (27,953 in ``release-1``), 3,940.7 um2 (3,683.3),
       7,125 flops (5,689), SLVT 24.5%. Start utilization 52.33% of the
       fixed 318.06 um core.
   * - bench-3
     - ``signoff run --only lock,design,bench,mutants,coverage -j 4
       --record`` on both levels
     - PASS at both levels. Fill windows 1,000 in each of eight (594 to 611
       in ``bench-2``), 456 miss-stream pixels per 1,000 cycles (432).
       Top mutants 29 of 30 and 20 of 20 (survivor
       ``row_sequencer.sv:181``, as before), coverage 99.8% and 99.7%.
       Partition 30 of 30, 20 of 20, 100% and 100%.
   * - fifo-round-trip-1
     - ``make fifo-round-trip`` (``tb/README.rst``, section Fill FIFO round
       trip)
     - PASS. Round trip at most 7 fill cycles with one entry to spare, 8
       behind a beat 0 held one core cycle with none to spare, full rate
       for holds up to two core cycles.
   * - top-route-9
     - ``make final-sampler`` from synthesis, 8 threads, 67 minutes
     - Placed +59.9 ps (ideal clocks). Global route 0 overflow, +5.7 ps
       setup and +8.0 ps hold after repair, the head register's clock
       gate enable worst. Detailed route 0 violations. ECO 175 hold swaps,
       then +23.7 ps setup and +2.2 ps hold in the flow's session. 36,960
       cells placed, 5,664.5 um2.
   * - signoff-top-3
     - ``signoff run --only`` every group but ``drc``, ``-j 8 --record``,
       on ``top-route-9``
     - 27 groups passed. Setup +23.7 ps at SS, ``u_request_port/height[2]``
       to ``u_issue_unit/corner_select[4]``. Hold +5.0 ps at FF,
       ``fill_data[28]`` to ``u_fill_fifo/port_entry[28]``. 122.6 mW
       (124.7), drop 1.32% VSS and 0.93% VDD. ``crossings`` failed on the
       entry that named the FIFO words ``u_fill_fifo.storage``, since each
       entry is now ``u_fill_fifo.storage[N].word``; with the name mended
       it passed 6 of 6 in a run of its own. ``levels`` failed, since the
       partition's last full run predates the new bench RTL. ``drc`` in a
       run of its own (``-j 4``, 43 minutes): PASS, 3 of 3, on 218 of the
       die's 1,089 windows.
   * - flat-3
     - ``make flat-timing`` on ``top-route-9`` with the ``release-1``
       partition
     - PASS in all four sessions, 0 unconstrained endpoints. Setup +22.3
       ps at SS (inside the partition, as before), hold +5.0 ps at FF.

Release 1.2 runs
----------------

These runs balance the top's five core scan chains (Elecampane-TU sampler
specification, section Balanced chains at the top), in the working build of
release 1.1. Only the top's flow, the floorplan and scan check, the scan
shift simulation's report reader and the faults changed. The partition's
stages were not redone: its stage stamps in the working build are those of
``release-1.1``'s working runs (``part-stamps-2``).

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - balance-r11-1
     - the new floorplan and scan check (commit 3f0f2d7) on
       ``release-1.1``'s routed top database
     - FAIL, as R28 expects: "scan chain balance: lengths 2592 2596 2592
       2596 4583 2520, through 4 4 4 4 0 0 blocks traced in
       build/filter_part/results/asap7/filter_part/base/6_final.odb, spread
       1991 within a clock". Every other item passed.
   * - guard-1
     - the top's floorplan hook (``flow/sampler/scan_floorplan.tcl``) on
       the synthesized top with chain 0 named in ``SCAN_CHAINS``, in a
       scratch session
     - The flow stops before any cell is removed: "[ERROR FLW-0723]
       scan_out[0] is driven by u_part3 (filter_part),  not by a tie cell
       or a buffer: chain 0 must not be stitched in name order".
   * - stitch-gp-1
     - the top's new stitch (``flow/sampler/scan_stitch.tcl``) on
       ``top-route-9``'s ``3_3_place_gp.odb`` in a scratch session; the
       floorplan and scan check, the scan shift simulation, and both new
       faults on copies of the result
     - Partition chains 648, 649, 648, 649 read from the partition's
       database; shares 400, 396, 400, 396 and 2,991; chains 2,992, 2,992,
       2,992, 2,992, 2,991 and 2,520, balance spread 1. Scan shift PASS on
       all six chains (720 s of simulation). One flop moved from chain 1 to
       chain 0: "FAIL scan chain balance: lengths 2993 2991 2992 2992 2991
       2520 ... spread 2". Chain 0 cut at its 201st top flop: "FAIL chain 0
       (clk_core, scan_in[0] to scan_out[0]): no length".
   * - top-route-10
     - ``make final-sampler`` at commit 3f0f2d7, 8 threads, 63 minutes.
       Make redid the top's synthesis, since its settings file changed,
       and its synthesized netlist came out byte for byte as in
       ``top-route-9`` (27,105 cells, 7,125 flops).
     - Start utilization 52.33%. Global placement then the shared stitch of
       chains 4 and 5 (46 buffers without load removed) and the tail
       stitch. Placed hop length of all chains 22,321 um against 20,123 um
       in ``release-1.1``'s placed database, longest new hop 72 um (223 um
       before). After the tree +15.3 ps setup and +7.9 ps hold (3,003
       hold buffers). Global
       route 0 overflow, +5.1 ps and +8.0 ps after repair (199 hold
       buffers). Detailed route 0 violations. ECO 179 hold swaps, then
       +21.0 ps setup and +0.6 ps hold in the flow's session. 36,827
       cells, 5,651.3 um2.
   * - signoff-top-4
     - ``signoff run --only`` every group but ``drc``, ``-j 8 --record``,
       on ``top-route-10``; ``drc`` in a run of its own at ``-j 4``
     - 28 groups passed. Setup +21.0 ps at SS,
       ``u_coord_pipe/u_scale_x/origin[2]`` to
       ``u_issue_unit/corner_x[6]``. Hold +2.8 ps at FF, ``fill_data[28]``
       to ``u_fill_fifo/port_entry[28]``, in both modes. ``shift``: setup
       +816 ps at SS. ``rtl`` and ``equiv`` compare with ``scan_en`` = 0
       and leave out ``scan_out[0]`` to ``scan_out[5]``. 122.7 mW, drop
       1.32% VSS and 0.93% VDD. ``levels`` failed, as in ``signoff-top-3``,
       since the working build's partition sign-off predates the release
       1.1 RTL. ``drc`` (``-j 4``, 2,674 s beside other runs): PASS, 3
       of 3, on 218 of the die's 1,089 windows.
   * - flat-4
     - ``make flat-timing`` on ``top-route-10`` with the ``release-1``
       partition
     - PASS in all four sessions, 0 unconstrained endpoints. ``func``:
       setup +21.0 ps at SS (top), hold +2.8 ps at FF (``fill_data[28]``).
       ``shift``: setup +816.1 ps at SS, hold +2.8 ps at FF. The new hops
       are in the class partition to top: 100 endpoints, hold +9.0 ps at FF
       and setup +664.1 ps at SS in ``func``.
   * - scan-top-1
     - ``make scan-sim-sampler``, the floorplan and scan check and
       ``make scan-wire-sampler`` on ``top-route-10``'s ``6_final.odb``;
       both new faults on copies of it
     - Scan shift PASS on all six chains (2,992 x 4, 2,991, 2,520).
       Floorplan and scan check PASS, balance spread 1. Scan wiring: hop
       length 23,895 um (21,652 in ``release-1.1``), scan-only nets 9,527
       um routed (10,784), shared nets 38,059 um (35,215); longest hop the
       RTL's ``scan_in[0]`` to ``u_part0`` link, 406.8 um, as before;
       longest new hop 72.0 um (222.2). Moved flop: "FAIL scan chain
       balance ... spread 2"; cut chain 0: "FAIL chain 0 (clk_core,
       scan_in[0] to scan_out[0]): no length".
   * - part-stamps-2
     - the partition's stage stamps and views in the working build after
       ``top-route-10`` and ``signoff-top-4``
     - Unchanged: ``floorplan.done`` 03:17:45 and ``gp.done`` 03:19:43 of
       2026-12-25, the other stamps of 2026-12-24, ``6_final.odb`` md5
       ae1c4850, LEF e57827e4, slow Liberty 1a224aea, fast eb8028ce.

The records of these runs are in ``first_synthesis.rst``,
``first_placement.rst``, ``partition_route.rst``, ``top_route.rst``, ``release.rst``,
``flat_shift.rst``, ``release_1_1.rst``, ``release_1_2.rst`` and
``release_1_3.rst``. The
pictures ``filter_part_placed.png`` and ``filter_part_routed.png`` are of
``place-2`` and ``release-1``, which drew the latter the same as
``route-7``. ``sampler_placed.png`` and ``sampler_routed.png`` are of
``release-1.3``, whose placed database is that of its second start: the
fill FIFO and its eight entries stand in the middle of the south strip,
between the fill pins and the spine, as the FIFO of release 1.0 did. The figures of
each full ``signoff run`` are in ``signoff.csv``, which the command writes.
