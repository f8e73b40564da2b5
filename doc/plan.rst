Elecampane-TU sampler specification
===================================

The sampler is the bilateral upsampling stage of a mobile GPU texture unit.
A request carries a quad of four full-resolution pixel coordinates. For each
pixel the sampler finds a 4x4 footprint of texels on a low-resolution RGB
surface and returns the pixel filtered by a joint bilateral kernel. The
spatial weight comes from the sub-texel phase, and the range weight compares
the pixel's full-resolution guide value with the guide byte of each texel.
The design is closed on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C).

The top level is ``sampler``. It holds the request and fill ports, the
coordinate pipeline, the tags of both caches, the guide cache and the result
assembly. Four copies of the hardened partition ``filter_part`` (``u_part0``
to ``u_part3``) each filter one pixel of the quad. Pixel k of a request is
always filtered by ``u_part<k>``.

The tap caches were planned on the 256x128 SRAM, which has been withdrawn.
Each partition's tap cache is built from eight ``fakeram7_128x64`` macros
instead, at the same read latency. The guide cache uses four
``fakeram_256x64`` macros. The design holds 36 macros.

The paper "Fast S-box Substitution Instructions and their Hardware
Implementation for Accelerating Symmetric Cryptographic Processing" (section
III, the parallel substitution box unit) serves as background for the replicated
small lookup tables. Each tap lane holds its own copy of the range table, so
that all lanes look up in the same cycle.

Formats
-------

All values are unsigned unless stated.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - pixel coordinate x, y
     - 12 bits, 0 to 4095
   * - low-resolution texel
     - 32 bits: R in bits 7:0, G in 15:8, B in 23:16, guide value in 31:24
   * - full-resolution guide value
     - 8 bits, one byte a pixel
   * - surface width W, height H
     - 13 bits, 0 to 4096 texels
   * - scale_x, scale_y
     - unsigned fixed point with 16 fraction bits, 0 to 0x10000 (1.0)
   * - footprint origin ox, oy
     - 13-bit two's complement, -2 to 4094
   * - phase px, py
     - 4 bits, 16 phases a texel
   * - phase table entry PT[p][i]
     - 8 bits, p = 0 to 15, i = 0 to 3
   * - range table entry RT[d]
     - 8 bits, d = 0 to 31
   * - tap weight w
     - 16 bits
   * - result pixel
     - RGB8: R in bits 7:0, G in 15:8, B in 23:16

Coordinate mapping
------------------

For each pixel, with ``s`` the scale of the axis in its 16-bit fraction
format, the sample position is formed exactly as

   u_fix = (2x + 1) * s - 65536

which is the position u = (x + 0.5) * scale - 0.5 in units of 2^-17. It is a
31-bit signed value. Then

* floor(u) = u_fix >>> 17 (arithmetic shift),
* the phase px = u_fix[16:13], the fraction kept to 4 bits and truncated,
* the origin ox = floor(u) - 1, so the taps lie at columns ox to ox + 3.

The same holds for y with scale_y, giving py and oy. With s = 0 every pixel
maps to u = -0.5, so floor(u) = -1, ox = -2 and px = 8.

Masks
-----

Tap column i (0 to 3) is unmasked when 0 <= ox + i < W, and tap row j is
unmasked when 0 <= oy + j < H. A tap is unmasked when its column and its row
are both unmasked. A masked tap gets weight zero, and its texel is never
needed, so a footprint that crosses the surface edge needs no cache line
outside the surface. The partition receives the column mask in
``pix_mask[3:0]`` (bit i for column i) and the row mask in ``pix_mask[7:4]``
(bit j for row j), with 1 meaning unmasked.

Because the unmasked columns are ox + i in [0, W), they form one contiguous
range of indices [c_lo, c_hi], or none. The same holds for rows.

Weights
-------

For the tap in column i and row j of a pixel with phases px and py, guide
value g and tap guide byte t:

* wx = PT[px][i] and wy = PT[py][j],
* s = wx * wy, 16 bits, exact,
* d = \|g - t\| >> 3, 5 bits,
* wr = RT[d],
* w = (s * wr) >> 8, truncated to 16 bits (at most 64,771),
* w = 0 when the tap is masked.

The spatial kernel is separable, and one phase table serves both axes.

Accumulation
------------

Over the 16 taps the partition sums SW = sum(w), at most 20 bits, and for
each channel C in R, G, B the colour sum SC = sum(w * C), at most 28 bits.
All sums are exact.

Normalization
-------------

When SW is not zero, each channel is normalized through a reciprocal taken
from a 256-entry table. With p = floor(log2(SW)), 0 to 19:

* m = SW >> (p - 8) when p >= 8, else SW << (8 - p). m has 9 bits and lies in
  256 to 511 (its top bit is the leading one of SW).
* RCP[m - 256] = ceil(2^24 / m), 17 bits (32,833 to 65,536).
* c = SC >> (p - 8) when p >= 8, else SC << (8 - p). c fits in 17 bits.
* result = (c * RCP[m - 256]) >> 24, taken as 8 bits.

The result lies between the exact quotient SC / SW rounded down and that
value plus one. A footprint of one colour returns exactly that colour: since
RCP is rounded up and c is at least SC / SW times m, the product never falls
below the colour, and it stays below the colour plus one.

The result needs no clamp. Because every colour is at most 255, SC is at
most 255 x SW, so c is at most 255m + 254, and (255m + 254) x RCP[m - 256]
stays below 256 x 2^24 for every m from 256 to 511 (the largest quotient is
255.992, at m = 256). The model's unit tests check this bound over every m.

When SW is zero the result is the colour of the nearest unmasked tap. The
nearest column is cx = 1 when px < 8, else 2, clamped to [c_lo, c_hi], and
the nearest row cy likewise from py and the row range. When no tap is
unmasked the result is black (0, 0, 0). This rule never reads a texel that
has no cache line behind it.

The reference model and the RTL use this method bit for bit.

Requests and configuration packets
----------------------------------

The request link carries requests (``req_config`` = 0) and configuration
packets (``req_config`` = 1) in one ordered stream.

