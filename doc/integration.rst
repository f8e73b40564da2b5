Sampler integration notes
=========================

The sampler is delivered as the hardened top level ``sampler``, which
contains four placed copies of the hardened partition ``filter_part``
(``u_part0`` to ``u_part3``) and four ``fakeram_256x64`` guide macros. Each
partition holds eight ``fakeram7_128x64`` macros, so the block holds 36
macros. Every port is on the south edge of a square die of 320.22 um,
facing the texture front end and the L2 fill path.

Hand-off
--------

``make handoff`` builds every view below from a clean checkout with the
installed tools, into ``build/handoff/filter_part`` and
``build/handoff/sampler``. ``make signoff`` builds them on its way to the
sign-off runs. The views handed over come from run ``release-1`` (commit
6fd17e2), whose records are in ``runs/release.rst``. GDS, netlists
and SPEF are built and never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - for
   * - GDS
     - ``NAME.gds``
     - tape-out merge. The top's GDS contains the partitions and the
       macros' cells.
   * - final netlist
     - ``NAME.v``
     - gate-level simulation, equivalence and chip-level timing. The top's
       netlist instantiates ``filter_part`` four times.
   * - LEF abstract
     - ``NAME.lef``
     - placement and routing above the block. ``filter_part`` has its ports
       on the east edge on M4 and M6 and its supply pins on M6. ``sampler``
       has its ports on the south edge and its supply on the M9 straps.
   * - Liberty timing model
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing the block as one cell. Each corner is written in an OpenROAD
       session of its own from the routed database and its SPEF, from an
       SDC without driving cells.
   * - SPEF
     - ``NAME.spef``
     - the routed block's parasitics for chip-level timing. The kit has one
       set of extraction rules, so one SPEF serves every corner. The top's
       SPEF holds its own nets, and the partitions' come from their own.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the constraints of the two modes, as the block was closed
   * - pin order
     - ``pin_order.txt`` (``sampler`` only)
     - the front end's side of the south edge. ``flow/sampler/pin_order.py``
       writes it from the port list, and the top's pin placement reads it.

Power and IR analysis use 1.5 mW for each ``fakeram7_128x64`` and 2.5 mW
for each ``fakeram_256x64``. On the ``workload`` run, sign-off gives
24.56 mW for a partition and 124.7 mW for the whole sampler with
its partitions (run ``release-1``).

Each level is handed over with its sign-off verdict. A level without
SIGNOFF PASS is handed over from its best routed database and marked as not
signed off, with its open items and their figures. No netlist names the
withdrawn ``fakeram_256x128``, which the flow removes from its copy of the
platform.

The Liberty models and every timing figure of the SRAM read paths rest on
the typical-only fakeram views, and the top's own timing rests on the
partitions' abstracts, so these figures are estimates. Flat timing across
the hierarchy, which reads both netlists and their SPEF, stands in for the
abstracts.

Clocks and resets at the boundary
---------------------------------

Both clocks come from outside the block, and none is generated or divided
inside it.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - where it enters
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - centre of the south edge
   * - ``clk_fill``
     - 800 MHz, asynchronous to ``clk_core``
     - 100 MHz
     - beside it

``rst_core_n`` and ``rst_fill_n`` are active low and may assert
asynchronously. The block synchronizes both. Either input resets the whole
sampler, and the front end must then restart both of its streams. Each input
must stay low for at least four cycles of each clock, with both clocks
running. The first request can be accepted in the third ``clk_core`` cycle
after the later reset input rises, and ``fill_ready`` rises once the fill
domain has seen the core domain out of reset.

In test, ``scan_mode`` holds the clock gates open and the reset
synchronizers released, and ``scan_en`` selects shift. Six chains run from
``scan_in[5:0]`` to ``scan_out[5:0]``. Chains 0 to 3 pass through the four
partitions in series and, from release 1.2, end in a segment of the top's
core flip-flops between ``u_part3`` and ``scan_out[k]``; chain 4 holds the
rest of the top's core flip-flops and chain 5 the fill domain's. No chain
crosses clocks. The flip-flops of the synchronizers and reset synchronizers
are on no chain. Each level's flow lists the order of its chains in
``scan_chains.txt`` among its reports; the top's names each partition part
of chains 0 to 3 ahead of their top flip-flops.

