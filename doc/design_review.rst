Sampler design review
=====================

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. Findings R1 to R9 come from that review. R13 to R15
come from a second reading of the specification that grew out of the plan.
The specification carries every fix below. R10 to R12 come from a review of
the release 1.1 change, the depth of the fill FIFO, and R25 to R29 from a
review of the release 1.2 change, the balanced scan chains; both are listed
last.

R18 to R24 come from the first runs through routing and sign-off. The bench
runs all pass on the RTL at ``TAPS`` = 2 (``signoff run`` of both levels at
commit 1bc2922).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The weight stage formed wx * wy * wr, an 8x8 multiply followed by a
       16x8 multiply. At SS that needs about 1.2 to 1.4 ns against the 970 ps
       left after uncertainty.
     - high
     - wx and wy are looked up in stage 10 + r and multiplied in stage
       11 + r, beside the SRAM read. Stage 13 + r holds one multiply, and the
       latency is unchanged.
     - placed timing of ``filter_part`` at SS (run ``place-2``: WNS +10.8 ps,
       with the lanes' range lookup the worst stage), hit latency of the
       ``workload`` run (29 cycles, equal to the model's)
   * - R2
     - Free coordinates (0,0), (1,0), (0,1), (128,0) at scale 0.5 need
       guide tiles (0,0) and (4,0), both in slot (0,0). The head can never
       hold both, so the sampler hangs. Scale 64 does the same to an
       ordinary quad.
     - high
     - Scale is clamped to 1.0. A request that is not a 2x2 quad is issued
       as four single-pixel passes.
     - ``nonquad`` run with this case, ``config`` run with scale above 1.0
       (both pass)
   * - R3
     - Tags hold only tile coordinates. After one surface leaves tile
       (31,1) valid, the first quad of the next surface at the same place
       hits on it and filters the old texels.
     - high
     - The INVALIDATE packet and the ``fill_flush`` marker form a pair that
       clears all 16 valid bits once both have arrived and no slot is busy.
     - ``invalidate`` run, with the pair in several orders against requests
       and tiles (passes)
   * - R4
     - Beats 0 to 12 of a tile are written, the core reset falls with beats
       13 and 14 in the FIFO, beats 15 to 31 follow, and beat 31 sets the
       slot valid with two half rows never written.
     - high
     - Beat 0 opens a tile, later beats must continue it in order, beat 31
       closes it, and a reset closes an open tile. A beat that continues no
       open tile is dropped and counted.
     - ``reset_core``, ``reset_fill``, ``reset_both`` and ``drops`` runs
       (all pass)
   * - R5
     - Width 960, scale 0.5 and x 4095 mask every tap. The zero weight sum
       made the nearest-tap rule read a texel with no cache line behind it.
       A zero-width descriptor after reset did the same.
     - medium
     - A zero weight sum returns the nearest unmasked tap, or black when
       every tap is masked. The descriptor's reset values are specified.
     - ``borders`` run, with x 4095, x 1920 with zero inner range weights
       and a request right after reset (passes)
   * - R6
     - With one pixel register a partition, the next quad's credit returns
       7 to 8 cycles after issue, about 0.5 pixel a clock.
     - medium
     - Three pixel entries in each partition and six result entries for
       each partition in the top, with the credit loops in the
       specification.
     - throughput of the ``workload`` run against the model (500 pixels per
       1000 cycles, equal to the model's), ``backpressure`` run (passes)
   * - R7
     - A 1080p frame at 2x fills about 2,025 guide and 2,025 tap tiles.
       With every fill write blocking reads and a replacement stopping all
       issue, about 11% of the cycles are lost.
     - medium
     - Guide reads go ahead of guide writes, a tap write to the other depth
       half goes beside the row read, and a replacement waits only for the
       readers of its own slot.
     - ``misses`` run against the model (results pass) and its measured
       figures. With the four-entry FIFO of release 1.0 (run ``bench-2``)
       the port took 594 fill beats per 1,000 fill cycles at the lowest of
       eight windows with ``fill_valid`` held high, because the pointer
       round trip takes 6 or 7 fill cycles, and the miss stream gave 432
       pixels per 1,000 cycles, 14% below the hit rate. With eight entries
       in release 1.1 (run ``bench-3``) every window takes 1,000 and the
       miss stream gives 456, 9% below the hit rate, against goals of 990
       and 450
   * - R8
     - The plan's own inputs give 86,900 um2 and 295 um a side, not 298 um.
       At 298 um the start utilization is 50.9%, below 52%.
     - medium
     - The top is sized at 295 um, with a 93 um spine and an 81 um south
       strip, and is sized again from the first synthesis.
     - floorplan check of start utilization at both levels (54.23% and
       51.95%; the top is now about 326 um a side, because the partitions
       came out larger)
   * - R9
     - Sign-off adds ``power.macro_mw`` to the macro's Liberty power, and
       the kit's views bill about 2.7 pJ a cycle, so a 128x64 macro would
       count about 4.2 mW instead of 1.5 mW.
     - medium
     - Power and IR use a run-time copy of each macro's Liberty without
       internal power, so the stated figures stand alone beside 0.13 mW of
       leakage.
     - power and IR checks of ``signoff run`` at both levels, with the
       copies written by ``scripts/macro_power_views.py`` (pass: 24.6 mW a
       partition in ``route-4``, 125 mW for the top in ``top-route-1``)
   * - R13
     - A request that is not a 2x2 quad issues as four passes, and the
       front end could not see when each pass issued. Under result
       back-pressure it could replace a tile that a later pass of the same
       request still needed, and that pass never issued.
     - high
     - The added output ``req_issued`` pulses once for each issued pass,
       and the front end replaces a tile only after counting every earlier
       pass that needs it.
     - ``backpressure`` run, with pixel 0 at (8,8) and pixel 1 at (72,8) at
       scale 1.0 (passes)
   * - R14
     - A reset of one domain alone could lose one half of an invalidate pair
       or whole tiles that the other side had accepted, and the sampler then
       waited for them without end.
     - high
     - A reset of either domain resets the whole sampler, and the front end
       restarts both streams.
     - ``reset_core``, ``reset_fill`` and ``reset_both`` runs (all pass)
   * - R15
     - The top's IR analysis had no stated current for the four partitions.
     - medium
     - Each hardened partition counts in the top's power and IR with its own
       signed-off power, which sign-off requires before it analyses the top.
     - power and IR checks of ``signoff run`` on ``sampler`` (pass in
       ``top-route-1``, with the partition's own run of ``route-4``)
   * - R16
     - The first synthesis of the top's own logic gave 55,505 cells, over the
       sign-off bar of 48,000. Eight scale multipliers, an eight-entry fill
       FIFO in flip-flops and queue entries of four whole pixels made most
       of it.
     - high
     - Non-quad requests are split into passes in stage 1, so two
       multipliers serve, the fill FIFO has four entries, and the queue
       entries are compact. The architecture changes only in the timing of
       non-quad requests and the FIFO depth.
     - run ``synth-top-2`` (28,314 cells) and all bench runs
   * - R17
     - Mutation found weaknesses of the bench. After a first round of
       tests, five of 30 mutants still survived: a busy-slot bit of the
       issue queue stuck at 1, partition 0's ``rd_done`` stuck at 1, a lost
       reset on a row sequencer address register, a tap macro's chip enable
       stuck at 1, and ``scan_mode`` stuck at 0 in the output term of the
       core reset synchronizer. The scan check raised ``scan_mode`` before
       the reset, so the synchronizer's stages never cleared and the output
       term was never needed.
     - medium
     - The bench holds ``res_ready`` low in long bursts, and the ``config``
       run rewrites the tables right behind quads and covers every
       coordinate and scale bit. The ``drops`` run also raises ``scan_mode``
       during a reset and requires ``req_ready`` one register edge later.
       Every run holds the tap macro reads to the row reads of the pixels
       sent. The ``lag`` run puts one partition behind the others in front
       of a table rewrite and of replacing tiles. The busy bit stuck at 1
       only makes a replacing beat 0 wait longer, so ``lag`` ends with
       rounds that hold ``res_ready`` low until a tile for a slot that no
       held pass reads has been taken. One mutant survives, because nothing
       that the specification states shows it at a port: the lost reset
       changes only the tap macros' address pins while their chip enable is
       low, and the depth select of a cycle without a row read, whose
       texels no weight or sum takes. At the partition, the nearest-tap
       choice of the row sequencer survived the sampler's bench, since no
       request makes the tap masks that show it. A second bench drives the
       partition's own ports with every mask that its interface allows.
     - ``signoff run --only mutants`` at the top (29 of 30 and 20 of 20
       caught) and at the partition with its own-port bench (30 of 30 and
       20 of 20), ``drops``, ``lag`` and ``part_nearest`` runs (pass)
   * - R18
     - At ``TAPS`` = 2 the row sequencer's ``lookup_column[0]`` is always
       0. Hierarchical synthesis keeps the module boundary, so the logic
       behind it in the phase table and the lanes stays, and one tie cell
       came to drive 987 pins with a 9.9 ns slew (2,888 pins over the slew
       limit in ``signoff run``).
     - medium
     - The flow gives every tie load its own tie cell after global
       placement. The row sequencer now passes only the half bit to the
       phase table, which forms each lane's column from it at ``TAPS`` = 2,
       so the dead logic is gone (SLVT share at synthesis 35.2% before,
       34.2% after).
     - ``signoff run`` of ``filter_part`` (electrical), runs ``route-4`` and
       ``route-5``
   * - R19
     - The partition's origin ports carry the full 13-bit texel coordinate,
       and only the bits of the tap cache address are read. ``signoff run``
       finds 15 unread inputs, and the top drives them from spine registers.
     - low
     - The origin ports now carry origin x bits 5:0 and y bits 4:0 at both
       levels, from the issue unit's stage 6 register on.
     - ``signoff run`` of ``filter_part`` (structure) on ``route-4`` (fail)
       and ``route-5``
   * - R20
     - Stacked tap macros that abut leave the M4 wire into the lower read
       pin of the upper macro too close to the obstruction of the macro
       below, six router markers that no iteration removed.
     - medium
     - At least one row separates stacked macros. Macro placement snaps to
       the M4 pitch (48 nm), which brought two gaps of one row down to
       0.24 um, so the gap is rounded up to 0.288 um, and the floorplan
       check fails a gap below one row (seen failing on ``route-6``).
     - runs ``route-1`` (6 markers), ``route-2`` (none) and ``route-7``
   * - R21
     - The global route estimate read setup up to 75 ps better than
       extraction on the partition's range lookups (``route-2``: +6 ps
       estimated, -68.9 ps extracted), and hold at the top's guide macros
       and fill port registers a few ps better.
     - high
     - A scripted ECO on each routed database swaps the cells of paths
       within 10 ps of missing setup for SLVT, by extracted timing. Hold at
       the top is not mended yet. A hold margin of 20 ps at global route
       took in nearly every scan input and was stopped.
     - ECO on ``route-2`` (+31.2 ps after 29 swaps), runs ``route-4``,
       ``top-route-1`` (hold -3.7 ps) and ``top-route-2`` (stopped)
   * - R22
     - The top's floorplan stage was redone only when the top's netlist or
       its settings changed, while the database carries the partition's
       LEF from synthesis on. A partition run that moved its pins by 64 nm
       and changed its implant obstructions left the top routed to the old
       pins: ``signoff run`` found 958 nets open at the partition pins in
       LVS and 252 LEF differences, with the router's own check clean.
     - high
     - The top's floorplan stage now also depends on the content of the
       partition's LEF, so a new LEF rebuilds the top from the floorplan on.
     - ``signoff run`` of ``sampler`` (lvs, macros) on ``top-route-1`` and
       ``top-route-3`` (fail) and on the rebuilt top
   * - R23
     - The partition's reset comes from a spine register without a reset.
       When the top's netlist starts at all ones, that register can read
       released at the first clock edge while the partition's pixel queue
       starts full and its input register valid, so the queue's assertion
       fails in every gate-level run of the top, before any reset reached
       the partition. In hardware the next edge resets the partition and
       the lost cycle is harmless.
     - low
     - The partition's assertions (pixel queue, row sequencer) are checked
       from the first reset on. A rerun of the failing gate-level run with
       that change alone passed.
     - ``signoff run`` of ``sampler`` (gatesim) on ``top-route-1`` (fail) and
       on the rebuilt top
   * - R24
     - The top's scan stitch found each chain's end by walking back from
       the scan output through buffers. On one run global placement had
       put a buffer on the provisional chain end, a functional flop, that
       also drove functional logic; the walk reconnected that buffer's
       input to the new chain end, so the fill FIFO's ready register read
       a fill data register in place of a write pointer bit. The
       equivalence check found the register, and every gate-level run
       stalled with ``fill_ready`` low.
     - high
     - The walk stops at a net with more than one load, and only the port
       side moves to the new chain end. The top is rebuilt from placement.
     - ``signoff run`` of ``sampler`` on ``top-route-5`` (equiv, gatesim
       fail) and on the rebuilt top

Review of the release 1.1 change
--------------------------------

Release 1.1 gives the fill FIFO eight entries with a prefetch register at
its head (Sampler integration notes, section Fill port rate). The review
read the requirements, the plan, the released FIFO, fill control,
constraints and testbench. Only R12 is fixed in release 1.0's testbench.
The RTL, constraints and flow stay as released until the change itself.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R10
     - The flow sizes the top's core from the synthesized area at 52% on
       every build and rounds its side to the 0.54 um grid. The released
       top (3,683 um2 of cells, 49,000 um2 of macros) gives 318.30 um,
       which rounds to 318.06 um, and is only 10.8 um2 short of rounding to
       318.60 um. Four more entries add at least 1,116 flops (about
       325 um2), so the die would grow to at least 320.76 um and
       102,887 um2, over the specification's 102,541 um2, and the grid,
       bumps, pins and partition places would move with it. A synthesis of
       the top with a trial FIFO of eight plain entries, in a scratch copy
       (run ``trial-fifo8-synth``), gave 34,344 cells, 6,391 more than
       released, with 1,124 more flops and 801 um2 more cell area. The
       flow's outline step then gave a core of 320.76 um and a die of
       322.92 um (104,277 um2).
     - high
     - Fixed with release 1.1: both outlines are set in the flow at their
       frozen values (die 320.22 um and core 318.06 um at the top, 107.46 um
       for the partition), the start utilization is reported against the
       fixed core, the entries are written through clock gates so the
       storage needs no hold muxes, and the planned size is restated from
       the change's first synthesis.
     - run ``trial-fifo8-synth`` (the failing case). In release 1.1 the
       die-area goal of both levels (102,541 and 11,548 um2) and the fixed
       outline and start utilization of the floorplan check: 52.33% of the
       fixed core from 27,105 synthesized cells (run ``synth-top-3``),
       against the 52% at which the outline was frozen
   * - R11
     - A head register that reloads each cycle from the entry at the read
       pointer holds the popped word for one cycle after each pop, so a
       tap tile streams at one beat per two core cycles, 625 per 1,000 fill
       cycles. Selecting with pointer plus pop puts fill control's decisions
       in front of the 8:1 mux and its select of about 1,100 pins, on the
       top's worst setup path. A prefetch that frees its entry only at the
       pop lengthens the round trip to 8 or 9 fill cycles for beat 0 of a
       replacing tile, one more than eight entries cover.
     - medium
     - Fixed with release 1.1: a prefetch register that loads when empty or
       popped, with the read pointer and its Gray copy advancing at the
       load, registered select bits with one-hot copies, and fill control
       deciding from the register.
     - fill windows of the ``misses`` run at both levels, into free and
       valid slots at four phases: 1,000 in each (run ``bench-3``). The
       FIFO's unit bench (``make fifo-round-trip``) over 200 clock offsets:
       round trip at most 7 fill cycles, 8 behind a beat 0 held one core
       cycle, and one beat a fill cycle for holds of up to two. A trial
       FIFO with seven of eight entries usable gave 984 per 1,000 in one
       replacing window, so the run shows a depth one entry short. The
       top's setup at SS: the head register's path no longer binds (run
       ``top-route-9``).
   * - R12
     - The reset sweep's first instant was a quarter core cycle after the
       first core edge after the anchor beat's offer, and the bench failed
       when that came after the anchor's handshake. With four entries the
       anchor waited for ``fill_ready``. With a trial eight-entry FIFO it is
       taken at the next fill edge, and ``reset_both`` failed at seed 1
       (first instant 319 ps after the handshake), as did ``reset_core``,
       ``reset_fill`` and ``reset_both`` at seed 2 and ``reset_both`` at
       seed 3. The fill figure came from one window of two free-slot tiles
       at one clock phase and was not bounded.
     - medium
     - The first repetition of a reset run now resets once the eighth beat
       behind the anchor is taken, which no FIFO of up to eight entries
       allows before the anchor's entry is free again. The other
       repetitions step by one core cycle from a fill period before the
       anchor's handshake to that instant. The ``misses`` run now
       also measures eight windows, into free and into valid slots, each kind at
       four phases of the clocks, and gives the lowest. Its bound comes
       with release 1.1.
     - ``reset_core``, ``reset_fill``, ``reset_both`` and ``misses`` on
       the released RTL (64 instants, lowest window 594) and on a trial
       eight-entry FIFO (48 instants, every window 1,000), at seeds 1 to 4
       for the reset runs (Sampler testbench, sections Reset runs and Fill
       rate windows)

Review of the release 1.2 change
--------------------------------

Release 1.2 balances the top's five core scan chains (Elecampane-TU sampler
specification, section Balanced chains at the top). The review read the
requirements, the plan, and the released scan scripts, constraints, checks
and RTL scan wiring. The RTL, the scan ports and their pins, the
partitions, the outline, the macro places and the grid stay as released.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R25
     - The released scan scripts cannot split a chain at the partition
       boundary. Chains 0 to 3 are RTL nets, from ``scan_in[3:0]`` into
       ``u_part0`` to ``scan_out[3:0]`` from ``u_part3``. Naming them in
       the floorplan's chain list makes the scan swap's tie-removal loop
       destroy the port net's driver, ``u_part3``, and the macro placement
       then stops with three partitions where four are expected. At the
       head, ``scan_in[k]`` would keep ``u_part0`` as a second scan load,
       and the stitch's walk finds no scan flop behind it.
     - high
     - Fixed with release 1.2: tail segments only. The top's stitch after
       global placement (``flow/sampler/scan_stitch.tcl``) disconnects
       ``u_part3``'s scan output k from the port's net, removes the buffers
       that served that net alone and starts the segment there; chains 0
       to 3 stay out of the name-order stitch. The top's floorplan hook
       (``flow/sampler/scan_floorplan.tcl``) lets the shared tie-removal
       loop run only where the walk back from each scan output meets tie
       cells and buffers alone, and stops the flow with an error on any
       other driver. The shared loop itself, which the partition's flow
       runs too, is unchanged, so that the partition is not redone.
     - run ``guard-1``: the floorplan hook on the top's synthesized netlist
       with chain 0 named stops with "scan_out[0] is driven by u_part3
       (filter_part)". The floorplan and scan check on the top's placed
       and routed databases (every chain stitched, four partitions) and
       the top's scan shift simulation, runs ``top-route-10``,
       ``release-1.2-1`` and ``release-1.2``
   * - R26
     - Equal bands do not balance chains that already hold partition
       flops. With chains 0 to 4 on ``clk_core``, an equal split gives each
       916 or 917 of the 4,583 top flops: chains 0 to 3 reach 3,508 to
       3,513 and chain 4 917, so the longest load shrinks by 23%, not 35%,
       with a spread of 2,596.
     - medium
     - Fixed with release 1.2: the stitch counts each partition chain in
       the partition's database (648, 649, 648, 649), gives chain k the
       balanced length less its 4 x L_k partition flops (400, 396, 400,
       396) and chain 4 the rest (2,991), and stops if the shares do not
       add up to the top's 4,583 core scan flops.
     - the floorplan and scan check's balance item: lengths 2,992, 2,992,
       2,992, 2,992 and 2,991 on ``clk_core``, spread 1 (runs
       ``stitch-gp-1``, ``top-route-10``, ``release-1.2-1`` and ``release-1.2``)
   * - R27
     - The scan insertion entry of the top's sign-off configuration lists
       only ``scan_in[4:5]`` and ``scan_out[4:5]``. With a tail segment,
       ``scan_out[k]`` is a top flop's output in the netlist and
       ``u_part3``'s scan output in the RTL, so the equivalence checks fail
       on four outputs.
     - medium
     - Fixed with release 1.2: the entry also names ``scan_out[0]`` to
       ``scan_out[3]``, held at ``scan_en`` = 0, and its reason says why.
     - ``signoff run`` of the top on the routed database (runs
       ``signoff-top-4``, ``release-1.2-1`` and ``release-1.2``)
   * - R28
     - The checks that are to judge the balance cannot fail at the top. The
       top's targets gave chain clocks only for chains 4 and 5, and the
       check counted only the top's own flops, so each clock group held one
       chain and the spread was always 0: release 1.1 passed the balance
       item with core chains of 2,592 and 4,583. No fault was planted in the
       balance item or in the top's scan shift simulation, and the
       chain-cut fault script could not follow a chain through a partition.
     - medium
     - Fixed with release 1.2: chains 0 to 4 grouped as ``clk_core`` in
       the top's targets; the check traces each partition chain in the
       partition's database and counts it into the chain's length; a fault
       moves one flop from chain 1's share to chain 0's
       (``tests/faults/move_scan_flop.py``, 2,993 against 2,991), another
       cuts chain 0's top segment, and the cut script follows chains
       through the partitions (``tests/faults/scan_walk.py``).
     - run ``balance-r11-1``: the check on release 1.1's routed database
       fails the balance item (lengths 2,592, 2,596, 2,592, 2,596, 4,583,
       spread 1,991). Both faults planted and caught in runs
       ``stitch-gp-1``, ``release-1.2-1`` and ``release-1.2``
   * - R29
     - The top's flow leaves the test ports free, and the scan-input checks
       of the kit's scan flops have no condition, so every new hop is timed
       at 1 GHz in ``func``. A head segment would also hang a 216 to 300 um
       net on a functional register's output in the request port's band,
       where the top's worst setup path starts (+23.7 ps, run
       ``release-1.1``). The plan named flat timing in ``shift`` only.
     - low
     - Fixed with release 1.2: tail segments (R25), and flat timing in both
       modes at SS and FF among the release's judges.
     - flat timing in ``func`` and ``shift`` at SS and FF with 0
       unconstrained endpoints, and its faults caught (runs ``flat-4``,
       ``release-1.2-1`` and ``release-1.2``)
