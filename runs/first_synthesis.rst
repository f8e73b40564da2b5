First synthesis
===============

Both levels were synthesized at the WC corner with the flow's settings of
``flow/filter_part/synth.mk`` and ``flow/sampler/config.mk`` (hierarchical,
no stock adder map, LVT, RVT and SLVT cells).

Partition size and TAPS (synth-1, synth-2)
------------------------------------------

``filter_part`` came to 36,587 cells at ``TAPS`` = 4 and 25,770 at ``TAPS`` =
2, against a planned 26,000. The lanes, their range tables and colour
products, and the accumulator scale with ``TAPS``::

    cells 36587, 4609.19 um2, flops 3526 (0 scan), macros 8, 2889.22 um2
    cells 25770, 3177.68 um2, flops 2504 (0 scan), macros 8, 2889.22 um2

``TAPS`` = 2 comes nearest the plan, so the partition is built at
``TAPS`` = 2. It makes one pixel every 8 cycles, and the sampler half a
pixel a clock. The hit latency rises from 25 to 29 cycles, inside the
limit of 30 at two taps.

Top size (synth-top-1, synth-top-2)
-----------------------------------

The top's own logic first came to 55,505 cells, over the sign-off bar of
48,000 (1.5 times the 32,000 planned in the limits) and far over the plan's
16,000. Three units held most of it:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, synth-top-1
     - cause
   * - ``coord_pipe``
     - 2,581 plus 8 x 1,545
     - one 13 x 17 bit multiply for each pixel and axis
   * - ``fill_fifo``
     - 14,114
     - eight entries of 280 bits in flip-flops
   * - ``issue_unit``
     - 12,749
     - queue entries holding four full pixels

The design was changed at these causes. A non-quad request is now split
into its four passes in the request register, so the coordinate pipeline
scales one pixel a cycle with two multipliers, and a quad's second column
and row come from u(x + 1) = u(x) + scale. The issue queue entries shrink
with it. The fill FIFO went from eight entries to four. The top then came
to 28,314 cells (synth-top-2), with the bench passing and the hit figures
unchanged.

Not checked here
----------------

SLVT stood at 35.2% of the partition's cells after synthesis, just above
the 35% limit. Placement repair brought it to 29.4% (place-2), and the limit
is judged on the placed design. Scan flops are not in either count.
