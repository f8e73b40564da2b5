Partition clock tree and routing
================================

The partition was taken from placement through its clock tree, routing and
finish three times. Timing below is the flow's own at SS and FF unless a
line names ``signoff run``, whose figures are the sign-off ones.

Hold margin (cts-1, cts-2)
--------------------------

With a hold margin of 15 ps, repair after the tree inserted 2,528 hold
buffers, nearly one for each of the 2,594 scan flops::

    [INFO RSZ-0046] Found 2359 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2528 hold buffers.

Most endpoints were scan inputs, where a chain runs between neighbouring
flops on different leaves. Flat timing reads hold inside a block 4 to 6 ps
worse than the block alone, so the margin came down to 8 ps, which still
covers that.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - hold endpoints repaired
     - hold buffers
     - setup WNS after repair
     - hold WNS after repair
   * - cts-1
     - 15 ps
     - 2,359
     - 2,528
     - +27.1 ps
     - +14.6 ps
   * - cts-2
     - 8 ps
     - 996
     - 1,130
     - +24.2 ps
     - +7.9 ps

The macro clock pins were held off the tree and hung on the nearest leaf of
the ungated register tree (4 to 21 um away). The tree's latency runs from
152 to 196 ps at SS.

Abutted macros (route-1)
------------------------

Global routing had no overflow (M2 33%, M3 33%). Detailed routing fell from
7,140 violations to 6 after four iterations and then stayed there::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M4
    Metal Spacing        6

Each marker lies between the M4 wire into ``rd_out[0]`` of a macro, whose
pin sits 48 nm above the macro's lower edge, and the obstruction of the
macro abutted below it. The three joints of each column gave six. The
macro placement now leaves one row (0.272 um) between stacked macros, and
the router stops after 12 iterations, since the stock 64 only repeated the
last ones. The first attempt was stopped at iteration 17.

Route-2
-------

With the gap, detailed routing ended with no violation. ``signoff run`` on
this database failed six checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -68.9 ps, 8 of 8,622 endpoints, TNS -434 ps
     - the range lookups, which global routing estimated at +6 ps
   * - electrical
     - 2,888 pins over the 227 ps slew limit, worst 9.9 ns
     - one tie cell on 987 pins
   * - structure
     - 15 unread inputs
     - the origin bits above the tap cache address
   * - drc, lvs
     - not run
     - the finish step wrote no GDS
   * - record
     - no row
     - ``runs/signoff.csv`` did not exist yet

Hold passed by 2.2 ps, power was 24.7 mW on the ``workload`` run, and IR,
routing, equivalence, gate-level simulation and the mutants passed.

The tie cell came from hierarchical synthesis. At ``TAPS`` = 2 the row
sequencer's ``lookup_column[0]`` is constant, and synthesis left a tie cell
and a buffer at the module output. The buffer removal at the start of
global placement took the buffer out, so the tie cell drove the loads in
four other modules. A tie repair in the floorplan hook came too early
(route-3, stopped in detailed routing, it split 5 other tie nets and not
this one). The global placement hook now gives every tie load its own tie
cell, 986 of them on this net. The constant itself is dead logic that
synthesis could not remove across the module boundary, and is listed in the
review table.

A first ECO tried to add the tie cells on the routed database and route
their nets again. Its detailed routing climbed past 640,000 violations in
the first iteration and was stopped. The ECO now changes no wire. It
swaps each cell on a path within 10 ps of missing setup, by extracted
timing, for its SLVT flavour. On route-2 that took one round::

    [INFO FLW-0743] threshold round 1: 8 paths within the margin, 29 cells swapped
    worst slack max 31.15
    worst slack min 0.73

The GDS step was added to the finish rule.

Route-4
-------

With every tie load split after global placement (986 tie cells on the
constant net), the router ended with no violation after 12 iterations. By
extraction the ECO found two paths within its margin and swapped 7 cells::

    worst slack max 5.19
    [INFO FLW-0743] threshold round 1: 2 paths within the margin, 7 cells swapped
    worst slack max 14.72
    worst slack min 3.02

The first finish of this run wrote the database after extraction, which
drops the router's patches in memory. ``signoff run`` then found 8,000
Min_Area and 2,200 Corner_Spacing markers and four GDS wires missing. The
ECO now only writes its list of swaps, and a second session applies them
to the routed database.

.. list-table:: ``signoff run`` of ``filter_part`` on route-4
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, setup +14.7 ps at SS, hold +3.9 ps at FF
   * - routing, lvs, drc
     - pass
   * - power, ir
     - pass, 24.6 mW on the ``workload`` run
   * - bench, gatesim, mutants, coverage, equiv
     - pass
   * - structure
     - fail, 15 unread origin inputs (pending)
   * - electrical
     - fail, 58 pins at SS over the 227 ps slew limit, worst 239 ps, on a
       129-pin net behind a BUFx24 (pending)

The verdict was SIGNOFF FAIL with 27 checks passed, since the pending
rows were written after the run started. Flat timing across both levels
gave setup +14.7 ps at SS and hold -3.2 ps at FF on 26 endpoints of the
top.