.. list-table:: Request word
   :header-rows: 1

   * - bits of ``req_data``
     - field
   * - 24k+11 : 24k
     - x of pixel k (k = 0 to 3)
   * - 24k+23 : 24k+12
     - y of pixel k
   * - 103 : 96
     - request id, returned on ``res_id``

A request is a quad when pixel 1 is (x+1, y), pixel 2 is (x, y+1) and pixel
3 is (x+1, y+1), with pixel 0 at (x, y). Any other request is issued as four
passes of one pixel each, in pixel order. The request register splits such a
request into its four passes, one a cycle, and each pass then moves through
the coordinate pipeline and the issue queue as an entry of its own. The
coordinate pipeline so scales one pixel a cycle, and a quad's other column
and row follow from u(x + 1) = u(x) + scale. Its results are the same as those
of the same pixels sent as a quad. Only its timing differs.

.. list-table:: Configuration packet
   :header-rows: 1

   * - bits of ``req_data``
     - field
   * - 31 : 0
     - value
   * - 43 : 32
     - register address
   * - 103 : 44
     - ignored

.. list-table:: Register map
   :header-rows: 1

   * - address
     - register
     - value used
     - reset
   * - 0x000
     - WIDTH
     - min(value, 4096)
     - 0
   * - 0x001
     - HEIGHT
     - min(value, 4096)
     - 0
   * - 0x002
     - SCALE_X
     - min(value, 0x10000)
     - 0x10000
   * - 0x003
     - SCALE_Y
     - min(value, 0x10000)
     - 0x10000
   * - 0x008
     - INVALIDATE
     - none, the packet is one half of the invalidate pair
     - none
   * - 0x040 to 0x07F
     - PT[p][i] at address 0x040 + 4p + i
     - value[7:0]
     - none, kept through reset
   * - 0x080 to 0x09F
     - RT[d] at address 0x080 + d
     - value[7:0]
     - none, kept through reset

A packet to any other address has no effect. Scale values above 1.0 are
clamped to 1.0, because the sampler only upsamples. The values are compared
as 32-bit unsigned numbers before clamping.

After a reset WIDTH and HEIGHT are zero, so every tap of the first request is
masked and its result is black, whatever the tables hold. The tables have no
reset and hold their contents through a reset. Their contents after power-up
are undefined until written.

A packet takes effect for every later request and for no earlier one.

* A descriptor packet (0x000 to 0x003) waits in the request register until
  no earlier request remains in pipeline stages 2 to 4, then writes its
  register and retires. Requests behind it wait.
* A table packet travels to the issue stage. It waits there until every
  issued pixel has reported ``rd_done``, then goes out on the table write
  bus to all four partitions and retires. Its write reaches the tables at
  least three cycles after the last table read of any earlier pixel (see
  the pipeline table).
* The invalidate packet is described with the caches.

Caches
------

Both caches are direct-mapped by 2D tile, with eight slots each. The slot of
a tile is (tile_x mod 4, tile_y mod 2), numbered s = 4 * (tile_y mod 2) +
(tile_x mod 4). Each slot holds one tag (tile_x, tile_y, 8 bits each) and one
valid bit. All 16 tags and valid bits are in the top.

.. list-table::
   :header-rows: 1

   * -
     - tap cache
     - guide cache
   * - tile
     - 16 x 16 texels, tile_x = x >> 4
     - 32 x 32 guide bytes, tile_x = x >> 5
   * - window
     - 64 x 32 texels
     - 128 x 64 pixels
   * - place
     - one identical copy in each partition
     - top
   * - macros
     - eight ``fakeram7_128x64`` a partition
     - four ``fakeram_256x64``

Tap cache organization
~~~~~~~~~~~~~~~~~~~~~~

A word is four texels (128 bits) along x, word index wi = x >> 2. Words with
even wi are in the even column and words with odd wi in the odd column. Each
column is 256 words deep and 128 bits wide, built from four macros: two wide
(bits 63:0 and 127:64) by two deep. The column address of a word in row y is

   addr = {tile_y[0], tile_x[1:0], y[3:0], wi[1]}

with tile_x = wi >> 2 and tile_y = y >> 4. The top bit addr[7] is the depth
bit: it selects the macro pair (lower or upper 128 words), and addr[6:0] is
the macro address. So a row read always uses one depth half in both columns.

A row of four taps at texels ox to ox + 3 spans word wi = ox >>> 2 and word
wi + 1, one even and one odd, so both columns are read in one cycle, each at
its own address, even across a tile edge. The eight texels are laid out in
texel order (the even word first when wi is even, else the odd word first)
and the rotator selects the four starting at texel ox[1:0].

The registered depth bit steers the depth mux in the cycle the data returns,
and the mux output goes through the rotator into a register in that cycle.

Guide cache organization
~~~~~~~~~~~~~~~~~~~~~~~~

Four banks by pixel parity, bank b = 2 * y[0] + x[0]. A bank word is eight
guide bytes. Within a tile (xi = x mod 32, yi = y mod 32) the bank address
is {slot, yi[4:1], xi[4]} and the byte within the word is xi[3:1]. A quad
reads one byte from each bank in one cycle. A single-pixel pass reads one
bank.

Fills
-----

A fill is a whole tile of 32 beats of 256 bits, with ``fill_guide`` (1 for a
guide tile), ``fill_tile_x``, ``fill_tile_y`` and ``fill_beat`` beside the
data. ``fill_flush`` marks a beat that is the fill half of the invalidate
pair and carries no data.

* Tap beat b writes row b >> 1, words 2(b & 1) and 2(b & 1) + 1 of the tile:
  texels 8(b & 1) to 8(b & 1) + 7 of the row, texel n in bits 32n + 31 :
  32n of ``fill_data``. The even word goes to the even column and the odd word
  to the odd column, at the same address, in all four partitions in the same
  cycle.
* Guide beat b is row b of the tile: byte xi of ``fill_data`` is the guide
  value at xi. It writes two words in each of the two banks of its row's
  parity, in two cycles.

Beat rules, applied at the head of the fill FIFO in the core domain:

* One tile is open at a time.
* Beat 0 opens a tile. It closes any open tile without setting its valid
  bit. It waits while its slot is busy (below). It then sets the slot's tag
  and clears its valid bit, and writes its data.