.. list-table:: Scan chain lengths in flip-flops
   :header-rows: 1

   * - chain
     - clock
     - release 1.0
     - release 1.1
     - release 1.2
   * - 0 and 2
     - ``clk_core``
     - 2,592
     - 2,592
     - 2,992 (2,592 in the partitions, 400 at the top)
   * - 1 and 3
     - ``clk_core``
     - 2,596
     - 2,596
     - 2,992 (2,596 in the partitions, 396 at the top)
   * - 4
     - ``clk_core``
     - 4,269
     - 4,583
     - 2,991
   * - 5
     - ``clk_fill``
     - 1,402
     - 2,520
     - 2,520

The longest chain sets the shift cycles of a load. At the 100 MHz shift
rate that is 4,583 cycles and 45.8 us at release 1.1, and 2,992 cycles and
29.9 us from release 1.2, 34.7% less. Chain 5 shifts on ``clk_fill`` and
is shorter than the core chains, so it does not set the load time. The FIFO
entries of release 1.1 are on chain 5 and the head register on the core
chains.

The partitions hold 512 ``ICGx1_ASAP7_75t_R`` clock gates, and the top's
fill FIFO 9 more, one for each entry and one for the head register. In ``shift``
their SE pin is held at 1, which makes true the condition
``(ENA) + (!ENA * SE)`` of the kit's falling CLK to GCLK arc, and OpenSTA
then disables the gate's rising arc, which has no condition. A flat timing
run of the netlists with the kit's Liberty files as they are leaves the
4,096 registers behind the gates untimed in ``shift``. The project's flat timing
reads copies without that condition on the falling timing arc (run
``flat-shift-2``), and every endpoint is then timed in both modes.

Port budgets
------------

The budgets of both levels are given in the specification (Elecampane-TU
sampler specification, section Timing budgets). The top's inputs are
captured by a flip-flop and its outputs driven by one, and the budgets
count from the mean clock arrival at those flip-flops. The chip team's
timing of the front end and the L2 path must fit the outside share of each
budget, with a BUFx2_ASAP7_75t_R driving each input and about 5 fF on each
output.

Front end contract
------------------

The sampler issues no L2 reads. The texture front end computes the same
footprints from the same descriptor and requests the tiles from the L2. The
full rules are in the specification (Elecampane-TU sampler specification,
sections Front end contract and Clocks and resets). In short, the front end
must:

* send tiles in the order in which passes first need them,
* replace a tile only after it has counted, on ``req_issued``, every earlier
  pass that needs the old tile,
* send the INVALIDATE packet and the ``fill_flush`` marker together, after
  the last request and tile of the old surface,
* after any reset, resend the configuration, every request that has no
  result yet, their tiles and any unretired invalidate pair.

A broken replacement rule makes the waiting pass stall until the tile is
sent again. ``res_drops`` shows fill beats that continued no tile, which
points at a fill stream that broke off or arrived out of order.

Fill port rate
--------------

Each 256-bit fill beat passes a port register into an eight-entry FIFO with
Gray-coded pointers, which carries it into ``clk_core``. An entry holds 279
bits and is written through its own clock gate. A prefetch head register in
the core domain copies the oldest entry, and the entry is free from that
copy on. Release 1.0 had four entries. They had been cut from eight to meet
the top's first cell estimate, and the port then took only about 600 beats
per 1,000 fill cycles. The ``misses`` bench run measures the rate at the
port.

.. list-table:: Measured in the ``misses`` run at 1.0 and 1.25 ns, seed 1
   :header-rows: 1

   * - figure
     - value
     - conditions
   * - fill acceptance
     - 1,000 beats per 1,000 ``clk_fill`` cycles in every one of eight
       windows (64 beats in 63 cycles), 800 M beats/s
     - ``fill_valid`` held high over two tap tiles a window, four windows
       into empty slots and four into valid slots with no readers left,
       each kind starting at the four phases of ``clk_fill`` against
       ``clk_core``
   * - pixel rate of a miss-heavy stream
     - 456 pixels per 1,000 ``clk_core`` cycles
     - 768 quads whose tiles are replaced under the front end's rule, against
       500 on hits at ``TAPS`` = 2

