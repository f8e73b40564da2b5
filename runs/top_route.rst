Top clock tree and routing
==========================

The top was placed with scan chains 4 and 5 stitched, given its clock tree,
routed and finished. Its placement, clock tree and routing used the
partition views of ``route-2``. Its finish merged the GDS of the partition
run named in the run table, and ``signoff run`` read that run's views.

Scan
----

The top's own flops were swapped for scan flops after the floorplan and
stitched by location after global placement, one chain per clock. Chain 4
holds 4,382 ``clk_core`` flops and chain 5 holds 1,402 ``clk_fill`` flops.
The 18 flops of the reset synchronizers and of the three ``sync_cell``
instances stay plain. The floorplan check passed its scan items, and
placement gave WNS +93.8 ps at SS with ideal clocks.

``func.sdc`` held ``scan_en`` at 0, so repair saw no load on its net and
left 5,788 scan enable pins on the port. The flow now leaves ``scan_en``
free, which also gives the shift paths between neighbouring flops their
hold repair. Sign-off's modes still hold it.

Clock tree
----------

A first tree built from the placed partition views, whose clock pin showed
the ideal clock's 1,190 fF, put two partitions on one BUFx12 with a 1.9 ns
slew and balanced against them with 157 delay buffers. With the routed
views, whose clock pin is the partition's root buffer and whose insertion
delay is 152 to 196 ps at SS, one delay buffer was enough::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 1 delay buffers

The top's registers are reached at up to 483 ps and the partitions' clock
pins at 239 ps. Hold repair after the tree inserted 1,246 buffers for 820
endpoints. The spine regions were removed after placement, because clock
and repair buffers join no region and found no free row inside them
(DPL-0036 on 240 cells).

Routing
-------

Global routing had no overflow (M3 at 16%). Detailed routing ended with no
violation. The ECO found no setup path within its margin (+56.7 ps), but
extraction read hold at -3.65 ps on some fill port registers and -2.2 ps at
the guide macros' write data, where the global route estimate had passed
them. A second route (``top-route-2``) repaired hold to 20 ps at global
route. That margin took in 4,956 endpoints, nearly all of them scan inputs
between neighbouring flops::

    [INFO RSZ-0046] Found 4956 endpoints with hold violations.
         2140 |       0 |    2178 |            0 |    +0.3% |  11.445 |   0.000 | ...

It had added 2,178 buffers after ten minutes and was stopped, because the
misses it was meant for are 13 endpoints, -20.8 ps in all, by the flow's extraction. ``top-route-1``
stands, and its hold misses are listed as pending. The next route repairs
the guide macro inputs and the fill port registers by themselves.

Sign-off of top-route-1
-----------------------