* A later beat is written when it continues the open tile: same kind, same
  tile_x and tile_y, and the next beat number. Any other beat is dropped and
  counted in ``res_drops`` (saturating at 255, cleared by reset).
* Beat 31 closes the tile. The slot's valid bit is set in the cycle its
  write is sent to the partitions (tap) or after its second bank write
  (guide).

Conflicts on one macro:

* A tap write and a row read in the same depth half of a partition: the
  write goes first and the row read waits one cycle. Writes to the other
  depth half go in the same cycle as the read.
* A guide write and a guide read on one bank: the read goes first and the
  write waits. A quad reads in one cycle of four, so a guide tile's 64 write
  cycles fit in the idle cycles.

Issue
-----

Requests issue in order from the issue stage. A pass needs:

* the tap tiles that hold any unmasked tap of its pixels (for a quad the
  footprints cover one rectangle of at most 5 x 5 texels, so at most 2 x 2
  tiles),
* for each of its pixels that has at least one unmasked tap, that pixel's
  guide tile,
* a pixel credit from each partition that it sends a pixel to.

A pass issues when every tile that it needs is valid with a matching tag,
no replacing beat 0 waits on one of its slots, and its credits are there.
Otherwise it waits, and nothing behind it passes it. Every issued pass
pulses ``req_issued`` for one cycle, so the front end can count passes. A
quad is one pass. A request that is not a quad is four passes.

A slot is busy while any issued pass still has reads to make in it. For the
tap cache that lasts until every partition that received a pixel of the
pass has returned ``rd_done`` for it. For the guide cache it lasts until the
pass's guide read has been made, two cycles after issue.

A replacing beat 0 waits until its slot is not busy, and no pass that needs
that slot issues while the beat waits. It holds the slot's wait flag for at
least one cycle before it goes, since issue sees the flag in the cycle in
which the beat tests busy.

Invalidate pair
~~~~~~~~~~~~~~~

Tags name only tile coordinates, so a change of surface or guide needs an
invalidate. The front end sends an INVALIDATE packet on the request link and
a ``fill_flush`` beat on the fill port, after the last request and the last
tile of the old surface. The packet waits at the issue stage and the marker
at the head of the fill FIFO until both have arrived and no slot is busy.
All 16 valid bits are then cleared, any open tile is closed without setting
its valid bit, and both halves retire in the same cycle.
Requests behind the packet and beats behind the marker wait for the clear.
Requests ahead of the packet find their tiles ahead of the marker, so the
pair cannot deadlock.

Front end contract
~~~~~~~~~~~~~~~~~~

The sampler issues no L2 reads. The texture front end computes the same
footprints from the same descriptor and sends tiles to the L2. It must:

* send tiles in the order in which passes first need them, counting the
  passes of a non-quad request in pixel order,
* send a tile that replaces a tile A in its slot only after every earlier
  pass that needs A has issued, counted on ``req_issued``,
* send the two halves of the invalidate pair together, after the last
  request and tile of the old surface.

When the second rule is broken, a pass that needs the replaced tile waits
until that tile is sent again. Tests without result back-pressure do not
show a broken second rule, so the testbench's front end counts
``req_issued`` as the rule states.

Pipeline and latency
--------------------

A register "in stage n" is loaded at the end of cycle n - 1 and holds its
value during cycle n. The request handshake (``req_valid`` and ``req_ready``
both high) is cycle 0. With ``TAPS`` = 4, on a hit with no contention:

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - content
   * - 1
     - top
     - request register at the port (head of a two-entry skid buffer)
   * - 2, 3
     - top
     - scale multiply, two stages
   * - 4
     - top
     - origin, phase, masks, needed tiles
   * - 5
     - top
     - issue queue head: tag compare and issue decision
   * - 6
     - top
     - issue register, drives the guide bank inputs
   * - 7
     - top
     - guide data from the macros, byte select
   * - 8
     - top
     - spine register to all four partitions
   * - 9
     - partition
     - input register, pixel queue head, row 0 address formed
   * - 10 + r
     - partition
     - row r address at the macros; wx of the pixel and wy of row r
   * - 11 + r
     - partition
     - row r data through depth mux and rotator; s = wx * wy
   * - 12 + r
     - partition
     - rotated row and s registered; range index and range lookup
   * - 13 + r
     - partition
     - weight product w
   * - 14 + r
     - partition
     - colour products
   * - 15 + r
     - partition
     - row accumulator (after row 3, the sums hold in stage 19)
   * - 19 to 22
     - partition
     - normalization: leading one and m; RCP lookup and shift; product;
       clamp and zero-weight rule
   * - 23
     - partition
     - output register at the port
   * - 24
     - top
     - spine return register
   * - 25
     - top
     - result register, ``res_valid`` high

The table is drawn for ``TAPS`` = 4, where the hit latency is 25 cycles
against a limit of 26. At ``TAPS`` = 2, the value built (see Size), each row
takes two reads in consecutive cycles, so row r is read in stages 10 + 2r
and 11 + 2r and every stage after the last read moves by 4. The hit latency
is then 29 cycles against a limit of 30.

Each partition makes one pixel every 16 / ``TAPS`` cycles. At ``TAPS`` = 2 the
sampler issues one quad every 8 cycles and returns half a pixel a clock. At
``TAPS`` = 4 it would issue one quad every 4 cycles and return one pixel a
clock.

Credits
~~~~~~~

No combinational handshake crosses a level boundary.

* Pixel credits. Each partition queues up to three pixels ahead of its row
  sequencer and returns ``pix_credit`` for each pixel that the sequencer
  takes. The top starts each partition's count at 3.
* Result credits. The top holds six results for each partition. A partition
  starts a pixel only when it holds a result credit, and the top returns
  ``out_credit`` when it moves that partition's result into the result
  register. Each partition starts its count at 6. The loop from a pixel's
  start to the credit's return is 17 cycles at ``TAPS`` = 4 and 21 at
  ``TAPS`` = 2. At one pixel every 4 cycles up to five credits are out at
  once (5 x 4 = 20 cycles cover the loop, 4 x 4 = 16 do not), so six credits
  hold the full rate with one to spare. At one pixel every 8 cycles three
  credits are out at once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - everything but the fill port
   * - ``clk_fill``
     - 800 MHz, asynchronous to ``clk_core``
     - 100 MHz
     - fill port registers and the write side of the fill FIFO

