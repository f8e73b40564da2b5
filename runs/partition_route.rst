Partition clock tree and routing
================================

The partition was taken from placement through its clock tree, routing and
finish several times. Timing below is the flow's own at SS and FF unless a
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

Route-5
-------

Built again from synthesis on the RTL that narrows the origin ports and the
column input (review findings R18 and R19). Synthesis gave 24,805 cells
(SLVT 34.2%), so the outline came down to a 107.46 um die and a 105.3 um
core. The router ended with no violation.

The first finish, with a slew margin of 20% after placement and at global
route, left 21 pins over the 227 ps limit in the final report, all on one
104-pin branch of the ``rst_core_n`` tree (a BUFx6f from placement repair),
worst 261.3 ps. The ECO's new slew step gave that driver its SLVT flavour,
which brought it to 243.2 ps, and the wire itself was the rest. Global
route now repairs with a margin of 45% (``ROUTE_SLEW_MARGIN``, a hook of its
own), which put 474 buffers on 257 nets::

    [INFO FLW-0750] slew margin at global route: 45%
    [INFO RSZ-0034] Found 284 slew violations.
    [INFO RSZ-0038] Inserted 474 buffers in 257 nets.

After routing again and the ECO (no setup swap, no slew swap, 10 hold
swaps), the final report had no pin over the slew limit, setup +19.6 ps and
hold +5.0 ps.

.. list-table:: ``signoff run`` of ``filter_part`` on route-5
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, setup +16.6 ps at SS, hold +6.6 ps at FF
   * - structure, electrical
     - pass; only their pending rows were left, which were removed
   * - ir
     - fail, VSS 0.696% (4.87 mV) against 0.5%, on the rail at
       y = 98.28 um east of x = 84 um
   * - the other 22 checks
     - pass, 24.65 mW on the ``workload`` run, 27,034 cells placed

The rail at y = 98.28 um is the first above the east tap macro stack. The
rows stop 1.08 um short of each macro, and the power grid cut the core
straps at that halo and a little more: east of the last strap outside the
stack (x = 84.18 um) the VSS straps began at y = 98.80 um, so that rail met
no strap over 22 um and was fed from one end. The top's views of this run
served ``top-route-4``.

Route-6
-------

The grid is now built with macro halos 0.3 um tall, and the full halos
come back for placement once the grid and the pins are in. The core straps
then cross the rail at y = 98.28 um (vias at x = 88.5 to 105.78 um), and
the power grid tool gave 32 new notes that it left out a via next to a
macro edge and 16 that it removed one. The router ended with no violation;
the ECO slowed 28 cells for hold and swapped nothing else; the final report
read setup +11.4 ps, hold +5.0 ps and no slew miss.

.. list-table:: ``signoff run`` of ``filter_part`` on route-6
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, setup +9.8 ps at SS, hold +5.5 ps at FF
   * - ir
     - fail (pending), VSS 0.557% (3.90 mV) against 0.5%, on the rail at
       y = 97.2 um between x = 84.18 um and the east stack's halo
   * - the other 25 checks
     - pass, 24.67 mW on the ``workload`` run, 27,010 cells placed,
       3,584 um2 of cells, utilization 58.7%

The new worst rail lies beside the east stack, where a clock leaf buffer
and normalizer cells sit at the halo's edge, 4.3 um east of the last
strap. A strap or rail vias along the halo edges would cure both rails; it
needs both levels built again and has not been run.


Route-7
-------

The regular M5 straps sit on a 4.32 um pitch, and the one that fell on the
east stack's halo was dropped, so the rows between x = 84.3 um and the halo
at 88.56 um were fed from their west end only. The grid now adds an M5
pair just inside any row end that lies more than a quarter pitch from the
regular straps. Only the east stack needs one (VSS at 88.05 um, VDD at
88.24 um, 4.07 um from the last regular pair); the west rows begin 0.5 um
from a strap and get none. The pair has vias down to the rails and up to
the M6 straps::

    [INFO FLW-0741] edge strap pair at 88.108 um, 4.07 um from the core straps

Macro placement snaps to the M4 pitch of 48 nm, which had taken two stack
gaps of one row (0.27 um) down to 0.24 um. The gap is now rounded up to
0.288 um, and the floorplan check fails a gap below one row; on the
placement of route-6 it reported::

    FAIL even word column stack: not one column with gaps of 0.24 0.288 0.24 um (target 0.272), ...

Global routing ended without overflow and the router without violations.
The ECO slowed 11 cells for hold and swapped one clock leaf driver; the
final report read setup +12.3 ps and hold +5.0 ps.

.. list-table:: IR drop of ``filter_part``, ``signoff run``
   :header-rows: 1

   * - rail
     - route-6
     - route-7
   * - VSS
     - 0.557% (3.90 mV), beside the east stack
     - 0.238% (1.67 mV), at a clock leaf buffer near x = 28.5 um
   * - VDD
     - 0.482% (3.37 mV), at the same place
     - 0.215% (1.50 mV), at the same buffer

.. list-table:: ``signoff run`` of ``filter_part`` on route-7 (commit 2d6d4c4)
   :header-rows: 1

   * - check
     - result
   * - verdict
     - SIGNOFF PASS, 27 checks passed, the rest not applicable
   * - slack
     - setup +10.2 ps at SS (``rst_core_n`` to
       ``u_normalizer/nearest_21[13]``), hold +5.2 ps at FF
       (``tap_wdata[159]`` to ``tap_wdata_q[159]``)
   * - power
     - 24.56 mW on the ``workload`` run
   * - size
     - 26,891 cells placed, 3,573 um2 of cells, utilization 58.6%
   * - mutants
     - 29 of 30 and 8 of 8 control mutants caught (the extended ``config``
       run catches the three range table mutants); the survivor is the
       nearest-tap choice at ``rtl/row_sequencer.sv:77``, which no request
       at the sampler's ports reaches
   * - coverage
     - lines 99.4%, branches 99.1%

The first run on this database failed only its ``ir`` check, because the
pending row for the old rail had nothing left to excuse. The row was
removed and the run repeated.