``signoff run`` passed 23 checks, DRC, routing, IR, power (125 mW with the
partitions' own runs), mutants and coverage among them, and failed six:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - hold -2.9 ps at FF, 8 endpoints
     - the fill port registers, which the global route estimate passed
   * - electrical
     - 91 pins over the slew limit, worst 2.97 ns
     - ``scan_mode``, held constant in ``func.sdc``, was never buffered
   * - lvs, macros
     - 958 open nets at the partition pins, 252 LEF differences in the
       implant obstructions
     - found later (``top-route-4``): the floorplan stage was not redone
       for a new partition LEF, so the top kept the pins and obstructions
       of an older partition run (review finding R22)
   * - gatesim
     - every gate-level run stops at the first clock edge
     - the pixel queue assertion in ``u_part0`` with registers started at
       all ones, before the partition had seen a reset (found later, review
       finding R23)
   * - levels
     - the partition's run is not PASS
     - its structure and electrical misses

The scan shift simulation passed all six chains (1,402 to 4,382 flops, 21
minutes in Icarus).

Top-route-3
-----------

The top was built again from synthesis against the views of ``route-4``.
It routed with no violation, and the ECO found no path within its margin
(+28.9 ps setup, -1.1 ps hold by the flow's extraction). A partial
``signoff run`` (lvs, macros, slack, electrical) gave the same 958 LVS
opens and 252 LEF differences, hold -3.1 ps at 2 endpoints, and the
``scan_mode`` slew on 26 pins.

The rebuild started at synthesis, whose netlist did not change, so the
floorplan stage was skipped and the database kept the partition LEF that
it had read at the first synthesis. That is the cause of both misses.

Top-route-4
-----------

Built from synthesis on the frozen RTL against the views of ``route-5``,
with the floorplan stage now tied to the partition LEF's content,
``scan_mode`` left free in the flow, a slew margin of 45% at global route
(1,600 buffers on 932 nets, where 10 minutes of repair went) and the ECO's
hold and slew steps. The router ended with no violation. The ECO slowed 64
cells for hold in three rounds (SDFHx1 and BUFx2 from LVT to RVT among
them) and found two pins within 210 ps of slew whose drivers were already
SLVT. The final report read setup +73.8 ps, hold +3.4 ps and no slew miss,
with 42,092 cells of which 7,034 taps.

A partial ``signoff run`` on this database and the ``route-5`` views
(lvs, macros, slack, electrical, gatesim) passed all five but for their
pending rows, which were removed: no open net, the partition LEF equal to
the database's, every gate-level run passing, no hold miss and no slew
miss. These were the misses of ``top-route-1``.

In every ECO session since the hold step was added, the worst setup slack
reported after the hold swaps has read about -1 ns (-972.8 ps on
``top-route-3``, -1,054 ps on the partition's ``route-5``) while the worst
path of each group met; the same swap list applied in a fresh session read
+28.9 ps on ``top-route-3``, and the final report of each run, read in a
session of its own, met setup. The session's own figure after the swaps is
therefore not used.

Top-route-5
-----------

Built from placement against the views of ``route-6`` (the partition LEF
was unchanged, so synthesis and floorplan stood). Global route repair put
1,643 buffers on 972 nets, the router ended with no violation, and the ECO
slowed 103 cells for hold in four rounds. A first finish gave two clock
trunk buffers SLVT flavours, since the partitions count as registers to
the timer; the clock step now leaves them out and the finish was run
again. Its final report read setup +33.0 ps, hold +3.3 ps and no slew miss.

.. list-table:: ``signoff run`` of ``sampler`` on top-route-5
   :header-rows: 1

   * - check
     - result
   * - slack, electrical, clocks
     - pass, setup +33.0 ps at SS, hold +3.1 ps at FF, clock slew 51.9 ps
       at TT
   * - drc, lvs, routing, macros, grid, crossings
     - pass
   * - bench, mutants, coverage
     - pass, 28 of 30 and 20 of 20 mutants, lines 99.8%, branches 99.7%
   * - equiv, rtl
     - fail, ``u_fill_fifo.ready_q`` differs from the synthesized netlist
       and the RTL
   * - gatesim
     - fail, every final-netlist run stalls with ``fill_ready`` low
   * - power, ir
     - cannot run, the workload stalls on the final netlist
   * - levels
     - open, the partition's run is OPEN

The ready register's logic read a fill data register in place of bit 2 of
the write pointer. The fault was there from global placement on: the
floorplan's provisional chain 5 ended on ``u_fill_fifo/wr_ptr[2]``, timing
driven placement put one buffer on that flop's output for both the scan
port and the ready logic, and the stitch walked back through that buffer
and reconnected its input to the chain's last flop (review finding R24).

Flat timing on ``route-6`` with this run passed in both modes: setup
+22.7 ps at SS, hold +3.1 ps at FF.

Top-route-6
-----------

Built again from the floorplan (its targets file had changed, and the
outline came out the same) with the mended scan stitch. The buffer on the
old provisional end of chain 5 now keeps its input on
``u_fill_fifo/wr_ptr[2]``. Global route repair put 1,639 buffers on 969
nets, the router ended with no violation, and the ECO slowed 82 cells for
hold in three rounds and swapped nothing else. Final report: setup
+23.0 ps, hold +3.1 ps, no slew miss.

``signoff run`` ended SIGNOFF OPEN with 28 checks passed and ``levels``
open (the partition's run is OPEN): setup +23.0 ps at SS, hold +2.8 ps at
FF, clock slew 51.8 ps at TT, DRC and LVS clean, equivalence and every
gate-level run passing, 125.1 mW on the ``workload`` run with each
partition at its own run's 24.67 mW, IR 1.33% on VSS and 0.94% on VDD at
the bump sites, mutants 28 of 30 and 20 of 20. Flat timing with
``route-6`` passed (setup +22.7 ps at SS, hold +2.8 ps at FF), and the
scan shift simulation passed all six chains (1,402 to 4,269 flops).

Top-route-7
-----------

Built again from synthesis with the views of ``route-7``, whose LEF had
changed. The ECO slowed 89 cells for hold and swapped one clock leaf
driver; the final report read setup +32.6 ps and hold +3.8 ps.
``signoff run`` ended SIGNOFF PASS with 29 checks passed (commit
dd17ec3): setup +32.6 ps at SS, hold +3.4 ps at FF, clock slew 53.2 ps at
TT, 124.6 mW, IR 1.32% on VSS and 0.94% on VDD, 35,326 cells and
5,108 um2 of cells, mutants 28 of 30 and 20 of 20, and ``levels`` reading
the partition's PASS.

Flat timing failed at FF in both modes, on 52 paths from the top into the
partitions::

    FAIL func fast: ... hold WNS -8.7 ps, TNS -230.9 ps, 52 failing
      top to partition         setup   +582.5  hold     -8.7  endpoints 3454

The worst runs from ``u_spine3/pix_mask[3]`` to ``u_part3/pixel_9[30]``,
which the top's own analysis with the partition's view had at +23.8 ps, a
difference of 32.5 ps. One top buffer, between the two partitions of a
row, drives both clock pins over 43.9 fF, and the top's analysis reads a
133 ps edge at each pin at FF. The views are scalar, taken with a sharp
edge at the pin, so that edge changes nothing in the top's analysis,
while in flat timing the partition's own root buffer sees it:

.. list-table:: Clock of ``u_part3`` at FF, top-route-7
   :header-rows: 1

   * - point
     - top with views
     - flat
   * - top buffer ``clkbuf_1_0__f_clk_core``, output
     - 98.4 ps
     - 98.4 ps
   * - partition pin
     - 142.1 ps, 133 ps edge
     - inside the net
   * - partition root buffer ``clkbuf_regs_0_clk_core``, output
     - in the view's arcs
     - 175.1 ps
   * - capture flop ``pixel_9[30]``
     - in the view's 81.8 ps hold arc
     - 273.7 ps

The fix gives each partition clock pin a buffer of its own, 1 um outside
the partition's edge, after the tree is built and before repair, so that
the edge at the pin matches the views.

Top-route-8
-----------

Built again from the clock tree with a BUFx12 placed 1 um outside each
partition's clock pin after the tree and before repair::

    [INFO FLW-0734] u_part3/clk_core buffered at 210.68 152.976 um

Repair after the tree found the same 766 hold endpoints and inserted the
same 1,133 buffers as on ``top-route-7``, and the router ended with no
violation. The ECO slowed 97 cells for hold. Final report: setup
+30.6 ps and hold +3.7 ps. ``signoff run``
ended SIGNOFF PASS with 29 checks passed (commit af905a0, with the
extended ``lag`` run): setup +30.6 ps at SS, hold +3.1 ps at FF, clock
slew 52.8 ps at TT, 124.65 mW, IR 1.32% and 0.94%, mutants 29 of 30 and
20 of 20, 35,329 cells.

.. list-table:: Flat timing at FF, hold, ``route-7`` with each top
   :header-rows: 1

   * - class
     - top-route-7
     - top-route-8
   * - top to partition
     - -8.7 ps (52 failing)
     - +7.6 ps
   * - partition
     - +4.8 ps
     - +6.2 ps
   * - partition to top
     - +31.2 ps
     - +18.2 ps
   * - top
     - +3.8 ps
     - +4.7 ps
   * - ports
     - +3.3 ps
     - +3.1 ps

Flat timing passes in both modes at SS and FF, and the scan shift
simulation passes all six chains. ``make check-targets`` passes (142,893
cells, 36 macros).