``clk_fill`` may stop while the fill port is idle and no reset is in
progress. Work that needs no further beat goes on.

The fill FIFO has eight entries of 279 bits and 4-bit Gray-coded pointers,
synchronized by two flip-flop stages in each direction behind a
synchronizer wrapper. Each entry is written through a clock gate of its
own. A prefetch head register in the core domain copies the oldest entry
when it is empty or being popped, and the read pointer advances at that
copy, so an entry is free as soon as it has been copied. Fill control
decides from the head register. The head mux selects with registered
one-hot copies of the read pointer's entry index, four copies of eight bits
for about 70 gates each.

Fill FIFO depth
~~~~~~~~~~~~~~~

An entry can take a new beat only after a round trip through both domains.
At 1.0 ns for ``clk_core`` and 1.25 ns for ``clk_fill`` it takes:

.. list-table::
   :header-rows: 1

   * - step
     - edges
     - time from the handshake
   * - port register, then the write of the entry and the write pointer
     - one fill edge
     - 1.25 ns
   * - write pointer through the two ``clk_core`` synchronizer stages
     - first core edge after the write, then one more
     - 2.25 to 3.25 ns
   * - copy into the head register, read pointer advances
     - the next core edge
     - 3.25 to 4.25 ns
   * - read pointer through the two ``clk_fill`` synchronizer stages
     - first fill edge after the copy, then one more
     - 5.0 or 6.25 ns
   * - ``fill_ready`` register, then the handshake that reuses the entry
     - two fill edges
     - 7.5 or 8.75 ns

The round trip R is therefore 6 or 7 fill cycles. The first core edge
after the write falls 0 to 1 ns after it, and the phase of the two clocks
moves by 0.25 ns every fill cycle, so both values are common in a stream.
``fill_ready`` counts the entries in use, the beat in the port register and
the beat that may be taken in the same cycle, and stays high while that
count is at most seven. A stream at one beat per fill cycle keeps R - 1
beats counted, so it needs a depth of at least R.

A tap tile that replaces a valid slot holds its beat 0 in the head register
for at least one more core cycle, while it holds the slot's wait flag.
The beat behind it can then be copied one core cycle late, which gives that
beat a round trip of up to 8 fill cycles at the worst phase. Eight entries
therefore cover the free-slot stream with one entry to spare and the
replacing stream exactly. Seven usable entries lose one beat in a replacing
window, which the ``misses`` run shows (984 per 1,000 fill cycles in a trial
copy). The Gray pointers need a power of two, and the locked reset sweep
covers a FIFO of up to eight entries, so the depth is eight.

With the depth at four the port took 594 to 611 beats per 1,000 fill
cycles. Guide tiles stay at 625 beats per 1,000 fill cycles at most, held
by their two-cycle bank writes, whatever the depth.

Both resets are active low and assert asynchronously. A reset of either
domain resets the whole sampler: the request pipeline, the issue queue, both
sides of the fill FIFO, every valid bit, the open tile, both halves of any
pending invalidate, the partitions' queues and pipelines, the result buffers
and the descriptor. Each domain's reset is the AND of both reset inputs,
released through a two-stage synchronizer of its own domain. Scan flip-flops
on ASAP7 have no asynchronous reset, so every other flip-flop resets
synchronously from its domain's synchronized reset.

After any reset the front end restarts both streams. It resends the
configuration, every request that has no result yet, the tiles that they
need and any invalidate pair that had not retired.

* ``req_ready`` and ``res_valid`` are low while the core domain is in reset.
* ``fill_ready`` is low while the fill domain is in reset and until the fill
  domain has seen, through a synchronizer, that the core domain is out of
  reset. It rises within eight ``clk_fill`` cycles after the later reset
  input rises, at the rated clocks.
* The first request can be accepted in the third ``clk_core`` cycle after
  the later of the two reset inputs rises.
* Minimum length: a reset input must stay low for at least four cycles of
  ``clk_core`` and four cycles of ``clk_fill``, with both clocks running. That
  covers the two synchronizer stages of each domain and one synchronous
  reset edge in every register.

Test
----

Mux-D scan covers every flip-flop but those of the synchronizers. Both
stages of each ``sync_cell`` stay plain flip-flops, so that no chain reaches
a synchronizer and each synchronizer has the same structure in every mode.
The ``reset_sync`` flip-flops reset asynchronously, and ASAP7 has no scan
flip-flop with an asynchronous reset. ``scan_mode`` holds the clock gates
open and the reset synchronizers released. Chains do not cross clock
domains, so none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - ``filter_part``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``, four core chains
   * - ``sampler``
     - chains 0 to 3 run through chain k of ``u_part0`` to ``u_part3`` in
       series, wired in the RTL, and end in a tail segment of the top's core
       flip-flops; chain 4 holds the rest of the top's core flip-flops and
       chain 5 the fill domain's, all stitched by the flow

The scan ports stand in the RTL of both levels, with outputs tied low there,
but for ``scan_out[3:0]`` of the top, which ``u_part3`` drives. The flow
swaps the flip-flops for scan flip-flops after the floorplan and stitches
the chains that it builds whole (the partition's four, the top's chains 4
and 5) in name order, then orders each chain by location after global
placement. At the partition, the chains share the flip-flops in equal bands
of the die.