.. list-table:: Fill windows per 1,000 fill cycles, ``misses`` at seed 1
   :header-rows: 1

   * - FIFO
     - empty slots, phases 0 to 3
     - valid slots, phases 0 to 3
     - lowest
     - miss stream, pixels per 1,000 cycles
   * - four entries, release 1.0 (run ``bench-2``)
     - 611, 605, 605, 605
     - 594, 600, 600, 605
     - 594
     - 432
   * - eight gated entries and prefetch head, release 1.1 (run
       ``bench-3``)
     - 1,000 in each
     - 1,000 in each
     - 1,000
     - 456
   * - eight plain entries, a trial of the RTL only
     - 1,000 in each
     - 1,000 in each
     - 1,000
     - 458

Seeds 2 to 4 give the same windows in both releases. The sign-off
configuration of the top holds the release 1.1 figures to at least 990
beats and 450 pixels. The miss stream is 2 pixels per 1,000 cycles below
the plain trial. The likely cause is the head register, through which fill
control sees each beat one core cycle later; it has not been measured
apart.

An entry is free again only after a round trip through both domains. The
plan derives it in its section Fill FIFO depth: 6 or 7 fill cycles for a
free-slot tile, and up to 8 behind a beat 0 that waits one core cycle for a
valid slot. Eight entries cover the first with one entry to spare and the
second exactly. The unit bench of the FIFO measures both over a sweep of
clock phases (``make fifo-round-trip``), and it keeps one beat a fill cycle
for a beat 0 held up to two core cycles. A stream whose beat 0 waits longer
for its slot loses beats, as it does when the slot is still busy.

Guide tiles stay at 625 beats per 1,000 fill cycles at most, because a
guide beat needs two core cycles for its bank writes. The depth does not
change that. At 1,000 beats per 1,000 cycles a tap tile of 32 beats takes
32 fill cycles (40 ns), against about 53 cycles (66 ns) with four entries.
The miss-heavy stream runs 9% below the hit rate, against 14% before. How
much of the rest comes from passes waiting for tiles under the replacement
rule has not been separated.

Pin order
---------

The pin order file gives the order of every top port along the south edge,
from west to east, and is written by a script in the flow. Bus bits are in
ascending order.

* Scan controls and scan inputs at the west end.
* The request link, west of centre.
* The fill port at the centre, with the clock and reset pins in its middle.
* The result link, east of centre.
* Scan outputs at the east end.

The 521 ports take about 50 um of the 320.22 um edge at every second M5
track, so the groups sit under the logic that they feed.

Power and bumps
---------------

The block has one supply pair, at 0.7 V nominal and 0.63 V at the SS
corner. It is fed at bump sites on the top's M9 straps, at a regular pitch
over the core for both rails, and the M8 and M9 mesh carries the supply
down to the partitions' M6 pins. The chip's bumps must land on these sites,
since the top's IR analysis takes them as its sources. Each rail has a
16 um bump every 50 um in x and y, and the VSS lattice is offset by half a
pitch, so the rails form a checkerboard 35 um apart, centred on the core.
``flow/sampler/bumps.tcl`` writes the feed points under each bump onto the
M9 straps into ``signoff/sampler_bumps.toml``. With them, the top's IR run
passed (run ``top-route-1``).

The static drop limit of 2.5% a rail is split into 2.0% in the top, from
the bumps to the partition pins, and 0.5% inside each partition. It is
counted from the bump sites inwards, and the drop up to the bumps belongs
to the chip.

Power and IR analysis assume 1.5 mW for each ``fakeram7_128x64`` and
2.5 mW for each ``fakeram_256x64``, 58 mW for the 36 macros. They use a copy
of each macro's Liberty without internal power, written by
``scripts/macro_power_views.py``, so these figures are not counted twice.
The power of each level comes from sign-off's power run on the ``workload``
bench activity (section Hand-off).

Estimates
---------

The following figures are estimates and must be read as such:

* All SRAM timing. The ``fakeram`` models have one typical view (0.7 V,
  25 C) with a fixed 218 ps clock to output, derated by 10% at every
  corner. The slack of the tap read path and of the guide read path rests
  on it.
* Macro power, which is an assumed figure and not a characterized one, and
  with it every power and IR figure of both levels.
* Cell counts and outlines until the first synthesis replaces them.

Timing that sign-off reports for the top uses the partitions' Liberty
models as given and leaves out paths inside them. The flat timing run
across the hierarchy covers those paths.