Balanced chains at the top (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest chain sets the shift cycles of every pattern. At release 1.1
the top's chain 4 held all 4,583 of the top's own core flip-flops, chains 0
to 3 the 2,592 or 2,596 flip-flops of the partitions (648 or 649 in each
partition's chain k) and chain 5 the 2,520 of the fill domain. The five
core chains hold 14,959 flip-flops, so balanced they hold 2,992, 2,992,
2,992, 2,992 and 2,991, and a load takes 2,992 shift cycles, 29.9 us at
100 MHz, against 45.8 us. Chain 5 stays as it is, shorter than the core
chains, since no chain crosses clocks and no lockup latch is added.

The flow appends a tail segment of the top's core flip-flops to each of
chains 0 to 3, between ``u_part3``'s scan output k and ``scan_out[k]``. Tail
segments, not head segments: ``u_part3``'s scan pins face the spine at about
(212, 206) um, so a tail runs from there through the spine and the south
strip to the port at the east end of the south edge, while a head segment
would end in the south strip and need a link of 216 to 300 um up to
``u_part0``'s pins. The stitch after global placement disconnects
``u_part3``'s scan output k from the port's net, removes the buffers that
served that net alone, and starts the segment on it. Chains 0 to 3 stay out
of the name-order stitch after the floorplan, and the top's floorplan hook
stops the flow with an error if a chain that it is to stitch there ends on
anything but a tie cell or buffers, so that no partition is ever taken for
the RTL's tie.

Each share is computed, not cut equally: the stitch counts each partition
chain in the partition's database, gives chain k the balanced length less
its partition flip-flops (400, 396, 400 and 396) and chain 4 the rest
(2,991), and stops if the shares do not add up to the top's core scan
flip-flops. The flip-flops of each share are chosen by location
(``flow/sampler/scan_bands.py``). The tails' route runs from ``u_part3``'s
scan pins south along the spine's east edge to the foot of the partition
columns and on to the scan-out ports. The flip-flops south of the pins
nearest to that route form a corridor of the four tail shares and one lane
more for chain 4, cut into parallel lanes that each run the whole route.
Chain 4's other flip-flops follow a route from ``scan_in[4]`` up the spine's
west edge, across its north end and down its east edge to ``u_part3``'s
pins, where chain 4 enters its lane. Along each route a chain snakes across
4 um sections, so no new scan net crosses the die. The order of every chain,
with its partition parts named, is in the top's ``scan_chains.txt``.

The new hops, from a partition's scan output to a top flip-flop and between
top flip-flops, are timed at 100 MHz in ``shift`` and, since the flow leaves
the test ports free, at 1 GHz in ``func`` too. No functional net changes,
and the bench does not change. Sign-off compares the RTL, in which
``scan_out[3:0]`` come from ``u_part3``, with a netlist in which they come
from top flip-flops, so its scan insertion entry names those outputs too.

Units
-----

Each unit is one RTL module in a file of the same name. SRAMs, clock gates
and synchronizers are instantiated only through their wrappers
(``tap_sram``, ``guide_sram``, ``clock_gate``, ``sync_cell`` and
``reset_sync``). Stages refer to the pipeline table.

.. list-table:: Top level, core side
   :header-rows: 1

   * - unit
     - stages
     - content
   * - ``request_port``
     - 1
     - two-entry skid buffer behind ``req_valid`` and ``req_ready``, packet
       decode, descriptor registers, quad check
   * - ``coord_pipe``
     - 2 to 4
     - scale multiply, origin, phase and masks of one pass a cycle (one
       ``axis_scale`` for each axis, which also gives a quad's second column
       and row), the tiles that each pass needs
   * - ``issue_unit``
     - 5 to 7
     - issue queue, tag compare, pixel credits, busy slots from ``rd_done``,
       table packet drain, invalidate handshake, ``req_issued``, issue
       register
   * - ``spine_stage``
     - 8, 24
     - one for each partition, registers every signal between the top and
       that partition in both directions
   * - ``result_unit``
     - 25
     - six results for each partition, request ids in order, quad assembly,
       result register, ``out_credit``

.. list-table:: Top level, fill side
   :header-rows: 1

   * - unit
     - clock
     - content
   * - ``reset_sync``
     - one in each domain
     - reset synchronizer, asserts asynchronously and releases after two
       edges
   * - ``sync_cell``
     - receiving domain
     - two flip-flop stages for each bit
   * - ``fill_fifo``
     - ``clk_fill`` and ``clk_core``
     - fill port registers, ``fill_ready``, the eight-entry FIFO with Gray
       pointers, gated entries and the prefetch head register
   * - ``fill_control``
     - ``clk_core``
     - beat rules at the FIFO head, tags and valid bits of all 16 slots, tap
       and guide writes, the invalidate clear, ``res_drops``
   * - ``guide_cache``
     - ``clk_core``
     - four banks, reads ahead of writes, byte select in stage 7
   * - ``guide_sram``
     - ``clk_core``
     - one ``fakeram_256x64``

.. list-table:: Partition
   :header-rows: 1

   * - unit
     - stages
     - content
   * - ``filter_part``
     - 9, 23
     - port registers and the units below
   * - ``pixel_queue``
     - 9
     - three pixel entries, bypass to an idle sequencer, ``pix_credit``
   * - ``row_sequencer``
     - 10 + r
     - starts a pixel on a result credit, one row read a cycle (two at
       ``TAPS`` = 2), the wait behind a tap write, ``rd_done``
   * - ``tap_cache``
     - 10 + r, 11 + r
     - both word columns of four ``tap_sram`` each, tap writes, depth mux
       and rotator
   * - ``tap_sram``
     -
     - one ``fakeram7_128x64``
   * - ``phase_table``
     - 10 + r
     - PT, wx for each lane and wy for each row
   * - ``range_table``
     - 12 + r
     - one lane's copy of RT
   * - ``weight_lane``
     - 11 + r to 14 + r
     - one for each of the ``TAPS`` lanes: s, range index, w and the colour
       products
   * - ``row_accumulator``
     - 15 + r
     - running sums SW, SR, SG and SB
   * - ``normalizer``
     - 19 to 22
     - leading one and m, reciprocal, product, clamp and zero-weight rule

Floorplan
---------

Both outlines are square. Start utilization is 54% in the partition and 52%
at the top, where the partitions count as macros. Both are sized from about
0.1 um2 a placed cell and the macro outlines of the kit's LEF views
(16.72 x 21.6 um for ``fakeram7_128x64``, 16.72 x 42.0 um for
``fakeram_256x64``).

.. list-table:: Outline estimate
   :header-rows: 1

   * -
     - ``filter_part``
     - ``sampler``
   * - cells
     - 26,000 x 0.1 = 2,600 um2
     - 16,000 x 0.1 = 1,600 um2
   * - SRAM macros
     - 8 x 361.2 = 2,889 um2
     - 4 x 702.2 = 2,809 um2
   * - partitions
     -
     - 4 x 101 x 101 = 40,804 um2
   * - sum
     - 5,489 um2
     - 45,213 um2
   * - outline at start utilization
     - 5,489 / 0.54 = 10,165 um2
     - 45,213 / 0.52 = 86,948 um2
   * - side
     - about 101 um
     - about 295 um

The sides are rounded to the placement and track grid. The 2x2 block of
partitions with a 12 um channel is 214 um tall, which leaves a south strip of
295 - 214 = 81 um, and two partitions side by side leave a spine of
295 - 2 x 101 = 93 um. These figures are redone from the cell area of the
first synthesis, and the outline is fixed at RTL freeze, when it joins the
locked limits.

Top, from south to north:

* The south strip holds the request port and the coordinate pipeline west
  of centre, the fill FIFO and fill control at the centre under the spine,
  and the result unit east of centre, each against its pins. Fill pins are
  central, request pins lie to their west and result pins to their east.
  The issue unit sits between the coordinate pipeline and the fill control,
  below the guide banks that its issue register drives.
* The four guide macros sit at the foot of the spine, two on each side of
  the centre line, with their pins towards the centre.
* The partitions form a 2x2 block against the north, west and east edges.
  The west copies are placed R0 with their ports on the east edge and the
  east copies MY with their ports on the west edge, so every port group
  faces the vertical spine. The plain channel between the north and the
  south copy of each side is at most 12 um.
* The spine carries the pixel, tap write, table write and result buses.
  Each ``spine_stage`` is placed at its partition's port group.

The top has 521 ports, all on the south edge. Even at every second M5 track
(96 nm) they take about 50 um of the 295 um edge, so the pin groups can sit
under the logic that they feed.

Partition, as the west copy (R0):

* The even word column is a stack of four macros along the west edge (MY,
  pins east) and the odd column a stack of four along the east edge (R0,
  pins west). Each stack is 4 x 21.6 = 86.4 um tall, and the two stacks
  leave about 67 um of width between them.
* The depth muxes sit at the stack pins. The rotator, lanes, accumulators
  and normalizer run along the middle.
* The 357 ports are on the east edge, on M4 and M6. Beside the odd stack
  they use M6 only, since the macros block M1 to M4. At every second M6
  track (128 nm) they need about 48 um of the 86.4 um that the stack
  covers.

Macro and pin placement are scripted by query from these rules.

Power and layers
----------------

The partition routes signals up to M6. Its grid has:

* M1 and M2 rails along the cell rows,
* M5 straps over the cells and over the macros' M4 supply pins,
* an extra M5 pair just inside any row end that lies more than a quarter
  pitch from the regular straps, which is the case beside the east stack,
* M6 straps, which are the partition's supply pins.

The top routes signals up to M7, and its power runs on M8 and M9. The M8
and M9 mesh feeds the partitions' M6 supply pins through M7, and its own
cell rows and the guide macros through the same stack. The top is fed at
bump sites on its M9 straps, spread at a regular pitch over the core for
both rails, and sign-off's IR run takes these sites as its sources. The
sites are set in the top's power grid script and will be given here from
its first grid run.

The static drop of 2.5% a rail is split between the levels, because their
drops add.

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit
     - at 0.7 V (typical)
   * - ``filter_part``, from its M6 pins to the cells and macros
     - 0.5%
     - 3.5 mV
   * - ``sampler``, from the bumps to the partition pins and its own cells
     - 2.0%
     - 14.0 mV
   * - sum on each rail
     - 2.5%
     - 17.5 mV

Power and IR analysis take 1.5 mW for each ``fakeram7_128x64`` and 2.5 mW
for each ``fakeram_256x64``, locked as ``power.macro_mw``. Sign-off adds
these figures to the power that the macro's Liberty gives, and the kit's
views bill 1.345 pJ on each clock edge for either shape, about 2.7 mW at
1 GHz. A 128x64 macro would then count about 4.2 mW. The flow therefore
gives sign-off's power and IR runs a run-time copy of each macro's Liberty
with its internal power removed, so the stated figures stand alone. The
copy keeps the Liberty's leakage of 0.13 mW a macro. Macro power is then
12 mW in each partition, 10 mW in the top's guide cache and 58 mW over the
sampler.

Each hardened partition counts in the top's power and IR analysis with its
own signed-off power, which sign-off takes by default for a hardened block.
The top's analysis is therefore valid only with a passing sign-off run of
the partition on the same GDS and RTL.

Clock tree
----------

``clk_core`` enters at the centre of the south edge. At the top, the tree
builder makes one tree for the top's own flip-flops and a second for the
four partitions' clock pins, and balances the two by the insertion delay of
the partitions' timing views. Macro clock pins hang on the register tree at
both levels, with no macro tree of their own. Inside the partition the tree
starts at the ``clk_core`` port on the east edge.

``clk_fill`` has a local tree at the fill FIFO and the fill pins. In
``shift`` both clocks run at 100 MHz on the same trees. Clock gates are
ICGx1_ASAP7_75t_R cells behind ``clock_gate``, with the test enable on
``scan_mode``.

The trees are built from BUFx12, BUFx8 and BUFx4 LVT buffers, estimated
on M5 wires. The partition's tree reaches its registers 152 to 196 ps after
its clock pin at SS and 93 to 123 ps after it at FF, and its timing views
carry these figures as the clock pin's insertion delay. The tree builder
at the top subtracts them, so each partition pin is reached that much
earlier than the top's registers. The macro clock pins leave the net
before the tree is built and join the leaf net whose buffer lies nearest
their pin, among the leaves of the same ungated clock.

Once the tree is built, the SDC is read again, so that the port budgets
count from the mean register arrival of the built tree. Setup and hold are
then repaired, hold to 8 ps, because hold inside a partition reads a few
ps worse in flat timing than in the partition alone. The flow leaves
``scan_en`` free at the top as well, so that the shift paths between
neighbouring scan flops get their hold repair in the same runs.

Timing ECO
----------

Each level ends with a scripted ECO on its routed database, ahead of the
final report. Setup is judged on extracted wires there, since the global
route estimate reads up to 75 ps better than extraction on the partition's
range lookups. The ECO does two things:

* It gives each load of a tie cell a tie cell of its own. The floorplan's
  setup repair removes the buffer behind a tie cell whose constant crosses
  a module boundary, which left one tie cell on 987 pins in the partition.
  The new tie cells are placed with every other cell locked, and only their
  nets are routed again.
* It swaps each cell on a path that misses setup by the 10 ps margin for the
  SLVT flavour of its master. The flavours share footprint and pins, so no
  wire changes, and the rounds repeat until no path is within the margin.

Timing budgets
--------------

Both levels are timed with 30 ps setup and 10 ps hold uncertainty in both
modes, 5% OCV early and late on cells and nets, and a 10% derate on the
SRAM macros, which have only a typical timing view. The periods are
1,000 ps for ``clk_core`` and 1,250 ps for ``clk_fill`` in ``func``, and
10,000 ps for both in ``shift``. SLVT cells are held to 35% of the cells at
each level, with RVT and LVT used first.

Port budgets count from the mean clock arrival at the port registers. The
minimum delay is 0 ps at every port. Every port is driven by a
BUFx2_ASAP7_75t_R and loaded with 5 fF.

.. list-table:: Top ports in ``func``
   :header-rows: 1

   * - ports
     - dir
     - clock
     - outside
     - left inside after uncertainty
   * - ``req_valid``, ``req_config``, ``req_data``
     - in
     - ``clk_core``
     - 400 ps
     - 570 ps
   * - ``req_ready``, ``req_issued``
     - out
     - ``clk_core``
     - 450 ps
     - 520 ps
   * - ``res_valid``, ``res_id``, ``res_rgb``, ``res_drops``
     - out
     - ``clk_core``
     - 450 ps
     - 520 ps
   * - ``res_ready``
     - in
     - ``clk_core``
     - 400 ps
     - 570 ps
   * - ``fill_valid``, ``fill_data``, ``fill_guide``, ``fill_tile_x``,
       ``fill_tile_y``, ``fill_beat``, ``fill_flush``
     - in
     - ``clk_fill``
     - 690 ps
     - 530 ps
   * - ``fill_ready``
     - out
     - ``clk_fill``
     - 560 ps
     - 660 ps

The requirements give the request, result and fill budgets. The reverse
handshakes go to the same front end, so ``req_ready`` takes the result's
450 ps and ``res_ready`` the request's 400 ps. ``fill_ready`` takes the
560 ps that the fill port's 690 ps leaves of the 1,250 ps period. The two
added outputs ``req_issued`` and ``res_drops`` take the result's 450 ps.

Partition ports are registered on both sides, and each side gets half the
period, 500 ps in ``func`` and 5,000 ps in ``shift``, against ``clk_core``.
The 5 fF load and the BUFx2 driver stand for the far side, which is a spine
register placed at the port group and a short wire.

Scan inputs and outputs get half the period of their chain's clock on each
side in ``shift``, and at the partition in ``func`` as well. In ``func`` the
top's scan ports get 30% of the period outside. The top's ``func`` sign-off
holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, while the
partition's ``func`` constraints, the flow and the hand-off Liberty views of
both levels leave them free. In ``shift`` both are held at 1.

Signals that cross between ``clk_fill`` and ``clk_core`` (the Gray pointers,
the single-bit synchronizer inputs and the FIFO words read under a
synchronized pointer) and the two reset inputs are bounded by a maximum
delay of 1,000 ps, the shorter period, without hold checks. The bound keeps
a Gray pointer from showing the receiving flip-flops two changing bits.

The tightest path of the partition is the tap read. The macro is clocked at
the start of stage 11 + r, and its data must pass the depth mux and the
rotator into the stage 12 + r register in the same cycle.

.. list-table:: Tap read path at SS
   :header-rows: 1

   * - item
     - ps
   * - clock to output, ``fakeram7_128x64`` Liberty
     - 218
   * - 10% derate on the typical-only view
     - 22
   * - wire from the macro pins to the depth mux
     - about 50
   * - depth mux and rotator
     - about 80
   * - 5% OCV on that wire and logic
     - about 7
   * - setup of the capturing scan flip-flop
     - about 40
   * - setup uncertainty
     - 30
   * - sum
     - about 447
   * - slack in the 1,000 ps period
     - about 550

The depth bit is registered at the same edge that clocks the macro, so its
fan-out to 256 mux selects has the macro's 240 ps to settle. The slack is
left for the skew between the macro clock pins and the capture registers.
On the input side, the row address register drives the macro pins, which
need 50 ps of setup and 50 ps of hold. That path has most of the period,
so the hold buffers that the fast corner asks for cost no setup margin.

In the top, the guide read has the same 240 ps to the macro output, then the
byte select and the wire to the spine registers, which for the north copies
lie up to about 170 um from the guide macros. The pixel and tap write buses
run about 240 um from the south strip to the north copies' port groups, in
one cycle up to the spine register.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - macros
   * - ``filter_part``
     - about 26,000
     - 8 ``fakeram7_128x64``
   * - ``sampler`` own logic
     - about 16,000
     - 4 ``fakeram_256x64``
   * - whole sampler
     - about 4 x 26,000 + 16,000 = 120,000
     - 4 x 8 + 4 = 36

These counts were estimates. The first synthesis of ``filter_part`` at the
slow corner (run ``synth-1`` in the run table) gave 36,587 cells at ``TAPS`` =
4 and 25,770 cells at ``TAPS`` = 2. The lanes, range tables, colour products
and the row accumulator scale with ``TAPS``, which is why it moves the size
most. ``TAPS`` = 2 comes nearest the planned 26,000 cells, so the design is
built at ``TAPS`` = 2. It makes one pixel every 8 cycles in each partition.
The four partitions then hold about 103,000 cells.

The top's own logic first came to 55,505 cells, over the sign-off bar of
48,000. Eight scale multipliers, an eight-entry fill FIFO in flip-flops and
issue queue entries that held four whole pixels made most of it. With
non-quad requests split in stage 1, two multipliers, a four-entry FIFO and
compact queue entries it came to 28,314 cells (run ``synth-top-2``). The
whole sampler places at about 4 x 25,400 + 31,500 = 133,000 cells (runs
``place-2`` and ``place-top-1``), 11% over the plan's 120,000. The partition
outline follows from its measured area at 54%: a core of 105.84 um a side
in a 108 um die, not the 101 um estimated above, and the top grows to a
core of about 326 um. Sign-off compares the synthesized count with the planned size
in the locked limits, 52,000 cells for ``filter_part`` and 32,000 for
``sampler``, and fails a count above 1.5 times that size.

Release 1.1 restores the eight-entry fill FIFO, written through clock gates
and read through a prefetch head register. The top then synthesizes to
27,105 cells, 3,940.7 um2 of cells and 7,125 flops, against 27,953 cells,
3,683.3 um2 and 5,689 flops in release 1.0 (run ``synth-top-3``). The
gated entries need no hold muxes and the head mux is an AND-OR of one-hot
selects, so the count falls although 1,436 flops are added. Eight plain
entries had given 34,344 cells (run ``trial-fifo8-synth``). The planned size
of the top's own logic is therefore about 27,000 cells, not 16,000, and the
whole sampler about 4 x 24,800 + 27,100 = 126,300 cells at synthesis. Both
outlines are now fixed in the flow at the values frozen at release 1.0, a
320.22 um die with a 318.06 um core at the top and a 107.46 um die at the
partition, so the top starts at 52.33% of its core instead of 52%.

The withdrawn 256x128 shape is removed from the platform copy that the flow
builds, and no netlist of either level may name it.

Verification
------------

The reference model is written from this specification and is bit exact on
every result: coordinate mapping, masks, weights, sums, normalization,
packets with their clamps and reset values, the quad check and its
fallback, both caches with their beat rules and the invalidate pair. It
reports a pass that can never issue as an error. A cycle model of the hit
path predicts the two figures of the workload run. The fill acceptance and
the pixel rate of a miss stream are measured by the testbench alone.

The testbench is self-checking and written from this specification. Each
run plays generated request and fill streams, with the front end's
replacement rule counted on ``req_issued``, and compares every result in
order with the model's.

.. list-table:: Figures of the workload run at ``TAPS`` = 2
   :header-rows: 1

   * - figure
     - model
     - limit
   * - hit latency, cycles from the request handshake to ``res_valid``
     - 29
     - at most 16 / ``TAPS`` + 22, so 30
   * - hit pixels per 1,000 cycles
     - 500
     - at least 250 x ``TAPS``, so 500

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained hitting quads, the figures above and the activity for power
   * - ``misses``
     - misses and fills in traffic, replacements, tap writes in both depth
       halves and the pixel rate of a miss stream, then the fill acceptance
       in eight windows of two tap tiles, into free and into valid slots,
       each kind at four phases of the two clocks
   * - ``config``
     - descriptor and table packets in traffic, clamps, every range table
       bit in every tap column
   * - ``backpressure``
     - random ``res_ready`` with fills and non-quad requests
   * - ``borders``
     - surface edges, all-masked and zero-weight footprints, the first
       request after reset
   * - ``nonquad``
     - requests issued as four passes
   * - ``invalidate``
     - a surface change with the pair in several orders
   * - ``reset_core``, ``reset_fill``, ``reset_both``
     - each reset alone and both together in mid-traffic and mid-tile, at
       the minimum length, from random registers, swept across one fill
       beat's crossing, then a restart with a request in the first cycle
   * - ``drops``
     - beats that continue no tile, ``res_drops``, ``scan_mode`` against
       both resets
   * - ``lag``
     - one partition behind the others while a table packet or a replacing
       beat 0 waits for its reads, and a tile replaced while results are
       held back

Each reset run resets many times in the same traffic, at the minimum
length. Phase A is replayed from a reset at the same phase of both clocks
before each reset, so only the reset instant moves. The sweep covers the
whole path of beat 12 of the tile in transfer through the fill FIFO: the
handshake, the write, the write pointer's synchronizer, the wait behind
older words and the pop in the core domain, and the read pointer's
synchronizer and ``fill_ready`` in the fill domain. The pop cannot be seen at
the ports, so the first repetition resets only after the eighth beat behind
the anchor has been taken, which a FIFO of up to eight entries allows only
once the anchor's entry is free again, and at least 8 ns after the anchor's
handshake. The other instants step by one ``clk_core`` cycle from at least a
fill period before the anchor's handshake up to that last instant. At seed 1
release 1.0 took 20, 23 and 21 instants for ``rst_core_n`` alone,
``rst_fill_n`` alone and both together, spanning fill cycles -2 to 13, -2 to
15 and -2 to 14 from the anchor's handshake, 64 instants in all. With eight
entries release 1.1 takes 14, 21 and 13 instants over fill cycles -2 to 8,
-2 to 14 and -2 to 8. After
every reset a request is offered in the first core cycle and a fill beat in
the first fill cycle, and the traffic that follows is checked result by
result. The three runs start from random contents in every register and
memory, and their power-on reset pulls only the run's own input for four
fill cycles.

The model times the hit path cycle by cycle. It does not time the fill
clock crossing, the cycle at which ``fill_ready`` rises after a reset, the
scheduling of guide writes or the cycle of an invalidate clear. In those
cases the testbench checks results and their order, not their cycles.

Sign-off is completed by three scripts of the project. They simulate a
scan shift through every chain, run a short four-state simulation in which
no control output may be unknown after reset, and time the sampler flat
across the hierarchy.

RTL freeze
----------

The RTL is frozen at commit a999dce. That commit made the last changes that
the first full runs called for: the partition's origin ports carry only
the tap cache address bits (review finding R19), the phase table takes the
row's half in place of a column index with a constant bit (R18), and the
partition's assertions are checked from the first reset on (R23). From the
freeze on, an RTL change needs a reason from a report, a review finding or
a failing test, and CI runs the coverage check of ``signoff run`` with the
bench and the mutants.

The outlines at freeze follow from the synthesized cell area at the start
utilization: ``filter_part`` has a 107.46 um die and a 105.3 um core.
