Specification of the visibility-stream binner
=============================================

The visibility-stream binner (``vsb_top``) is the binning stage of a
binning-pass mobile GPU. It takes set-up primitives from the setup unit, tests
each one against a coarse depth buffer in every 128 x 128-pixel bin that its
bounding box touches, and writes one visibility bit per primitive and bin to
memory through an AXI4 write master. It is built on ASAP7 for a core clock of
1.05 GHz, as a top level that holds eight copies of one hardened tile
(``vsb_tile``) and sixteen SRAM macros. A second speed grade of the same
design runs the core clock at 1.15 GHz (see `Speed grade at 1.15 GHz`_).
Figures that name no grade are the 1.05 GHz grade's.

Ports, packet and record formats, the binning rules and the outcome of
requests that meet are given in *Interface of the visibility-stream binner*
and are not repeated here.

Data flow
---------

Packets enter at the west end of a horizontal spine and are carried to its
middle, where they are decoded. Primitives, screen changes, depth clears and
batch closes are broadcast as one operation to all eight tiles at once. Each
tile queues the operation, finds its own bins in the primitive's box, tests
them at one bin a cycle against its depth bank and writes the visible bits
into its stream bank. Once every tile has finished a batch, the compressor
reads the occupancy masks and the occupied words out of the eight stream banks
and passes them to the writer as one record. The writer splits the record into
bursts in the output ring. The bursts cross into the fabric clock domain
through a FIFO, and the AXI master writes them to memory.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - logic cells, planned
     - logic cells, synthesis
     - macros
   * - tile
     - ``vsb_tile``
     - 8, hardened
     - 24,000
     - 14,699
     - none
   * - top
     - ``vsb_top``
     - 1
     - 17,000
     - 23,894
     - 8 ``fakeregfile_64x64`` (depth), 8 ``fakeregfile_128x64`` (stream)

Synthesis at the slow corner therefore gives 8 x 14,699 + 23,894 = 141,486
logic cells, of which 14,699 + 23,894 = 38,593 are unique, against the plan's
209,000 and 41,000. The top's figure leaves out its eight tiles and sixteen
banks, and also the port buffers, the clock tree and the hold cells that layout
adds. The routed
tile holds 17,323 placed cells by its sign-off run of commit 339298b, which
passes every check. The tile's measured figures below come from that run.

The sizing parameter is ``QUEUE_DEPTH``, the number of primitive queue entries
in a tile. Its range is 4 to 7, and every value in it sustains one primitive
per cycle (see `Credit loop`_). It was to be set after the first synthesis to
the value that brings the tile nearest the planned 24,000 cells. Synthesis
gives the tile sizes below, about 500 cells and 244 registers a step.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - 4
     - 5
     - 6
     - 7
   * - cells
     - 13,427
     - 13,660
     - 14,155
     - 14,699
   * - registers
     - 3,214
     - 3,458
     - 3,702
     - 3,946

Every depth leaves the tile far below the plan, so ``QUEUE_DEPTH`` is 7, the
value nearest it, and ``vsb_pkg`` holds it. The planned tile size is corrected
to about 14,700 cells, and the datapath is left as designed. The main cause
of the smaller tile is the coverage stage, which evaluates each edge once at
each of the 25 grid points of a bin and takes the sub-block corners from them
(see `Coverage`_), where the plan counted an evaluation for each corner of
each sub-block.

Binning model
-------------

The screen is W x H bins. Bin (bx, by) has the index n = by W + bx, belongs to
tile n mod 8 and sits at word n / 8 of that tile's banks. A screen holds at
most 512 bins, so every screen fits exactly in the 64 words of a tile's bank,
and the depth of a bin stays at its word when the screen size changes.

A bin is split in two ways. For coverage it has 4 x 4 sub-blocks of 32 x 32
pixels. For depth it has 2 x 2 blocks of 64 x 64 pixels, each holding its
maximum stored depth.

Each edge function E(x, y) = A x + B y + C is evaluated in 34-bit signed
arithmetic. With A and B of 16 bits, corner coordinates up to 8,192 and C of
32 bits, the largest magnitude is 2 x 2^15 x 2^13 + 2^31 = 2^29 + 2^31, which
is below 2^32, so 33 bits with the sign hold every value and the 34th is
spare. A sub-block corner of bin (bx, by) lies at (128 bx + 32 k, 128 by + 32
m) with k and m from 0 to 4, so its edge value is the value at the bin's
origin plus 32 k A plus 32 m B. The corner at which an edge function is
largest is chosen by the signs of A and B, and the smallest is the opposite
corner.

A depth bank word holds the four 16-bit block maxima of one bin. Block (p, q)
is at bits 16 (p + 2q) + 15 to 16 (p + 2q). A stream bank word holds the 64
visibility bits of one bin for one batch, bit s for slot s. The stream bank
address is the bank half at bit 6 and the word at bits 5 to 0.

Tile
----

The tile is a six-stage pipeline behind its queue. Every tile output comes
from a register, and every input but the static test controls goes first into
a register. The broadcast input register is itself the queue's write, and
``core_rst_n`` and ``tile_id`` are registered at the tile edge, so the tile
enters and leaves reset one cycle after the top's core logic.

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - work
   * - Q
     - ``tile_prim_queue``
     - ``QUEUE_DEPTH`` entries, one credit returned per entry freed, and at
       the head the clamp of the box and the lookup of the tile's first bin
   * - P
     - ``tile_walker``
     - forms the edge values at the first bin's origin and finds the next
       row that holds a bin of the tile
   * - W
     - ``tile_walker``
     - steps to the next bin of the tile and updates the edge values by
       addition, issues the depth read
   * - E1
     - ``tile_coverage``
     - 3 edges x 25 corner points, the sign of a three-input sum each
   * - E2
     - ``tile_coverage``
     - picks each sub-block's corners and reduces them to covered and fully
       covered per block
   * - C
     - ``tile_depth``, ``tile_stream``
     - compares, updates and forwards the depth, issues the depth write and
       the stream write

Walker
~~~~~~

At the queue head the box is clamped to x at most W - 1 and y at most H - 1,
and the tile's first bin is found by a residue lookup. Because the tiles
interleave by n mod 8, the columns of the tile in a row are fixed by the row's
first index modulo 8, and that residue repeats within eight rows. The lookup
therefore tests the first eight rows of the box for a column of the tile
inside the box. A primitive that has no bin in the tile and does not end a
batch is dropped in its first cycle at the head, so it costs the tile no
cycle.

P forms the three edge values at the first bin's origin, which takes the
tile's only products of edge coefficients, and finds the next row of the box
that holds a bin of the tile by the same lookup.

W steps through the tile's bins of the box in increasing n, one bin a cycle.
Within a row the next bin of the tile is eight bins on, and each edge value
grows by 1,024 A. At the end of a row W moves to the next row that holds a bin
of the tile, which may lie up to eight rows down, in the same cycle, and
updates the edge values by a sum of shifted coefficients. P prepares the next
primitive while W steps the current one, so a primitive's first bin follows
the previous primitive's last bin with no gap.

A batch close is merged into the primitive in W where it can be, so a closing
primitive with no bin in the tile costs no cycle. Otherwise the close passes
the pipeline as a marker of its own.

Coverage
~~~~~~~~

The corners of a bin's sixteen sub-blocks fall on a 5 x 5 grid of points
32 pixels apart. E1 evaluates each edge once per grid point, as the sign of
the sum of the value at the bin's origin, a multiple of 32 A and a multiple of
32 B, which gives 75 signs. E2 registers them and picks, for each sub-block and
edge, the corner where the edge is largest and the corner where it is
smallest, by the signs of A and B. A sub-block is touched if all three edges
are zero or positive at their largest corners, and fully covered if they are
at their smallest. A block is covered if any of its four sub-blocks is
touched, and fully covered if all four are fully covered. The reduction runs
in the cycle after the E2 register and ends in C's register.

Depth loop
~~~~~~~~~~

The depth loop leaves the tile for its bank in the spine and comes back. The
table follows one test whose bin W issues in cycle 0. Edge k ends cycle k - 1.

.. list-table::
   :header-rows: 1

   * - edge
     - tile
     - bank
   * - 1
     - ``depth_rd_en`` and ``depth_rd_addr`` are registered at the tile edge,
       and the test enters E1
     -
   * - 2
     - the test enters E2
     - the bank samples the read address, and the word appears on its output
       218 ps later
   * - 3
     - the word enters C's register straight from the pin, with the test and
       the bin's valid flag
     -
   * - 4
     - C's result is registered into ``depth_wr_en``, ``depth_wr_addr`` and
       ``depth_wr_data`` if a block's maximum dropped
     -
   * - 5
     -
     - the bank writes the word

A read therefore returns as a write four cycles after it was issued, within
the six cycles that the requirements allow. The bank is read at edge 2 and
written at edge 5, and a read and a write of one address at one edge return
the old word, so the word that a test reads misses the writes of the three
tests before it. C keeps those writes as a history of three registers (the
write register itself and two older copies, each with its word address) and
takes the newest one for the same bin in place of the bank's word. The
compare, the update and the forward to the next test of the same bin complete
in the one cycle of C. Only a test that lowers a block's maximum writes, so
the history holds writes, not tests.

Each bin has a valid flag, set by its first write. A depth clear waits in P
until W, E1, E2 and C are empty. It then marks every bin invalid in one cycle
and stores the clear value, which reset sets to 65535. A bin whose flag is
invalid reads as the clear value, so the clear writes no bank word. A write
that sets a flag after the flag has entered C's register is still in the
history when the test reaches C.

Stream writes and bank halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile fills one half of its stream bank while the compressor drains the
other, and starts filling half 0. ``tile_stream`` keeps an occupancy flag per
bin for each half. A visible test is registered into the stream write at edge
4, to the address {fill half, word}. The first visible test of a bin in a
batch writes the whole word with its own bit alone set, and later tests of the
bin write their bit through the mask, so a half never needs clearing. The
occupancy flags also decide which words the compressor reads, so the words of
a half that no test wrote are never read.

A close toggles the fill half in C. ``batch_done`` pulses two cycles later,
after the batch's last stream write has left the tile, once for every batch,
also one in which the tile had no bin. ``occ_mask`` shows the flags of the
oldest done half from the edge at which its ``batch_done`` pulse rises, and
holds them until the ``drain_free`` pulse. The tile registers ``drain_free``,
clears that half's flags, moves to the next half and shows its flags from the
second edge after the pulse. It writes the freed half no earlier than that
edge.

The walker counts the halves that are free to fill, two after reset. Each
close takes one, and each ``drain_free`` returns one. While none is free, W
issues no test, so a third batch waits without losing or repeating a test.

Credit loop
~~~~~~~~~~~

The queue returns one credit for each entry that it frees, and the top
broadcasts only while every tile holds a credit. The loop from a pop to the
refill of the freed entry is four registers long.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - event
   * - 1
     - queue head, ``bcast_credit``
     - the entry popped in cycle 0 leaves the head, and the tile's credit
       output is set
   * - 2
     - the tile's credit counter in ``top_input``
     - the counter counts the credit
   * - 3
     - the broadcast register (``bcast_valid``, ``bcast_data``)
     - the next operation is loaded, and every counter gives up one credit
   * - 4
     - the queue entry, which is the tile's broadcast input register
     - the freed entry is written

An entry freed in cycle 0 can be popped again in cycle 4, so four entries
cover the loop, and a queue of 4 to 7 entries sustains one primitive per
cycle. The counters reset to ``QUEUE_DEPTH``. Entries beyond four let the
tiles drift apart by more primitives, which smooths uneven work between tiles.
No register may be added to this loop without a matching rise of the smallest
depth.

Top
---

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - place
     - work
   * - ``top_stream_in``
     - core
     - west end of the spine
     - registers the stream with a skid buffer and carries it to the middle
       of the spine
   * - ``top_input``
     - core
     - middle of the spine
     - decodes packets, counts slots and batches, keeps a credit counter per
       tile and broadcasts
   * - ``top_compressor``
     - core
     - spine
     - waits for all tiles to finish a batch, gathers the mask, reads the
       occupied words, frees the drained half
   * - ``top_writer``
     - core
     - spine
     - holds the ring and splits each record into bursts
   * - ``top_cdc_fifo``
     - core and fabric
     - east end of the spine
     - beat and header FIFOs from the core to the fabric domain
   * - ``top_axi_master``
     - fabric
     - east end of the spine
     - AXI4 write address, data and response channels, status
   * - ``top_mbist``, ``top_mbist_collar``
     - core
     - spine, a collar beside each macro
     - March C+ sequencer and per-macro compare
   * - ``vsb_depth_bank``, ``vsb_stream_bank``
     - core
     - spine, against the tile's spine edge
     - macro wrapper with the BIST input mux at the macro pins
   * - ``vsb_clock_gate``, ``vsb_sync``, ``vsb_reset_sync``
     -
     -
     - clock gate, two-flop synchroniser and reset synchroniser

Stream input
~~~~~~~~~~~~

``top_stream_in`` takes a packet into a register at the west edge.
``prim_ready`` comes from a register of its own, which is high while the skid
buffer is empty, and is gated with the core reset and with ``mbist_mode`` low,
so it falls as soon as the core reset is asserted. A packet taken while the
next stage stalls goes into the skid buffer, and ``prim_ready`` stays low
until the packet has moved on. Packets of the reserved kinds are taken and
dropped here. A second register carries the stream over the 180 um to the
middle of the spine, so a packet accepted at edge k is in the spine register
from edge k + 1 and in the broadcast register from edge k + 2 if every tile
has a credit.

The west-edge and skid data registers load whenever a packet is offered while
the ready register is high, also in reset and in mbist, where nothing is
taken. Only the valid flags decide what is passed on, so the extra loads
change nothing visible. Loading on the transfer alone would give their clock
gates a constant low enable in mbist, where ``prim_ready`` is held low, and
leave the registers without a clock in that mode's timing.

Input and broadcast
~~~~~~~~~~~~~~~~~~~

``top_input`` decodes each packet and keeps the slot count of the open batch.
It validates screen packets (W and H from 1 to 64, W x H at most 512) and ring
packets (a size of at least one page), and drops unknown configuration
subtypes. A rejected screen or ring packet still ends a batch that holds a
primitive, by a batch close (operation 3).

The broadcast register feeds all eight tiles. It is loaded only when every
tile's credit counter is above zero, and each load takes one credit from every
counter. A screen packet or a depth clear that ends a batch carries the close
bit. A ring packet that ends a batch is broadcast as a batch close.

A new ring applies to the records of the batches after its packet and to no
earlier record. ``top_input`` therefore counts the batches that it has closed
less the records that the writer reports as formed. A ring packet waits, with
the input stalled, until that count is zero, and then passes the new base and
size to the writer in a one-cycle pulse. A ring packet that ends a batch first
sends the batch close and then waits.

Compressor
~~~~~~~~~~

The compressor counts ``batch_done`` pulses per tile, up to two. When every
tile has at least one, it gathers the 512-bit mask from the eight ``occ_mask``
outputs (bin n is bit n / 8 of tile n mod 8), sends the four mask beats and
then the occupied words in increasing n.

It sustains two 64-bit words a cycle. Each bank reads ahead its own occupied
words in word order, one a cycle, into a prefetch queue of two entries. A word
can be taken straight from the bank in the cycle that it returns, so a read
issued on a pop is taken two cycles later, and two entries keep one word a
cycle flowing from each bank. A sequencer finds the next two occupied bins in
bin order, and the merge takes their words from the heads of the queues. When
both bins of a pair belong to one tile, their words are that queue's two
entries, and the pair waits until both have arrived. A batch whose occupied
bins all lie in one tile therefore drains at one word a cycle, the rate of
that tile's bank. The reads start with the mask beats, so they overlap them.

Words are packed two to a 128-bit beat with the earlier bin in bits 63 to 0,
and the last beat of the record is marked. The output is a register with a
skid buffer. The compressor pulses ``drain_free`` to every tile once the last
bank read has been issued, while the tail of the record still drains from the
queues, and takes one from every tile's count. A tile writes a freed half no
earlier than the second edge after the pulse, so the last read is safe. The
compressor keeps the drain half itself, starting at half 0 and toggling after
each drained batch, and reads at address {drain half, word}. The next record
starts once every tile shows its next half, from the second edge after the
pulse, and may start in the cycle of the previous record's last beat.

Writer
~~~~~~

The writer holds the ring: a valid flag, the base in 4 KB pages, the size in
pages and the write pointer in pages and beats. A ring pulse from
``top_input`` sets the ring and moves the write pointer to its base. The
writer passes each beat of a record to the CDC FIFO and closes a burst at the
last beat of a 128-byte line (``page_beat[2:0]`` all ones) or at the record's
last beat. A burst therefore starts at a line start or at the record's first
beat and holds 1 to 8 beats. ``burst_count`` counts the beats of the open
burst and gives the header's length, and the burst end does not read it. The
ring's end is a 4 KB boundary and therefore a line end, so no burst crosses
it, and a record that reaches the end continues at the base. The burst's
header (address and length) is pushed one cycle after its last beat, at the
edge at which the CDC FIFO commits the burst's beats. Release 1.1 closed a
burst at its sixteenth beat, at a 4 KB boundary or at the record's last beat
(see `Changes after release 1.1`_).

With no ring set, a record's beats are taken and dropped. The writer reports a
record as formed once the header of its last burst has been pushed, or once
its last beat has been dropped.

Clock-domain crossing FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_cdc_fifo`` holds 32 beat words of 128 bits and 8 header words of 40 bits
(a 36-bit address in 16-byte units and a 4-bit length). Both are written in
the core domain, a clock-gated register per word, and read in the fabric
domain. Only the two header pointers cross between the domains. Each moves by
one step a burst and crosses in Gray code, so one bit changes at a time.

The core side counts pushed beats in a working beat pointer. When the writer
pushes a burst's header, one cycle after the burst's last beat, the header
write pointer advances and the working beat pointer is committed. The core
publishes the header write pointer. It also receives the fabric's header
completion pointer and frees the beats of each completed burst, one burst a
cycle, with the burst's length read from its own header storage. The core
side accepts a beat only while the FIFO has room for it and for two more
headers, its own and one that the writer may push in the same cycle for the
burst before it.

The fabric side sees a header once the synchronised header write pointer has
passed it. The burst's beats were stored before its header, so the header is
offered at once. Taking a header advances the header read pointer and
reserves the burst's beats, and the AXI master then reads the reserved beats
one a cycle. When the master reports a burst complete, its address and last
beat both accepted on AXI, the header completion pointer advances by one and
the fabric's committed beat pointer by the burst's number of beats. The
commit lands two fabric edges after the completion, for the reason given in
`Resets`_. The fabric publishes the header completion pointer.

The rules for a reset of one side are given in `Resets`_.

AXI master
~~~~~~~~~~

``top_axi_master`` takes a header while fewer than 8 bursts wait for their
responses and its address register is free or being emptied, and issues the
write address from it. In the 1.15 GHz grade from release 1.5 the limit is 16
(see `Sixteen bursts waiting at 1.15 GHz`_). Taking a header also writes the
burst's length into the length queue, and the master fetches the beats of
the bursts in the queue in order, from the cycle after the header is taken,
whether or not the address has been accepted. AXI4 lets a slave wait for
``axi_wvalid`` before it asserts ``axi_awready`` (*AMBA AXI and ACE Protocol
Specification*, section A3.3.1), so the data must not wait for the address.
The next header is taken no earlier than the cycle in which the current
address is accepted, so only the burst whose address waits can have its data
ahead.

A fetched beat goes into the data register, or into a skid register while AXI
holds the data register, and a beat is fetched only while the skid register is
empty, which keeps ``axi_wready`` out of the fetch. The last beat is marked,
and the register that marks it is reset. A burst is complete once its address
and its last beat have both been accepted, in either order. The register
``address_lead`` counts the addresses accepted less the last beats accepted,
plus one. It is 0 when the waiting address's last beat has gone ahead, 1 when
both are level, and at most 9, because a header slot of the FIFO is freed only
once its burst is complete. ``axi_bready`` is high from the master's second
fabric cycle out of reset, as early as an address can be issued. A response
other than OKAY sets the sticky status if it is the first.

``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are ANDed with the fabric
reset synchroniser's output, so they fall as soon as the reset is asserted.
That gate drives the ports only. The master's registers, its handshakes and
the completion that it reports take the clocked copy of the reset described
in `Resets`_.

Memory BIST and banks
~~~~~~~~~~~~~~~~~~~~~

``top_mbist`` starts when ``mbist_mode`` is high and the core reset is
released. It issues one March C+ operation a cycle from its command register
to a collar beside each macro. The collar registers the command, drives the
bank's test port and compares the read word with a word of all zeros or all
ones in the cycle after the read. ``mbist_fail`` collects every mismatch, and
``mbist_done`` rises four edges after the last command, once its compare has
reached ``mbist_fail``.

Each bank wrapper holds the macro and the BIST input mux at its pins, which
``mbist_mode`` switches to the collar. The BIST uses one address for read and
write, and writes whole words. The depth bank's write mask is tied to all
ones, and the stream bank's is all ones in BIST.

Output rate
~~~~~~~~~~~

At one primitive per cycle a batch of 64 primitives lasts 64 x 0.952 = 60.9
ns, which is 60.9 / 1.25 = 48.7 fabric cycles. A batch's record has 4 + ceil(k
/ 2) beats for k occupied bins. The small run's batches have 80 occupied bins
and records of 44 beats, which must leave at 44 / 48.7 = 0.90 beat per fabric
cycle. The compressor's two words a cycle form such a record in about 4 + 40 =
44 core cycles, inside the batch's 64. With records of 44 beats always
offered and AXI always ready, the writer, the CDC FIFO and the AXI master pass
0.919 beat per fabric cycle, so a record leaves in 44 / 0.919 = 47.9 fabric
cycles. A header crosses once a burst, so the fabric side can take a burst
within about three fabric cycles of its header's push, and the core regains
a burst's space a few core cycles after the burst's last beat is accepted,
two fabric cycles of which the FIFO's commit waits (see `Resets`_).
A tile can finish one more batch while the previous one drains, so a longer
drain stalls the tiles only when it outlasts a whole batch.

Slow write responses bound the rate through the AXI master's limit of 8
bursts waiting for their responses. A burst whose header is taken in fabric
cycle 0 has its address accepted and its first beat fetched in cycle 1, its L
beats on AXI in cycles 2 to L + 1, and its response at the earliest in cycle
L + 2. With the response d cycles later than that, the count of waiting
bursts falls at the end of cycle L + d + 2, and the freed place takes the next
header in cycle L + d + 3. With AXI otherwise always ready, the 8 places carry
at most 8 L / (L + d + 3) beats a fabric cycle, where L is the bursts' mean
length. The record of 44 beats needs 44 / 48.7 = 0.903 beat a cycle, which
holds while d is at most L (8 / 0.903 - 1) - 3 = 7.86 L - 3.

Because release 1.2 ends a burst at every line end, a record of 44 beats is
six bursts when it starts in the first five beats of a line and seven when it
starts in the last three. The small run's records are 4 or 44 beats long from
a page-aligned base, so every one starts on a 64-byte boundary and a 44-beat
record is six bursts. Records that start elsewhere in a line alternate six
and seven bursts, because each moves the start by half a line.

.. list-table::
   :header-rows: 1

   * - release, records of 44 beats
     - bursts a record
     - mean burst L
     - largest d
   * - 1.1
     - 3 (16, 16 and 12 beats)
     - 14.7
     - about 112
   * - 1.2, starting on 64-byte boundaries
     - 6
     - 7.3
     - about 54
   * - 1.2, starting elsewhere
     - 6.5 on average
     - 6.8
     - about 50

In release 1.1 a 4 KB boundary inside a record also cut a burst, which lowers
its figure over a long stream of records to about 108. In release 1.2 every
page end is a line end and cuts no extra burst. The interface states the
rate for responses within 50 fabric cycles, the lower of release 1.2's two
figures. Past the bound the rate falls as the expression gives. At d = 80
with six bursts a record the output carries 8 x 7.3 / 90.3 = 0.65 beat a
cycle, so the small batches pass at 0.65 / 0.903 of one primitive a cycle,
about 720 per 1000 core cycles.

At the 1.15 GHz grade's period of 0.869 ns a batch of 64 primitives lasts
55.6 ns, which is 44.5 fabric cycles, so a record of 44 beats needs
44 / 44.5 = 0.989 beat a fabric cycle. That holds while d is at most
L (8 / 0.989 - 1) - 3 = 7.09 L - 3.

.. list-table::
   :header-rows: 1

   * - records of 44 beats at 0.869 ns
     - bursts a record
     - mean burst L
     - largest d
   * - starting on 64-byte boundaries
     - 6
     - 7.33
     - about 49
   * - starting in the last three beats of a line
     - 6.5 on average
     - 6.77
     - about 45

The 1.15 GHz grade therefore states a response bound of 44 fabric cycles
(55 ns), one cycle inside the lower figure, and the 1.05 GHz grade keeps its
bound of 50 (*Interface of the visibility-stream binner*, section Bursts).
The bench's ``late_start`` run (see `Verification`_) measures the rate with
records that start at beats 0, 5, 6 and 7 of a line. The figures below come
from that run in the simulator with seed 1, on the grade's sources.

.. list-table::
   :header-rows: 1

   * - core period
     - response delay, fabric cycles
     - primitives per 1000 core cycles, lowest start
     - by start beat 0, 5, 6 and 7
     - check of at least 950
   * - 0.869 ns
     - 44
     - 978
     - 1000, 978, 978, 978
     - passes
   * - 0.869 ns
     - 50
     - 913
     -
     - fails
   * - 0.869 ns
     - 52
     - 884
     -
     - fails
   * - 0.952 ns
     - 50
     - 1000
     - 1000 at every start
     - passes

The second row is the run's bad input, and it must fail. The last row shows
that the 1.05 GHz grade's bound of 50 cycles holds for records that start
anywhere in a line. Over 128 batches of late-start records at 0.869 ns the
rate falls with the response delay as below.

.. list-table::
   :header-rows: 1

   * - response delay, fabric cycles
     - 42
     - 43
     - 44
     - 45
     - 46
     - 47
   * - primitives per 1000 core cycles
     - 1000
     - 989
     - 978
     - 968
     - 957
     - 947

Full rate ends between 42 and 43 cycles, against the 45 that the expression
gives, so the expression undercounts the time that a burst holds its place by
about two fabric cycles. The rate stays at 950 or more up to 46 cycles and
first falls below it at 47. The bound of 44 therefore has one cycle of margin
by the expression, which gives full rate up to 8 x 6.77 / 0.989 - 9.77 = 45.0
cycles, and about two by the bench.

The small run's records all start on 64-byte boundaries. At 0.869 ns with
responses 50 cycles late it reports 983, but its phases of four batches end
before the output path fills, so that is a short-run figure. The same records
over a long run settle at 957, above 950 with little margin, and the grade's
bound does not rest on them. At 0.833 ns (1.2 GHz) the small run with
responses 50 cycles late gives 901 and fails its check of 950. Keeping the
50-cycle bound at 1.15 GHz, or a grade at 1.2 GHz, would need a larger limit
of bursts in flight, which changes the function and the interface. The grade
is therefore set at 1.15 GHz with a bound of 44 cycles, which needs neither.
Release 1.5 raises the grade's limit to 16 and its bound to 90 cycles (see
`Sixteen bursts waiting at 1.15 GHz`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - uncertainty, setup and hold
   * - ``core_clk``
     - 0.952 ns (1.05 GHz)
     - 10 ns
     - 30 ps and 8 ps
   * - ``fabric_clk``
     - 1.25 ns (800 MHz)
     - 10 ns, in phase with ``core_clk``
     - 25 ps and 8 ps (30 ps and 8 ps in shift)

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 0
   * - mbist
     - 0
     - 0
     - 1

The tile has the modes func and shift. In mbist its logic runs as in func, and
the bank muxes are at the top. ``mbist_mode`` changes only while both resets
are asserted.

The two clocks are asynchronous in func and mbist. Every crossing is
constrained by ``set_max_delay -ignore_clock_latency`` of one core period
(0.952 ns, or 0.869 ns in the 1.15 GHz grade) with
``set_false_path -hold``, written for that crossing alone and applied in
every mode. For a Gray pointer the bound keeps the skew between its
bits below one period of either clock, so the receiving side sees at most one
bit in change. A storage word is read only after the pointer that shows it has
passed a two-flop synchroniser, at least two fabric cycles (2.5 ns) after the
word was written, so one core period bounds its path with room to spare. The
exceptions apply in shift too, because the two trees then differ by several
hundred picoseconds and the scan flops check hold on D whatever ``scan_en``
is. No clock groups are set.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - header write pointer
     - core
     - fabric
     - Gray code through ``vsb_sync``, one step a burst
   * - header completion pointer
     - fabric
     - core
     - Gray code through ``vsb_sync``, one step a burst
   * - beat and header storage words
     - core
     - fabric
     - read only once the synchronised header write pointer shows them
   * - core reset state
     - core
     - fabric
     - ``vsb_sync`` without a reset of its own
   * - fabric reset state
     - fabric
     - core
     - ``vsb_sync`` without a reset of its own
   * - ``core_rst_n``, ``fabric_rst_n``
     - port
     - core, fabric
     - ``vsb_reset_sync``, asynchronous assertion and synchronised release

Resets
------

Each clock domain has its own reset input, asserted asynchronously and
released on its own clock through ``vsb_reset_sync``. The synchroniser's two
flops are the only flops with an asynchronous reset. Every other flop resets
synchronously from the synchroniser's output, because no ASAP7 scan flop has
an asynchronous reset, and registers that hold only data take no reset. The
synchroniser's output falls as soon as the reset input is asserted, so the
gated outputs (``prim_ready`` and the AXI valid and ready outputs) fall within
the same cycle. In ``test_mode`` the synchroniser is bypassed and the reset
comes straight from the port.

After both resets every queue, bank half, counter and FIFO is empty, every
block reads the reset depth of 65535, the screen is 0 x 0 and no ring is set.
Every control register and every output has a known value after reset. The
outcome of each reset alone at the ports is given in the interface
specification's section Resets. Inside the binner it rests on the FIFO's
pointers, which a reset of the other side alone keeps.

A register that a reset alone keeps must take either all of an update or none
of it, wherever the assertion falls. The synchroniser's output falls between
clock edges, so a register whose next value it selects can take its old or its
new value at the edge that the assertion meets, each register on its own. The
top therefore registers each synchroniser's output twice on its own clock
(``core_edge_n``, ``fabric_edge_n``). These copies fall at a clock edge, two
edges after the synchroniser's output, and release two edges after it. The
CDC FIFO on both sides and the AXI master take their reset from the copies,
and only the AXI valid and ready outputs keep the synchroniser's output as a
gate. ``scripts/check_reset_cones.py`` holds the synthesized and routed top to
this: no register of one domain, of the FIFO or of the master has an
asynchronously falling reset in its input cone, the enables of its clock gates
included.

The master reports a burst complete from its own registers and ``axi_wready``,
without the port gate, so in the cycles between the assertion and the copy's
fall it can report a completion that the slave did not see, because
``axi_wvalid`` had already fallen. The FIFO therefore holds each completion for
two fabric edges and commits it only if the copy then shows the reset as it was
at the completion's edge. A completion at an edge at which the reset was
already asserted is dropped, and the burst is issued again in full. The read
pointers are restored from the completion pointer only while the copy is low,
after the last commit has landed.

The FIFO's pointers follow these rules:

* Each side learns whether the other is in reset through a ``vsb_sync`` of the
  other side's copy, which has no reset of its own.
* A side clears its pointers and the synchroniser that brings the other
  side's pointer only while it is in reset and sees the other side in reset
  too. Both resets must therefore overlap for the time the interface
  specification's section Resets gives.
* A core reset alone returns the working beat pointer to the committed one once
  the core copy has fallen, so the beats of a burst whose header has not been
  pushed are dropped. The writer stops at the first edge after the assertion,
  and a header that it pushed before is taken by the FIFO. The
  header write pointer is kept, so every burst whose header was pushed still
  reaches the fabric side and is written. The core goes on freeing the beats
  of completed bursts during its reset, with the lengths from its own header
  storage. Everything else in the core domain returns to its reset value,
  the ring among it.
* A fabric reset alone returns the header read, beat read and beat reserve
  pointers to the committed ones, so the burst in flight is issued again in
  full after the reset, address and data, with every burst behind it. The
  header completion pointer is kept, so no burst that was sent is written
  twice. The AXI master's outstanding count, address lead and status are
  cleared.
* The crossing pointers move only by single steps, except when they are
  cleared with both sides in reset, so a running side never sees a pointer
  jump.

Design for test
---------------

Scan
~~~~

Both levels are fully scanned. Scan is inserted in layout. The RTL flops are
plain, the scan ports exist in the RTL with their outputs tied low, and the
flops are swapped for ASAP7's scan flops after the floorplan and stitched by
location after a first global placement. Each tile has 8 chains and the top
12, balanced within 10%. The top passes the tiles' 64 chains straight to its
own ports.

The scan flops have an inverting output, so the data inverts at every stage of
a chain. A chain never ends on the first stage of a synchroniser. The two
flops of each reset synchroniser have an asynchronous reset and stay out of
the chains, and ``test_mode`` takes their output out of the reset path.

Where a top chain passes from one clock domain to the other it goes through a
``DLLx1`` lockup latch. The two trees differ by several hundred picoseconds in
shift, and the latch holds the launching flop's data for half a cycle, so the
path stays timed and meets hold.

Clock gating
~~~~~~~~~~~~

Every register group of 16 bits or more that shares a load enable is clocked
through ``vsb_clock_gate``, an ``ICGx1`` cell with its test enable on
``scan_en``. This covers the queue entries, the pipeline's data registers, the
configuration registers and the FIFO storage words. In shift every gated clock
runs.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C+ as described in *FSM-based memory BIST
controller for March C+*, section II, on all sixteen macros at core speed. The
sequence is the one that the interface specification gives in its section
Memory BIST, 14 operations per word, and the units that run it are described
in `Memory BIST and banks`_. The eight depth banks are tested together over 64
words and then the eight stream banks together over 128 words, one operation a
cycle, so a run takes about 2.6 us at the core clock. The BIST tests the
macros through their own pins, and the functional paths to the macros are left
to scan.

Memories in scan
~~~~~~~~~~~~~~~~

The macros are not bypassed in scan. *Thorough test means testing through the
RAM* shows that a bypass leaves the logic between the scan flops and the
memory without an at-speed test, since the bypass path is not a functional
path. Here the bank inputs are driven from scan flops (the tiles' bank ports
and the compressor's read address) and the read words are captured by scan
flops (the tile's depth register, the compressor's prefetch queues and the
BIST collars). The macros' enables follow the scan flops during shift, so the
memories do not hold their contents through a shift, and a test of that logic
writes and then reads the memory within one capture sequence. The macros
themselves are tested by the memory BIST.

Floorplan
---------

The die is a rectangle of about 1.6:1. The south row holds tiles 0 to 3 in
orientation R0 and the north row tiles 4 to 7 in MX, west to east, so every
tile's spine edge faces the horizontal spine between the rows. The channels
between neighbouring tiles hold no cells.

The spine holds the top logic and all sixteen macros. Each tile's two banks
stand against that tile's spine edge, near the middle of its column. The depth
bank stands west of the middle in MY and the stream bank east of it in R0, so
that the pins of both face the middle. The south tile's banks stand nearer the
middle than the north tile's, so the four banks of a column never overlap. The
outer bank's pins face the 12 um gap between the two banks of a side, which
holds its input muxes and the wires that pass between the spine's halves; at
8 um the routes in the gaps at the middle of the spine did not close.

Placement puts ``top_stream_in`` in a fence at the west end of the spine and
``top_input`` in one at its middle, so that the broadcast and the credits
cross at most half the spine in one cycle. The CDC FIFO and the AXI master
have the east margin as their fence, as far above and below the spine as they
need. Spread among the banks of the last column, their flops and read
multiplexers overflowed the global routes there. The fences are removed once
their units are placed, before the clock tree, so that the tree's and
repair's cells can stand next to their loads.

.. list-table::
   :header-rows: 1

   * - port group
     - die edge
   * - ``core_clk``, ``core_rst_n``
     - west, at the south end
   * - ``prim_*``, test ports, ``scan_in``, ``scan_out``
     - west, at the spine
   * - ``axi_*``, ``status_*``, ``fabric_clk``, ``fabric_rst_n``
     - east, at the spine
   * - ``tile_scan_in``, ``tile_scan_out``
     - north and south, in front of each tile

Tile signals use M1 to M6, and the top's signals reach M7.

Sizes
~~~~~

The sizes rest on the tile's synthesis at ``QUEUE_DEPTH`` 7. Its cells take
2,321 um2, and the scan flops add 288 um2, 2,608 um2 in all. At 58%
utilization the core needs 2,608 / 0.58 = 4,497 um2, a square of 67.06 um. In
whole sites of 0.054 um and rows of 0.27 um the core is 1,242 sites by 248
rows, 67.068 x 66.960 um. A margin of 1.08 um at each edge gives 69.228 x
69.120 um. The width is rounded up to a multiple of 0.048 um and the height to
0.032 um more than a multiple of 0.064 um, so that the tile's pins and M6
stripes fall on the top's tracks in both orientations. The tile is therefore
69.264 x 69.152 um, square within 0.2%. Its core of 4,490.9 um2 gives a
utilization of 2,608 / 4,490.9 = 58.1% at the floorplan. The routed tile's
sign-off run reports 64.0%, with the clock tree and 1,325 hold buffers.

The die's height is two tile rows, the spine of 60 um and a margin at the
north and south edges for the tile scan pins. The south row stands at
y = 10.496 um, the multiple of 0.064 um nearest 10.5, so the spine runs from
10.496 + 69.152 = 79.648 um to 139.648 um, where the north row stands. The sum
139.648 + 69.152 + 10.496 = 219.296 um, rounded to whole rows, gives a die
height of 219.240 um, and at 1.6:1 the die is 1.6 x 219.240 = 350.784 um wide.
The columns stand at x = 12.096 + 77.328 k um, a tile's width and a channel of
8.064 um apart. The channel is within the limit of 12 um. Four tiles and three
channels take 4 x 69.264 + 3 x 8.064 = 301.248 um, which leaves 12.096 um at
the west edge for the clock's way north and 350.784 - 12.096 - 301.248 =
37.440 um at the east edge for the CDC FIFO and the AXI master.

A north and a south stream bank are 33.6 um high each, 67.2 um together, more
than the spine's height, so they cannot stand one above the other and are
offset along x. With a gap of 12 um at the column's middle and 12 um between
the south and the north tile's banks, the four banks of a column span
2 x (6 + 8.36 + 12 + 8.36) = 69.44 um, about the tile's 69.264 um, so they
stand in the spine in front of their tiles.

The spine's area is 350.784 x 60 = 21,047 um2, of which the macros take
8 x 8.36 x (28 + 33.6) = 4,120 um2, which leaves 16,927 um2. The first placed
top had 6,222 um2 of cells, 37% of that. At a spine of 50 um the top logic did not fit
beside the banks, and about 4,000 cells spilled into the margins.

A tile has 610 signal pins on its spine edge: 259 for the broadcast and its
credit, 142 for the depth bank, 136 for the stream bank, 66 for the batch
handshake and 7 for clock, reset, tile number and test controls. They stand on
M3 and M5 between x = 14.5 and 58.2 um of the tile, in front of its banks. The
16 scan pins stand on its outer edge.

Clock tree
----------

The core clock enters at the southwest corner from the GPU's clock spine, runs
north along the west margin to the spine and is spread along the spine by a
balanced trunk to the eight tile clock pins and the spine's flops. The top
balances each tile pin against the tile's own insertion as its timing views
give it, so that the tiles' registers arrive with the top's flops. The fabric
clock enters on the east edge and feeds only the east end of the spine.

The sixteen banks are clocked ahead of the registers on purpose. Each bank's
two clock pins hang, through a buffer of their own, on the point of the
register tree whose arrival comes nearest 60 ps before the mean arrival of the
top's flops at the slow corner. The offset covers the macros' 50 ps of hold
against the tile port registers and the collars that write into them, so that
the bank inputs need no delay cells, and it is paid for from the write paths'
setup slack, while the read paths gain it. The collars stay on the register
tree. The offset scales less than the tree does across corners, so at the fast
corner the banks lead by a smaller margin. The test_mode input, which every
mode holds constant, has a buffer tree of its own, one buffer a tile column,
since repair leaves a held net as it is.

Insertion delay
~~~~~~~~~~~~~~~

The requirements allow 600 ps of core insertion delay. The top takes 330 ps
to the tile clock pins and the tile 230 ps to its registers, which adds up to
560 ps and leaves 40 ps of margin.

The tile's share covers a gated tree of 3,946 flops over 67 um, whose ideal
delay at the slow corner is about 160 ps, plus the gate level and the tree's
imbalance. The top's share covers the trunk to the farthest tile clock pin,
that of the northeast tile 7. From the southwest corner the trunk runs about
80 um north to the spine, about 280 um east to the middle of the last column
and up to 60 um across the spine, about 420 um in all, which is about 270 ps
at the slow corner. The rest covers the branch from the trunk to the pin and
the tree's imbalance.

The routed tile's tree has 165 LVT clock buffers in six levels. Its sign-off
run measures an insertion of 173 ps at the slow corner (126 ps typical,
100 ps fast), inside the tile's 230 ps. Through both levels the closing run r18 measures
an insertion of at most 422.8 ps at the slow corner, inside the 600 ps, with
the tiles' registers at 368 to 384 ps and the top's flops at 381 to 423 ps.

Skew
~~~~

The requirements allow 100 ps of core skew through the hierarchy. The top
holds its tile pins, macros and flops within 45 ps of the balanced target, and
the tile holds its registers within 35 ps. The sum is 80 ps, with 20 ps of
margin. The tile's sign-off run measures a skew of 14.2 ps, 7.4 ps among the
port registers, and a clock slew of 27.6 ps. Through both levels r18 measures
a skew of 54.9 ps among all registers at the slow corner, with the banks 43 to
55 ps ahead of the registers' mean by design, which the clock tree check
reports on its own.

Power grid
----------

Bumps lie on a 50 um grid anchored at the die's southwest corner, with centres
at (25 + 50 i, 25 + 50 j) um. The columns alternate, VDD where i is even and
VSS where it is odd, so that each M9 strap, which is vertical, runs under one
column of bumps of its own net. Each bump is a 16 um square pad on M9. The die
of 350.784 x 219.240 um holds seven columns (i from 0 to 6) of four bumps
(j from 0 to 3), whose pads lie wholly on the die, 16 for VDD and 12 for VSS.

M9 straps are at most 2 um wide, so a single strap would reach only 2 um of a
pad's 16 um. Each bump column therefore has five straps of 1.6 um on a 3.6 um
pitch, which span 4 x 3.6 + 1.6 = 16 um, the pad's width. The sign-off feed
points of a rail are the points of its M9 straps under its pads, one every
2 um along each strap, 5 x 8 = 40 a bump. That gives 640 feed points for VDD
and 480 for VSS. The 34 um between two columns' pads hold eight more straps
of 1.6 um on the same pitch, the nets alternating so that each pad has the
other net's strap beside it, and the strips at the die's west and east edges
hold four straps each of the net whose column is further away. These straps
lie under no pad and feed nothing themselves. They carry the current north
and south between the M8 straps on its way to the pads.

The grid is sized from the currents that it carries at the slow corner's
0.63 V. The sign-off counts each bank at the kit SRAM view's own power,
5.78 mW at the workload or 9.2 mA, on 8.36 x 28 um (depth bank) or
8.36 x 33.6 um (stream bank), which is 2.9 times the 2 mW that the
requirements assume for a macro, so a grid that meets the limit at the
sign-off's bank power meets it with margin at 2 mW. The top's own cells draw
2.79 mW at the workload (r10), 1.46 mW of it in the clock tree, which is 8 uW
or 12.6 uA per um of the spine's length, so a bank draws 150 to 190 times the
current of the spine logic on the same area. In the analysis a bank's
current enters the middle of each of its M4 supply pins, 18 a net on a depth
bank and 44 on a stream bank. It rises through the M5 straps over the bank, which are nearly
twice as wide as the spine's and stand in VDD and VSS pairs astride the
macro's middle, to the spine's M6, and through the M7 straps over and beside
the bank to M8, which takes it to the nearest bump column of its net, up to
50 um away, and 59 um for VSS at the west end. M8 carries nothing else, so it
is as wide as the layer allows at the spacing that the kit asks between wide
straps. The banks west of the first VSS column draw their VSS from one side
only, so over them each M6 stripe of the spine is doubled 2.7 um to the
north. The same over every bank left the middle of the spine too crowded to
route (r15). M7 keeps its pitch of 5.4 um, which leaves the top's signals 80%
of the layer. *Power grid as built* gives every layer's widths, pitches,
offsets and via cuts as the layouts hold them.

The top grid is built as below. Widths, pitches and spacings are in um, and
each pitch holds one VDD and one VSS strap, the spacing apart.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - spacing
     - use
   * - M9
     - vertical
     - 1.6
     - 3.6, five straps under each bump column and eight between two
       columns' pads
     - 2.0
     - power only
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - 1.0
     - power only
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 2.156
     - power straps shared with top signals, crossing every tile's M6
       stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.7 over the three banks west of the first VSS column
     - 0.096
     - the spine
   * - M5
     - vertical
     - 0.12, and 0.216 over each macro
     - 5.4, and 2.7 over each macro
     - 0.072
     - the spine, and over each macro the straps that join its M4 supply
       pins, a pair astride the macro's middle
   * - M1, M2
     - horizontal
     - 0.018
     - cell row
     -
     - rails along the cell rows

The vias from M6 to M7, also onto the tiles' stripes, have a cut pitch of
0.34 um across and 0.08 um along the strap, and those from M8 to M9 a cut pitch
of 0.114 um. The default via arrays from M6 to M7 are closer than the kit's cut
spacing, and M9's wide-metal rule wants its cuts apart.

The tile grid ends on M6, whose stripes are the tile's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - placement
   * - M6
     - horizontal
     - 0.288
     - 5.376
     - VSS centres at y = 1.552 + 5.376 k um and VDD centres at
       y = 1.936 + 5.376 k um, k from 0 to 12, across the whole tile
   * - M5
     - vertical
     - 0.12
     - 5.4
     - VDD and VSS 0.072 apart, from the rails to the M6 stripes
   * - M1, M2
     - horizontal
     - 0.018
     - cell row
     - rails along the cell rows

The top's M7 straps cross every tile stripe, so one tile grid connects in all
eight placements. Every stripe centre lies on an M6 track of the tile,
y = 0.016 + 0.064 j um, because 1.552 and 1.936 um lie on tracks 24 and 30 and
the pitch of 5.376 um is 84 tracks. The tile's height is 0.064 x 1,080 + 0.032 um, so
in MX a stripe at local y lands at 0.016 + 0.064 (1,080 - j) um from the
tile's origin, again on a track. The tiles' origins lie on multiples of
0.064 um, so the stripes fall on the top's M6 tracks in both rows.

IR drop
~~~~~~~

The requirements allow 3% static drop per rail at 1.25 times the peak
workload's power. The drops of the two levels add, so the limit is shared
between them. The top grid, which carries the whole die's current from the
bumps, takes 2.25%, and the tile grid, which carries one tile's current over
69 um, takes 0.75%. At 0.63 V these are 14.2 mV and 4.7 mV.

Static drop scales with current, and at a fixed supply the current scales with
power. Sign-off analyses the workload at its own power, so the limits there
are 2.25 / 1.25 = 1.8% for the top and 0.75 / 1.25 = 0.6% for the tile, 2.4%
in all. The workload's activity comes from the testbench's workload run. The
1.15 GHz grade shares the 3% differently (see `Speed grade at 1.15 GHz`_).

The requirements assume 2 mW for each SRAM macro. The kit's SRAM views are
placeholders that charge 1.345 pJ on every edge of both macro clocks, which is
5.78 mW a bank at the workload with leakage, and the sign-off counts each
bank at that power, 92.5 mW for the sixteen against the 32 mW that the
requirements assume (r10, r14). The sign-off cannot count less than a
macro's Liberty power, so the top's grid is sized for the banks at 5.78 mW.
At that power the top reads 1.64% on VDD and 1.58% on VSS (r18), and static
drop falls in proportion where the banks draw less.

The drops of the two levels add at each tile position: the top's drop at the
tile's supply pins and the tile's own worst drop. *IR map of the top* gives
that sum for each of the eight positions and each rail, at 1.25 times peak
power, against 3%, beside the map of each level. Both maps are generated from
the closing sign-off run.

Budgets
-------

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers. The
outside delays, drivers and loads of every port are given in
*Integration notes for the visibility-stream binner*, section Port timing.

The setup unit abuts the west edge, so 380 ps, two fifths of the core period,
covers its register and logic. That leaves 952 - 380 - 30 = 542 ps inside for
the path from ``prim_valid`` and ``prim_data`` to the west-edge register, and
for ``prim_ready`` from the skid register through the reset gate to the port.
The NoC is distant, so the AXI port gives half the fabric period to the wire
outside and leaves 1,250 - 625 - 25 = 600 ps inside. Every port path is a port
buffer and one register, or a register and the reset gate of the valid and
ready outputs, so the inside budgets are ample. The minimum input delay is
zero, so the 512 registers behind ``prim_data`` get delay cells for their hold
time, the hold uncertainty and their clock latency over the mean, about 25 ps
each. An earlier clock there would move the same need to the path behind them
and take them outside the sign-off's limit on port registers about the mean.

The top's own analysis takes the mean over its 7,508 registers, and flat
timing across both levels over all 39,076. The core clock reaches the tiles'
registers about 13 ps sooner than the top's at the fast corner, so across the
hierarchy the mean, and with it the core-side inputs' hold budget, comes that
much earlier. The layout constraints therefore hold the core-side inputs
15 ps longer than the sign-off modes do (r16, r17).

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's ports fall into two groups, and each takes a share of the core
period outside the tile. The shares are the same in both speed grades, so
the inside budgets follow the core period.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the tile
     - inside the tile, after uncertainty, 1.05 GHz
     - inside the tile, after uncertainty, 1.15 GHz
   * - broadcast, credit, batch handshake, reset, tile number, test controls
     - 400 ps
     - 952 - 30 - 400 = 522 ps
     - 869 - 30 - 400 = 439 ps
   * - depth and stream bank ports
     - 300 ps
     - 952 - 30 - 300 = 622 ps
     - 869 - 30 - 300 = 539 ps

The broadcast register and the credit counters stand in the middle of the
spine, up to 180 um from a tile pin. At the slow corner the register's
clock-to-output of 110 ps and 180 um of repeated M5 at 0.8 ps/um (145 ps) come
to 255 ps, so 400 ps leaves the spine 145 ps for the fan-out to eight tiles.

The banks stand about 30 um from the tile's pins, and their share is given
under `Bank budgets`_.

The 1.05 GHz grade's routed tile meets these budgets. Its sign-off run gives
a worst setup slack of +32.3 ps in func at the slow corner and a worst hold
slack of +8.6 ps in func and in shift at the fast corner, on extracted
parasitics with 5% OCV.

The tile's inputs are timed for hold against a minimum delay of zero from the
mean clock arrival at its registers. Flat timing of both levels in r18 finds
the earliest arrival at a tile input, at the fast corner, 16.2 ps after that
mean (the scan inputs), 80.5 ps for the broadcast, 121.8 ps for
``drain_free`` and 169.8 ps for the depth read data. Flat hold inside a tile
reads 4 to 6 ps worse than the tile's own run, which the 16.2 ps covers, so the
budget of zero holds, and flat timing meets hold in every mode at +2.3 ps.

Bank budgets
~~~~~~~~~~~~

A depth bank has 78 inputs that need timing (read enable, 6 read address bits,
write enable, 6 write address bits and 64 data bits) and a stream bank 144
(the same with 7-bit addresses, plus the 64-bit write mask). Eight columns
give 8 x (78 + 144) = 1,776 bank inputs. The depth bank's mask is tied to all
ones.

The macro views ask for 50 ps of hold at every corner. With 8 ps of hold
uncertainty a bank input needs 58 ps of hold, against a clock-to-output of 45
to 54 ps for the launching flop at the fast corner, so a bank clocked with the
tile's port registers needs up to 20 ps of delay on each of its 1,776 inputs,
and more where the tree leaves it late. The banks are therefore clocked 60 ps
ahead of the mean arrival of the flops at the slow corner (see `Clock tree`_),
and no bank input is under the hold margin after the tree. A write or a read
request has the bank wrapper's BIST mux (40 ps), 30 um of wire (25 ps), the
macro's setup of 50 ps and the 60 ps of offset to cover, 175 ps of the 300 ps
outside the tile. A read word leaves the macro 218 ps after its clock, 60 ps
early, and reaches the tile pin well inside its 300 ps. The macros have one
typical timing view for every corner, so their timing takes twice the derate of
the cells, 10% early and late, and every figure that rests on it is an
estimate.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 28% of the cells at each level, for the standby budget.
The levels are counted apart, so neither can borrow the other's share.

In the 1.05 GHz grade synthesis maps to LVT and RVT cells, and the layout
uses no SLVT cell. The placed tile and the placed top hold none.

In the 1.15 GHz grade synthesis maps to LVT, RVT and SLVT cells at the slow
corner. Placement, clock tree and routing repair may swap a cell to its SLVT
version, which keeps the cell's footprint, so the swaps leave the tile's
placed utilization where the floorplan put it. Closure prefers these swaps to
upsizing and buffering, because the tile's outline is fixed and its placed
utilization must stay within the floorplan check's 58% plus or minus 3%
(R23 of the design review). ``scripts/vt_share.py`` counts the SLVT share of
each level and fails a level above 28%. CI runs it on the placed tile, and
``make signoff`` on both routed levels.

No step brings cells with spare slack back to RVT or LVT. A recovery on the
routed tile that trades spare slack for RVT and LVT cells of the same
footprint gains nothing that does not cost slack, and the repair after it
takes the swaps back, so the flow has no such step (r22). The shares below
are from run r23. Release 1.6's tile has such a step after its last repair,
which takes back any swap that costs an end its floor (see
`Threshold-voltage recovery`_), and its routed tile holds 5.5% SLVT.

.. list-table::
   :header-rows: 1

   * - level and stage, 1.15 GHz grade
     - SLVT share of cells
     - limit
   * - tile, synthesis (14,682 cells)
     - 2,218 cells, 15.1%
     - 28%
   * - tile, placed (utilization 60.5%)
     - 17.0%
     - 28%
   * - top, placed
     - 4.6%
     - 28%
   * - tile, clock tree, global route
     - 15.4%, 14.8%
     - 28%
   * - top, clock tree, global route
     - 1.0%, 1.4%
     - 28%
   * - tile, routed, at sign-off
     - 14.6%
     - 28%
   * - top, routed, at sign-off
     - 1.4%
     - 28%

Scan chains
~~~~~~~~~~~

The tile's 8 chains share its 3,946 flops, 493 or 494 a chain, and the
longest may be at most 10% longer than the shortest. The top's 12 chains hold
its own flops, 658 to 660 a chain in r18, among them the CDC FIFO's
32 x 128 + 8 x 40 = 4,416 storage bits. A chain visits the flops behind one
clock gate together, because a link between two gates' branches meets hold only
with a delay cell. The two flops of each reset synchroniser stay out of the
chains. At the shift period of 10 ns the longest chain shifts in 660 x 10 ns
= 6.60 us.

Verification
------------

A SystemVerilog reference model (package ``vsb_model``) gives the expected
output. The top-level testbench compares every AXI write with the model and
ends each run with BENCH PASS. Two runs report throughput figures, given
below as measured on the RTL of commit 7d583ab.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - Overlapping full-screen primitives keep every tile testing a bin each
       cycle and every depth update writing, and the writer drains each batch.
       The run reports ``bin_tests_per_kcycle``, which must be 1000 per tile
       per 1000 core cycles over the steady window, one bin test a cycle, and
       gives the activity for power analysis. It reports 1000.
   * - small
     - Primitives touch at most one bin in each tile, in boxes of 8 x 1, of
       4 x 2 on a screen 12 bins wide and of 1 x 8 on a screen 15 bins wide,
       and in batches of 80 occupied bins. The run reports
       ``prims_per_kcycle``, which must be 1000, one primitive a cycle. It
       reports 1000 at ``QUEUE_DEPTH`` 7 and at 4.
   * - startup
     - No write comes before the first record, which lands at the ring base.
       Empty batches write nothing.
   * - config
     - Configuration and depth clears come between primitives, and the ring
       changes while AXI is stalled.
   * - edges
     - Boxes lie at and beyond the screen edge, and wholly off the screen.
   * - wrap
     - The ring wraps inside a record.
   * - axi
     - The run starts with a slave that asserts ``axi_awready`` only while
       ``axi_awvalid`` and ``axi_wvalid`` are both high, one primitive whose
       6-beat record must be written, and 300 primitives more. Then AXI
       applies back-pressure, takes write data ahead of its address and
       returns error responses.
   * - core_reset
     - The core reset alone is asserted in mid-traffic, and a packet is
       offered in the first cycle after it ends.
   * - fabric_reset
     - The fabric reset alone is asserted in mid-traffic, and an AXI transfer
       comes in the first cycles after it ends. The run ends with the slave of
       the ``axi`` run's start, a fabric reset while every beat of a burst has
       been taken ahead of its address, which must then be issued again in
       full and first, and a core reset alone.
   * - mbist
     - March C+ passes, and a fault injected in a macro model is found.
   * - random
     - Random traffic mixes every packet kind, and one tile finishes two
       batches before another finishes one.
   * - late_start
     - In the 1.15 GHz grade's bench only. Four phases start records at beats
       0, 5, 6 and 7 of a 128-byte line. Each phase sets the ring again and
       sends an opening record of the start beat plus 8 beats, which moves the
       next record to the start beat, then 48 batches of 64 small primitives
       whose 44-beat records start alternately at the start beat and four
       beats later. The slave answers every burst exactly
       N fabric cycles after its last beat (``+response_delay=N``, 44 by
       default), and a monitor checks every response's delay. The run reports
       ``prims_per_kcycle_response<N>``, the lowest rate of the four phases,
       each over its last 16 batches, because from an empty output path a
       shortfall of a few percent takes over 20 batches to hold back the
       input. It fails below 950.

Changes after release 1.1
-------------------------

Release 1.2 ends every write burst at the end of a 128-byte line, so that no
burst crosses one, and changes nothing else at the ports (*Interface of the
visibility-stream binner*, section Bursts). The tiles, the banks, the power
grid, the clock tree and the pins of release 1.1 are signed off and the change
needs none of them, so it is made as a functional ECO on the routed top. The
RTL and scripts of release 1.1 stay as they are, and the RTL change is a patch
that is applied to a copy of them.

Only ``top_writer`` changes:

* A burst ends at the record's last beat or at the last beat of a line
  (``page_beat[2:0]`` all ones), and at nothing else. No term on the value of
  ``burst_count`` remains in the burst end. The ECO'd netlist must give the
  patched RTL's next state for every register value, reachable or not,
  because the sign-off's equivalence checks compare register by register, and
  a leftover term would end a burst from a counter value that the patched
  RTL never reaches.
* The 4 KB decode of ``page_beat`` (all ones) stays, for the page step of the
  write pointer.
* ``burst_count`` keeps its four bits and every register keeps its name, so
  the scan chains of release 1.1 stay as stitched. The counter and
  ``hdr_len`` now reach at most 7.

The AXI master keeps its limit of 8 bursts waiting for their responses, so
that the change stays inside the writer. The limit bounds the response time
for which the output rate is held (see `Output rate`_). A limit of 16 would
hold it for responses up to about 120 fabric cycles on records of six
bursts, above release 1.1's figure, but adds 35 registers to the AXI master
(32 bits of stored burst lengths, one bit on each of its two length-queue
pointers and one on the count of waiting bursts), with new clock tree sinks
and scan cells. That is left as a larger change than this ECO.

The ECO script (``flow/top/eco_burst.tcl``) runs on release 1.1's routed
database, which make still builds from the frozen scripts. It finds the cells
to change by query, from the writer's registers, and checks their function
from their pins before it changes anything:

.. list-table::
   :header-rows: 1

   * - release 1.1 cell
     - found as
     - release 1.2
   * - OR4 decode of ``burst_count`` = 15
     - the one gate that reads all four counter bits
     - removed
   * - OA332 burst-end gate, low when a pushed beat ends a burst
     - the decode's only load; its three OR groups share the inverted push
     - AO21 on the same site: inverted push, or inverted record end with no
       line end
   * - none
     - inputs are the inverted outputs of ``page_beat[2:0]``
     - OR3 line-end decode on the decode's site
   * - AO32 that sets ``burst_count[3]``
     - the driver of bit 3's data pin
     - keeps its site; its keep term now comes from a new OA31
   * - none
     - inputs are the keep term, bits 3 and 2 and the inverted carry from bits
       0 and 1
     - OA31 on the nearest fill run, whose fill cells give way

The fifth row is not in the RTL change. Synthesis of release 1.1 set bit 3 as
bit 3 or the carry into it, not bit 3 exclusive-or the carry, because at a
count of 15 the old burst end cleared the counter anyway. The patched RTL lets
15 count on to 0 when no line ends, so bit 3 must fall there, and the OA31
takes the keep term away from bit 3's gate exactly when bits 3 to 0 are all
ones and a beat is pushed. No reachable state has a count above 7, but the
register-by-register comparison covers every value (R21 of the design review).
A proof with registers paired one to one found the difference on the first
ECO netlist.

The new gates go onto the removed gates' sites or onto fill sites, so no other
cell moves. The nets whose pins change keep their wires, and the incremental
global route and the detailed router mend them round the changed pins, on M1
to M4. The script then fills the rest of the freed sites, extracts, and writes
the database, DEF, netlist, SPEF and GDS, from which the hand-off views of
release 1.2 are written.

The ECO'd top (run r20) adds three cells and removes two, moves none, and
changes 17 nets, on M1 to M4. Its paths through the new gates keep at least
202 ps of setup slack at the slow corner and 62 ps of hold slack at the fast
one, and the top's slack, clock figures, power (121.6 mW) and static drop
(1.64% on VDD and 1.58% on VSS) are those of release 1.1.

The release 1.2 bench also makes the small run with every response 50 fabric
cycles later than the earliest that AXI allows. It reports
``prims_per_kcycle_response50``, which must be 1000 on the patched RTL and
on the netlist, one primitive a core cycle as at the earliest responses. The ECO has a sign-off configuration of its own
with the same limits as release 1.1, whose frozen check holds what the ECO
leaves alone to release 1.1's database. The ECO'd netlist is also proved
equal to the patched RTL by the project's own equivalence proof.

Speed grade at 1.15 GHz
-----------------------

The 1.15 GHz grade is the same binner with its core clock at 1.15 GHz in func
and mbist, for a higher-performance part. Its function, ports and interface
rules are those of release 1.2, except that its write responses are bounded
at 44 fabric cycles (see `Response bound`_). Release 1.4 lays the grade out
again with spare cells for later fixes in metal (see
`Spare cells of the 1.15 GHz grade`_), and release 1.5 uses them to raise the
AXI master's limit of bursts waiting for responses to 16 and the bound to 90
fabric cycles (see `Sixteen bursts waiting at 1.15 GHz`_). The 1.05 GHz grade
is release 1.2, and ``make signoff`` builds and signs off both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - core clock, func and mbist
     - sign-off configurations
     - builds
   * - 1.05 GHz, release 1.2
     - 0.952 ns
     - ``vsb_tile``, ``vsb_top``, ``vsb_top-eco``
     - ``build/``
   * - 1.15 GHz
     - 0.869 ns
     - ``vsb_tile_1150``, ``vsb_top_1150``, and ``vsb_top_1150-eco`` from
       release 1.5
     - ``build/1150/``, and the ECO'd top in ``build/1150/eco/``

The module names, clocks, modes and port names are the same in both grades.
The grade's clocks are given below, and its modes are those of
`Clocks and modes`_.

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - uncertainty, setup and hold
   * - ``core_clk``
     - 0.869 ns (1.15 GHz)
     - 10 ns
     - 30 ps and 8 ps
   * - ``fabric_clk``
     - 1.25 ns (800 MHz)
     - 10 ns, in phase with ``core_clk``
     - 25 ps and 8 ps (30 ps and 8 ps in shift)

The core period of each grade is set in one place,
``constraints/vsb_grade.tcl``, and the ``VSB_GRADE`` variable selects the
grade (1050 by default). The constraints of both levels take the core clock's
period from it, and so do the one-period bounds on the reset ports and on
every crossing, which are 0.869 ns in the grade. ``make GRADE=1150`` builds
the grade.

Sources and floorplan
~~~~~~~~~~~~~~~~~~~~~

The grade is built from release 1.2's sources, and its RTL is release 1.2's
with no change. ``scripts/grade_sources.py`` copies the frozen RTL, testbench
and model into ``build/1150/src``, applies release 1.2's patches from
``eco/`` (the burst end and the release 1.2 bench) and then the grade's bench
patch from ``grade/``, and writes design files whose core period is 0.869 ns
and which list the added run. Both levels are synthesized, placed and routed
at the grade's period.

The grade is a drop-in for the 1.05 GHz grade in the GPU floorplan. The tile
keeps release 1.1's outline of 69.264 x 69.152 um, with its core of 248 rows
of 1,242 sites, and the top keeps release 1.2's outline of
350.784 x 219.240 um. Both levels copy their pin shapes from the 1.05 GHz
grade's layouts (``flow/common/copy_pins.tcl``). The macros and the tiles are
placed by the same scripts, which give the same places, and the bump map and
the power grid are unchanged. The ``[frozen]`` table of ``vsb_tile_1150``
holds the tile's ports, pins, pin order and outline to the 1.05 GHz grade's
tile, and that of ``vsb_top_1150`` holds the top's to release 1.2's ECO'd
top.

Timing at 0.869 ns
~~~~~~~~~~~~~~~~~~

The top's outside delays and the tile's outside shares are those of
`Budgets`_, so every inside budget on the core clock loses the 83 ps by
which the period shrinks. The tile keeps 439 ps for its broadcast and control
ports and 539 ps for its bank ports (see `Tile port budgets`_), and the
primitive port keeps 869 - 380 - 30 = 459 ps inside the top. The one-cycle
depth loop and the six-cycle read-to-write loop keep their cycle counts, the
banks keep their clock offset, and all are timed at 0.869 ns. The caps of
600 ps on insertion and 100 ps on skew through both levels are unchanged.
Closure uses SLVT cells within their cap, as `Threshold voltage`_ gives.

Every exception of the constraints was read against the new period. The
crossing and reset bounds are one core period, 0.869 ns, from the same
setting as the clock. In the layout's own mode ``scan_en`` and
``mbist_mode`` are left free so that repair buffers them, and from the clock
tree on the flow drops their setup checks, which no sign-off mode makes at
the core period (func and mbist hold them by case analysis, and shift times
them at 10 ns). The grade drops them from placement on as well, because the
path from ``scan_en`` into the tiles misses 0.869 ns by more than a tenth of
the period and the placement repair then stops early (r22).

Power and IR drop at 1.15 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's bank views charge their power at the core clock, so the workload's
power rises with the clock, by about 9.5% (1.15 / 1.05). In the 1.05 GHz grade
the workload draws 121.6 mW (r18), of which the banks draw 92.5 mW, the tiles
26.1 mW and the top's own cells 3.0 mW, and the top's drop there is 1.64% on
VDD. Scaled to the grade that drop is about 1.80%, the whole of the 1.8% that
the 1.05 GHz split gives the top. The tile's own drop is at most 0.41%
at 1.25 times peak power (r18), against its share of 0.75%. The grade
therefore shares the 3% as 2.4% for the top grid and 0.6% for the tile grid.

.. list-table::
   :header-rows: 1

   * - static IR drop per rail
     - top
     - tile
     - total
   * - at 1.25 x peak power, 1.05 GHz grade
     - 2.25%
     - 0.75%
     - 3%
   * - at the workload's power, 1.05 GHz grade (the limits)
     - 1.8%
     - 0.6%
     - 2.4%
   * - at 1.25 x peak power, 1.15 GHz grade
     - 2.4%
     - 0.6%
     - 3%
   * - at the workload's power, 1.15 GHz grade (the limits)
     - 1.92%
     - 0.48%
     - 2.4%

In release 1.3 the tile's worst drop at the workload's power was 0.478% on
VDD (r23), which left almost none of its 0.48% share. It lay at a cluster of
clock root buffers near the tile's clock pin, three ``BUFx16f`` and four
``BUFx12f`` within about 3 um. Release 1.4 gives the tile a margin under its
share. Its drop at the workload's power must be at most 0.456% on each rail,
5% under the share. The tree stage of the grade keeps 25 sites free on
either side of the root buffer of the clock and of each gated tree, so that
the roots no longer crowd one rail segment between two M5 straps, and the
drop came to 0.293% on VDD and 0.291% on VSS (r26), at a leaf buffer and a
logic cell away from the roots. The grid is unchanged. The spare cells' gates
are static and add no drop.

.. figure:: ir_1150/release_1.3/tile_ir.png
   :width: 48%
   :alt: static drop of the 1.15 GHz tile in release 1.3, worst at the clock roots

   Before: the 1.15 GHz tile's static drop in release 1.3 (run r23, commit
   210fb56), drawn by ``scripts/ir_map.py``, worst at the clock roots west of
   the clock pin.

.. figure:: ir_1150/tile_ir.png
   :width: 48%
   :alt: static drop of the 1.15 GHz tile in release 1.4 with the roots padded

   After: the same tile in release 1.4 (run r26, commit 01acc26), with the
   roots padded and the spare islands in place.

Response bound
~~~~~~~~~~~~~~

The grade holds batches of small primitives to at least 950 primitives per
1000 core cycles while every write response comes within 44 fabric cycles
(55 ns) of its burst's last beat, against 50 cycles in the 1.05 GHz grade.
`Output rate`_ derives the bound and gives the ``late_start`` run's figures.
From release 1.5 the grade's bound is 90 fabric cycles (112.5 ns), derived
under `Rate with 16 bursts`_.

Bench runs of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Every bench run of the grade runs at its core period of 0.869 ns, so the
throughput figures are measured at the grade's clock ratio. The eleven runs
of release 1.2 pass there, with ``bin_tests_per_kcycle`` 1000 in the workload
run and ``prims_per_kcycle`` 1000 in the small run. The added ``late_start``
run takes about 12,800 core cycles, against 60,100 for the other eleven. On
release 1.1's writer it fails at once on the line rule, with a burst of
``axi_awlen`` 15 where at most 7 is allowed.

.. list-table::
   :header-rows: 1

   * - target
     - run
   * - ``make late-start``
     - ``late_start`` at 0.869 ns, responses 44 fabric cycles late
   * - ``make late-start-bad``
     - the same with responses 50 cycles late, which must fail
   * - ``make late-start-1050``
     - ``late_start`` at 0.952 ns, responses 50 cycles late
   * - ``make GRADE=1150 grade-sim TEST=name``
     - any bench run at 0.869 ns on the grade's sources

Results of the grade
~~~~~~~~~~~~~~~~~~~~

The figures below come from the grade's sign-off run
r23 (commit 210fb56), with 5% OCV on extracted parasitics. The SLVT shares are given
under `Threshold voltage`_. They are release 1.3's figures, and those of
release 1.4, whose layout has spare cells, are given under
`Spare cells of the 1.15 GHz grade`_.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.15 GHz grade
   * - worst setup slack, slow corner, tile
     - at least 0 ps
     - +27.6 ps
   * - worst setup slack, slow corner, top
     - at least 0 ps
     - +23.8 ps
   * - worst hold slack, fast corner, tile
     - at least 0 ps
     - +9.0 ps
   * - worst hold slack, fast corner, top
     - at least 0 ps
     - +2.5 ps
   * - core insertion through both levels, slow corner
     - 600 ps
     - 413.0 ps (445.1 ps late)
   * - core skew through both levels, slow corner
     - 100 ps
     - 65.8 ps
   * - static IR drop at the workload's power, top, VDD and VSS
     - 1.92%
     - 1.79% and 1.73%
   * - static IR drop at the workload's power, tile, VDD and VSS
     - 0.48%
     - 0.478% and 0.352%
   * - placed tile utilization
     - 58% plus or minus 3%
     - 60.5%
   * - workload power, func, slow corner
     -
     - 133.6 mW: banks 101.0 (6.31 mW each), tiles 29.3 (3.66 mW each), the top's own cells 3.3

Spare cells of the 1.15 GHz grade
---------------------------------

Release 1.4 lays out both levels of the 1.15 GHz grade again with spare cells
in their base layers, so that a later fix can be made by changing metal and
vias alone. The function, the RTL and its sources, the outlines, pins and
placements, the limits and the bench are those of release 1.3, and release
1.4's layout supersedes release 1.3's. The 1.05 GHz grade has no spare cells.
How a fix uses them is given in *Integration notes for the visibility-stream
binner*, section Spare cells and metal-only fixes.

Islands
~~~~~~~

The spare cells stand in islands, small groups of cells placed together on
two adjacent rows. Every island holds the cells below, all RVT, and its flops
are the design's own scan flop. An island takes 1.604 um2 of rows, 5.94 um of
row length.

.. list-table::
   :header-rows: 1

   * - instance suffix
     - cell
     - count
     - area each, um2
     - inputs tied to
     - use in a fix
   * - ``sdfh_0``, ``sdfh_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.3645
     - D low
     - a register bit
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - 0.0583
     - high
     - decode and enables
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - 0.0583
     - low
     - decode and enables
   * - ``aoi22_0``
     - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - 0.0875
     - high
     - a select or a compare
   * - ``oai22_0``
     - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - 0.0875
     - low
     - a select or a compare
   * - ``xor2_0``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - 0.1312
     - low
     - an increment or an equality
   * - ``xnor2_0``
     - ``XNOR2xp5_ASAP7_75t_R``
     - 1
     - 0.1312
     - high
     - an increment or an equality
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.0583
     - low
     - polarity, a short drive
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.0437
     -
     - the island's low inputs
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 0.0437
     -
     - the island's high inputs

Every gate input is tied through a tie cell of its own island, and no gate
output is connected, so the spare gates never switch. The low tie net is
``<island>_lo``, driven by the ``L`` pin of the island's ``TIELOx1``, and the
high tie net is ``<island>_hi``, driven by the ``H`` pin of its ``TIEHIx1``.

The islands are numbered ``spare_00`` to ``spare_07`` in the tile and
``spare_00`` to ``spare_15`` in the top, and a spare cell's instance name is
its island's name followed by the suffix in the table (``spare_03_nand2_1``).
The spare cells stand at the top of their level's hierarchy, so in the top's
flat view a tile's spare cell is ``g_tile[4].u_tile/spare_03_nand2_1``, with
the escapes that the netlist gives it.

Places
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - place
     - flops' clock
   * - tile
     - 8
     - a regular grid of 4 x 2 over the core, at 1/8, 3/8, 5/8 and 7/8 of
       its width and 1/4 and 3/4 of its height, clear of the clock entry
     - ``core_clk``
   * - top
     - 4
     - at the input and the stream input, in the stream input's fence at the
       west end
     - ``core_clk``
   * - top
     - 4
     - along the spine, among the banks and the BIST control
     - ``core_clk``
   * - top
     - 4
     - at the compressor and the writer, east on the core side
     - ``core_clk``
   * - top
     - 4
     - at the clock-crossing FIFO's read side and the AXI master, in the
       output fence at the east edge
     - ``fabric_clk``

The tile's logic has no fences and spreads over the whole core, so its
islands are spread evenly, and no point of the core lies more than about
19 um from one. A point within 15 um of the tile's clock pin is moved away
from it, to keep the spares out of the clock root. On the tile's outline the
nearest point lies about 19 um from the pin, so none is moved.

The top's islands follow the data flow. Packets enter at the stream input,
are decoded and broadcast in the middle of the spine, where the bank and BIST
control also stand, are gathered into records and split into bursts by the
compressor and the writer, and leave through the FIFO's read side and the
AXI master on the fabric clock. Each stage of that path has an island of its
own clock within reach, so a fix to one stage needs no long wire.

The four fabric islands are sized for the likeliest first fix, which raises
the AXI master's limit of bursts waiting for responses from 8 to 16. The rate
is then at most 16 L / (L + d + 3) beats a fabric cycle (see `Output rate`_),
and a record of 44 beats at 0.869 ns needs 0.989, which holds while d is at
most L (16 / 0.989 - 1) - 3 = 15.2 L - 3. That is about 99 fabric cycles for
records that start in a line's last three beats (L = 6.77) and 108 for
records on 64-byte boundaries (L = 7.33), against the grade's bound of 44.
Release 1.1's 112 cycles was a figure of the 1.05 GHz grade with bursts of
up to 16 beats, and it does not carry over. The plan for the fix kept the AXI
master's queue of burst lengths at 8 entries with a room check, an address
being taken only while the queue and the address register together held
fewer than 8. That came to one more counter bit and the check on the fabric
clock, about one flop and 15 to 25 gates, which the four fabric islands hold
with their 8 flops and 40 gates. The fix changes the function and the
interface, and it is not part of release 1.4. Release 1.5 makes it with one
flop and 12 gates and no room check (see
`Sixteen bursts waiting at 1.15 GHz`_).

The spare stage (``flow/tile/spares.tcl`` and ``flow/top/spares.tcl``) runs
after global placement and before scan stitching, the placement repair and
the clock tree. It finds every planned point by query and types in no
coordinate. The tile's points come from its core area and its clock pin. For
the top, the cells of each group's units (the stream input's fence group,
the BIST sequencer and collars, the compressor and the writer, and the AXI
master) are cut into four sets of equal count after global placement: the
stream input's by y along its narrow fence, the collars and BIST control by x
along the spine, and the other two at their median x and median y. Each set's
point is its cell nearest to the set's mean place, because a mean can fall on
a bank (r24). Each island is placed on the free
sites nearest its point, clear of fixed cells and blockages, and inside the
point's fence or clear of every fence. The stage writes the points to
``spares.txt`` in the level's build folder, one line an island with its point
in um, its clock and its fence or ``-``.

Clocks and scan
~~~~~~~~~~~~~~~

Every spare flop is clocked from an ungated leaf of its island's clock,
``core_clk``, or ``fabric_clk`` for the four islands at the AXI master. Its D
is on the island's low tie, its SE on the level's ``scan_en``, and its SI and
QN are stitched into the level's chains by location with every other flop.
A chain that passes between a core and a fabric flop does so through a lockup
latch, as given under `Scan`_. A fix that takes a spare flop therefore needs
no new clock connection.

The tile's 8 chains share 3,946 + 16 = 3,962 flops, 495 or 496 a chain, and
the top's 12 chains gain 32 flops, 660 to 662 a chain. Both stay within the
10% balance. The tile's chains are slices by x, so chains 2 and 6 hold no
spare flop. The top's chains keep the flops behind one clock gate together,
and every ungated core flop counts as one gate, so 22 of the 24 core spare
flops are on chain 9, 2 on chain 10, and the 8 fabric spare flops on chain 11.

The spare flops add 16 sinks to each tile's tree and 32 to the top's, 24 on
``core_clk`` and 8 on ``fabric_clk``. With them the tile's tree came out with
296 buffers against release 1.3's 146, and its own skew at 6.9 ps against
16.3 ps, because the tree builder clusters by timing and its clusters answer
strongly to a few more sinks (the same placement with the spare flops' clocks
cut gave 179, r24). The tile's clock power at the workload rose from 0.87 mW
to 1.24 mW, about 3 mW over the eight tiles.

Placement status
~~~~~~~~~~~~~~~~

Every spare cell is FIXED from the spare stage on, and an island whose point
lies inside a unit fence joins that fence's group. Without both, the top's
islands end 25 um and more from their points (R24 of the design review). The
output fence reaches from x = 314.3 um to the core's east edge and keeps out
every cell outside its group, so an island planned at the AXI master, at x
about 340 um, would be legalized west of 314.3 um, into the crowded strip
beside bank 7. The clock tree stage then removes the fences and places every
unfixed cell again (see `Floorplan`_), which would move the island's gates
once more and let its flops follow their chain neighbours.

The spare gates, the tie cells and the tie nets are dont_touch, so that no
repair resizes, buffers or removes them. The spare flops are not, because the
clock tree builder refuses a dont_touch sink. dont_touch binds only the
repairs and holds no cell in place, which is why the spares are fixed.

The spare cells are counted apart from the synthesized cells, so the cell
counts in this specification keep their meaning. Utilization includes them,
because they take rows.

The floorplan check (``scripts/check_floorplan.py``) holds both levels' final
layouts to the spares: the number of each cell type in every island, every
island within about 5 um of its planned point, every gate input tied, no gate
output connected, and every spare flop on a chain and on its island's clock.
It has two bad inputs in ``make check-selftest``, one with an island moved
and one with a spare gate's input left floating, and each must fail.

Sizes and results
~~~~~~~~~~~~~~~~~

The tile's eight islands take 8 x 1.604 = 12.8 um2, 0.29% of its 4,491 um2
of rows. Release 1.3's placed tile read 60.5% (r23) against the floorplan
check's 58% plus or minus 3%, so the spares leave about 0.2% of the band, and
closure keeps preferring threshold-voltage swaps to upsizing and buffering
(see `Threshold voltage`_). The top's sixteen islands take 25.7 um2 of its
rows.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3 (r23)
     - release 1.4 (r26)
   * - placed tile utilization
     - 58% plus or minus 3%
     - 60.5%
     - 60.8%
   * - tile scan chains, flops a chain
     - within 10%
     -
     - 495 to 496
   * - top scan chains, flops a chain
     - within 10%
     -
     - 660 to 662
   * - largest distance of an island from its planned point, tile and top
     - about 5 um
     -
     - 1.5 and 1.1
   * - core insertion through both levels, slow corner
     - 600 ps
     - 413.0 ps (445.1 ps late)
     - 433.7 ps
   * - core skew through both levels, slow corner
     - 100 ps
     - 65.8 ps
     - 53.8 ps
   * - static IR drop at the workload's power, tile, VDD and VSS
     - 0.48%, and 0.456% as release 1.4's target
     - 0.478% and 0.352%
     - 0.293% and 0.291%

.. figure:: pictures/top_1150_spares.png
   :width: 100%
   :alt: routed top level of the 1.15 GHz grade with its spare islands marked

   The 1.15 GHz grade's top with its spare islands, drawn by
   ``scripts/spare_picture.py`` from the routed layouts of run r26
   (commit 01acc26): the top's ``core_clk`` islands in red, its
   ``fabric_clk`` islands in blue, each tile's islands in orange, the tiles in
   light blue, the banks in green and the rest of the core in grey.

Sixteen bursts waiting at 1.15 GHz
----------------------------------

Release 1.5 raises the AXI master's limit of bursts waiting for their write
responses from 8 to 16 in the 1.15 GHz grade. With it the grade holds its rate
on small primitives while each response comes within 90 fabric cycles
(112.5 ns) of its burst's last beat, for records that start anywhere in a
line, where release 1.4 states 44 fabric cycles (55 ns). It is the first fix
in metal on the grade's tapeout base, release 1.4's routed top, and it is
built from that top's spare cells. Only ``top_axi_master`` changes. The
tiles, the banks, the power grid, the clock tree, the pins and the place of
every cell stay as release 1.4 built them. The 1.05 GHz grade stays release
1.2, with 8 bursts and a bound of 50 fabric cycles.

The RTL change is a patch (``eco/bursts16_rtl.patch``), and the bench's is a
second one (``eco/bursts16_bench.patch``). ``make grade-eco-src`` applies both
to a copy of the sources in ``build/1150/eco/src``, after release 1.2's
patches and the grade's bench patch.

Count and limit
~~~~~~~~~~~~~~~

``MAX_OUTSTANDING`` is 16 in the patched package. The count of waiting
bursts, ``outstanding``, gains a fifth bit and runs from 0 to 16, and a header
is taken while ``outstanding < 16``, where release 1.4 took one while the
count was not 8. Written in that form, the limit term is the fifth bit's
inverted register output with no gate in between, so the netlist can give
the RTL's take for every count from 0 to 31, the unreachable 17 to 31
included (R28 of the design review).

Responses still come back in order on ID 0, so the interconnect must accept
16 outstanding writes of ID 0. A response lowers the count and can set the
status, and no other logic reads it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - bursts waiting for their responses, at most
     - 8
     - 16
   * - ``outstanding``
     - 4 bits, 0 to 8
     - 5 bits, 0 to 16
   * - queue of burst lengths
     - 8 entries, sized by the limit
     - 8 entries, sized by the FIFO's header slots (``FIFO_BURSTS``)
   * - response bound for the stated rate on small primitives
     - 44 fabric cycles (55 ns)
     - 90 fabric cycles (112.5 ns)

Length queue
~~~~~~~~~~~~

The queue of burst lengths stays at 8 entries and needs no room check. The
queue and the address register hold only bursts whose header has been taken
from the CDC FIFO and whose beats have not all been fetched. The FIFO frees a
header slot only at the W handshake of a burst's last beat (``burst_done``),
and it has 8 header slots (``FIFO_BURSTS``), so no more than 8 such bursts
exist at any time, whatever the count of waiting responses. The patched RTL
therefore sizes the queue and its pointers by ``FIFO_BURSTS``, not by the
limit. Sized by a limit of 16 they would take 16 entries and five-bit
pointers, 34 more registers. Release 1.4's plan for the fix (see `Places`_)
kept the queue at 8 entries with a room check, which the FIFO's header slots
make unnecessary.

Rate with 16 bursts
~~~~~~~~~~~~~~~~~~~

A burst holds its place in the limit from its address to its response, which
is L + d + 3 fabric cycles for L beats and a response d cycles after the
earliest that AXI allows (see `Output rate`_). The 16 places therefore carry
at most 16 L / (L + d + 3) beats a fabric cycle. At 0.869 ns a batch of 64
small primitives lasts 44.5 fabric cycles, and its 44-beat record needs 0.989
beat a fabric cycle, which holds while d is at most
L (16 / 0.989 - 1) - 3 = 15.2 L - 3.

.. list-table::
   :header-rows: 1

   * - records of 44 beats at 0.869 ns, 16 bursts waiting
     - mean burst L
     - largest d
   * - starting on 64-byte boundaries
     - 7.33
     - about 108
   * - starting in the last three beats of a line
     - 6.77
     - about 99

The grade states a bound of 90 fabric cycles (112.5 ns), about 10% or nine
cycles under the lower figure. The ``late_start`` runs of r21 show that the
expression undercounts a burst's time in its place by about two cycles (see
`Output rate`_), and with 16 bursts the bench holds 950 up to 100 cycles for
records that start late in a line (957, and 949 at 101; r27). At 110 cycles the expression gives
16 x 6.77 / 119.77 = 0.904 beat a cycle for records that start late in a
line, about 914 primitives per 1000 core cycles, so a run there must fall
short of 950.

Cells of the fix
~~~~~~~~~~~~~~~~

The ECO script (``flow/top/eco_outstanding.tcl``) is a layout stage on
release 1.4's routed top of the grade. It finds each cell and net that it
changes by query and checks its function from its pins before it changes
anything, and it stops on any mismatch.

.. list-table::
   :header-rows: 1

   * - item
     - found as
   * - the count's registers
     - ``u_axi_master.outstanding[0]`` to ``[3]``
   * - the take
     - the enable of the address clock gate, driven by an OA332 that
       synthesis gave the old limit term (count not 8) as its OR group on B1
       to B3: bits 0 and 1 through a NAND2 of their inverted outputs, bit 2
       through an inverter and bit 3's inverted output
   * - the take's inverse
     - the one inverter on the take
   * - the response handshake and its inverse
     - the AND of ``axi_bvalid`` and ``axi_bready``, and its one inverter,
       both read by the count's adder
   * - the reset
     - the active-high fabric reset on the gate that sets bit 0
   * - the fabric islands, nearest first
     - the islands whose flops are clocked by ``fabric_clk``: ``spare_15``
       at 12.5 um from the count's registers, ``spare_13`` at 14.6 um,
       ``spare_12`` at 74.0 um and ``spare_14`` at 104.8 um

The script also checks that the old term's NAND2 has the take's gate as its
only load, and that bits 2 and 3 reach nothing besides the take but the
count's adder and scan inputs. The old term therefore reaches registers only
through the take (R27 of the design review).

The fifth bit uses one spare flop and 12 spare gates of the four fabric
islands' 8 flops and 40 gates. The nearest island, ``spare_15``, holds the
flop and its next state, and ``spare_13`` decodes the count's low four bits.
Below, q is the spare flop's QN, which is the fifth bit inverted and also the
new limit term, t is the take and r the response handshake. Each new net is
``u_axi_master.eco_outstanding_`` followed by the name in the table.

.. list-table::
   :header-rows: 1

   * - spare cell
     - cell
     - output
     - function
   * - ``spare_15_sdfh_0``
     - ``SDFHx1``
     - ``u_axi_master.outstanding[4]``
     - the fifth bit, with D moved from the low tie to ``next`` and its
       clock, SE and place on the chain kept
   * - ``spare_13_nor2_0``
     - ``NOR2xp33``
     - ``low_ones``
     - bits 0 and 1 both one
   * - ``spare_13_nor2_1``
     - ``NOR2xp33``
     - ``high_ones``
     - bits 2 and 3 both one
   * - ``spare_13_oai22_0``
     - ``OAI22xp5``
     - ``not_all_ones``
     - NAND of ``low_ones`` and ``high_ones``, with A2 and B2 left on the
       low tie
   * - ``spare_13_nand2_0``
     - ``NAND2xp5``
     - ``low_any``
     - bit 0 or bit 1
   * - ``spare_13_nand2_1``
     - ``NAND2xp5``
     - ``high_any``
     - bit 2 or bit 3
   * - ``spare_13_aoi22_0``
     - ``AOI22xp5``
     - ``all_zero``
     - the low four bits all zero, a NOR of ``low_any`` and ``high_any``
       with A2 and B2 left on the high tie
   * - ``spare_15_xor2_0``
     - ``XOR2xp5``
     - ``down_inverted``
     - q xor ``all_zero``, the bit after a decrement, inverted
   * - ``spare_15_inv_0``
     - ``INVx2``
     - ``response``
     - r, from the handshake's inverse at the count's adder
   * - ``spare_15_aoi22_0``
     - ``AOI22xp5``
     - ``kept``
     - the bit without a take: the bit after a decrement if r, else the bit
   * - ``spare_15_nor2_0``
     - ``NOR2xp33``
     - ``up``
     - the bit with a take: not r and the low four bits all one
   * - ``spare_15_oai22_0``
     - ``OAI22xp5``
     - ``next_inverted``
     - (t ? ``up`` : ``kept``) inverted, from t and the take's inverse
   * - ``spare_15_nor2_1``
     - ``NOR2xp33``
     - ``next``
     - not reset and (t ? ``up`` : ``kept``), into the spare flop's D

The take's gate has B1, B2 and B3 moved to q, an OR of q with itself. The old
term's NAND2 keeps its place with its output open, and the inverter on bit 2
keeps its other load.

The logic gives the patched RTL's fifth bit for every value of every
register, which the sign-off's equivalence checks need, since they pair
registers one to one. The take can be high only while q is high, because q is
the limit term inside the take's own gate. With a take the bit is 0 before
the edge and becomes ``up``. Without one it keeps its value, or after a
decrement becomes the bit xor ``all_zero``. Every count from 0 to 31 was
checked with every input, 2,048 cases, before the layout work (r27), and the
sign-off's equiv and rtl checks of the ECO'd top prove the next state of each
of its 7,929 registers. The take enters at the last two gates
and the response handshake at the last three, to keep the paths from
``axi_awready`` and ``axi_bvalid`` into the spare flop short (R27 of the
design review).

Nets, masks and timing of the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix changes the pins of 27 nets: the 12 new nets, the inverted outputs
of the count's four bits (bit 3's also loses the take's B3), the take, its
inverse, the handshake's inverse, the reset, the spare flop's QN net, the old
term's two nets on B1 and B2, and the tie nets of both islands
(``spare_13_lo``, ``spare_13_hi``, ``spare_15_lo`` and ``spare_15_hi``). Every
new wire is on M1 to M4 with V1 to V3, and no other net changes. The response
is taken from the handshake's inverse at the count's adder, whose wire stays
on M1 to M3, because the handshake's own wire comes up on M5 from its AND gate
30 um south and the fix holds V4 and every layer above. No cell is added,
removed, resized or moved, and the fill stays.

The masks that change are those of M1 to M4 and V1 to V3. The sign-off's
frozen check of the ECO'd top (r27) finds no change in the base layers, the
clock tree, the ports, pins and outline, or on any layer from V4 to M9, and a
comparison of the two DEF files finds every changed wire and via on M1 to M4
and V1 to V3. ``doc/pictures/top_1150_fix.png`` draws the fix's cells and new
wire (r28).

The fix adds two paths from the AXI ports into the spare flop. ``axi_awready``
arrives 625 ps into the 1.25 ns fabric period and passes the take's gate and
the last two spare gates, and ``axi_bvalid`` passes the handshake's AND gate,
its inverter, ``spare_15_inv_0`` and the last three gates. The take also
gains pins and wire, which its other loads see. The ECO stage times these
paths on the global routes and again on its own extraction, and
``scripts/eco_paths.tcl`` times them on the sign-off's extracted parasitics at
the slow corner, with the specification's 5% on-chip variation. The figures
are from r27. Release 1.4's take, on its own sign-off parasitics, met its
loads by at least +178.4 ps.

.. list-table::
   :header-rows: 1

   * - path
     - global routes, layout tool
     - extracted, layout tool
     - sign-off parasitics
   * - ``axi_awready`` to the spare flop, setup
     - +317.8 ps
     - +331.5 ps
     - +335.9 ps
   * - ``axi_bvalid`` to the spare flop, setup
     - +300.3 ps
     - +306.7 ps
     - +310.1 ps
   * - into the spare flop, hold (fast corner)
     - +33.4 ps
     - +28.3 ps
     - within the top's +6.3 ps below
   * - through the take to its loads, setup
     - +146.3 ps
     - +158.7 ps
     - +161.9 ps
   * - the whole top, worst setup and hold
     - -33.3 and +2.3 ps, as release 1.4 reads on the same estimate
     - +13.5 and +3.8 ps, against +13.7 and +4.0 ps before the fix
     - +22.3 and +6.3 ps in every mode, as release 1.4

Spares after the fix
~~~~~~~~~~~~~~~~~~~~

The four fabric islands keep 7 flops and 28 gates, and every other island of
the top and of the tile is untouched. The spare-cell table of the grade's top
hand-off marks the 13 cells that the fix took.

.. list-table::
   :header-rows: 1

   * - island
     - taken by the fix
     - left
   * - ``spare_15``
     - ``sdfh_0``, ``xor2_0``, ``inv_0``, ``aoi22_0``, ``nor2_0``,
       ``oai22_0``, ``nor2_1``
     - ``sdfh_1``, ``nand2_0``, ``nand2_1``, ``xnor2_0``, ``inv_1``
   * - ``spare_13``
     - ``nor2_0``, ``nor2_1``, ``oai22_0``, ``nand2_0``, ``nand2_1``,
       ``aoi22_0``
     - ``sdfh_0``, ``sdfh_1``, ``xor2_0``, ``xnor2_0``, ``inv_0``, ``inv_1``
   * - ``spare_12``, ``spare_14``
     - none
     - all, 2 flops and 10 gates each

Each island keeps its tie cells, which still hold the inputs that the fix
left.

Sign-off of the fix
~~~~~~~~~~~~~~~~~~~

The fix is signed off as ``vsb_top_1150-eco``
(``signoff/vsb_top_1150_eco.toml``), which includes the grade's locked limits
unchanged. Its frozen table holds the ports, pins, pin order, outline, clock
tree and base layers to release 1.4's routed top of the grade, and holds V4 to
M9. Its goals allow no cell added, removed, resized or moved and at most 27
nets rerouted, and they hold ``bench_prims_per_kcycle_response90`` at 950 or
more. With ``GRADE=1150`` the top's hand-off views, its spare-cell table and
``check-views`` read the ECO'd top in ``build/1150/eco/``. The project's own
proof of the ECO'd netlist against the patched RTL is ``make
grade-eco-proof``.

Bench runs of the fix
~~~~~~~~~~~~~~~~~~~~~

The slave's limit is 16 in every run of the patched sources, because the
frozen slave counts a ninth waiting burst as a violation (R26 of the design
review). A monitor in every run counts the bursts whose address has been
accepted and whose last beat has not been transferred, and fails above 8, the
FIFO's header slots.

.. list-table::
   :header-rows: 1

   * - target or run
     - checks
   * - ``late_start``
     - With no delay named, the run is made with every response 44 and then
       90 fabric cycles after its burst's last beat. It prints
       ``FIGURE prims_per_kcycle_response44`` and
       ``FIGURE prims_per_kcycle_response90``, fails below 950 on either, and
       at 90 fails unless the count of waiting bursts reaches 16.
   * - ``make response90``
     - ``late_start`` at 90 cycles alone
   * - ``make response110``
     - ``late_start`` at 110 cycles with ``+past_bound``, which fails at 950
       or more, and the target fails unless the figure is below 950
   * - ``axi``
     - Ends with a queue fill. With W stalled and every address accepted,
       records of 5, 5, 4, 4 and 7 beats from a line's start put 8 bursts in
       25 of the FIFO's 32 beats (5, then 3 and 2, 4, 2 and 2, 6 and 1),
       the last a one-beat burst that enters in the cycle in which the
       seventh burst's header is pushed. The run fails unless the count of
       accepted bursts without their last beat reaches 8 and holds there,
       and if a beat moves (R29 of the design review). The review's own
       records (six of 4 beats from a line's start, one of 7, then one from
       a line's last beat) reach 7, because their eighth burst starts a
       record, and ``+fill_review`` runs them.
   * - ``core_reset``
     - Adds a third core reset in mid-traffic with 16 bursts waiting. The
       fabric side goes on, and at least one burst from before the reset
       must be written after it. ``prim_ready`` must rise at the second edge
       after each release, and the packet offered is taken in that cycle.
   * - ``fabric_reset``
     - Adds a second fabric reset in mid-traffic with 16 bursts waiting,
       whose responses never come. The count restarts from none and must
       reach 16 again. ``axi_awvalid`` must rise at the third edge after each
       release, and after the second reset, with ``axi_awready`` high, the
       first address must be accepted four cycles after the release.
   * - ``make queue-fill-review``
     - the ``axi`` run with the review's records, which must fail at 7
   * - ``make response90-bad``
     - this bench on release 1.4's sources at 90 cycles, which must fail on
       the rate and on the count of 16
   * - ``make grade-eco-sim TEST=name``
     - any bench run on the patched sources at 0.869 ns
   * - ``make grade-eco-mutants``
     - each mutant of the changed lines against every bench run

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - ``limit_15``, ``limit_17``
     - a header taken while the count is below 15, or below 17
   * - ``count_bit4_stuck_0``, ``count_bit4_stuck_1``
     - the count's fifth bit read as 0, or as 1, by every reader
   * - ``count_four_bits``
     - the fifth bit never toggles, and the count keeps four bits
   * - ``queue_pointers_by_limit``
     - the queue's pointers sized by the limit, its entries by
       ``FIFO_BURSTS``
   * - ``queue_by_limit``
     - the queue's entries and pointers sized by the limit
   * - ``queue_without_wrap_bit``
     - the queue's pointers without the bit that tells 8 entries from none

``queue_by_limit`` is equivalent in behaviour, and no run can catch it. The
queue never holds more than 8 live entries (see `Length queue`_), so 16
entries with five-bit pointers give each entry the same length and the same
empty test as 8 entries with four-bit pointers, and a fabric reset clears
both. ``queue_without_wrap_bit`` differs only with 8 lengths queued, which
only the queue fill reaches.

The figures are from r27, on the patched RTL at 0.869 ns in the simulator with
seed 1 and in the sign-off's bench, whose netlist simulations of the ECO'd
top (three random starts and all ones) pass every run and so every check
below.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - measured
   * - ``prims_per_kcycle_response44``
     - at least 950
     - 1000
   * - ``prims_per_kcycle_response90``
     - at least 950
     - 1000, with 16 bursts waiting
   * - rate at 100 and 101 cycles, records starting late in a line
     - none
     - 957 and 949, so the rate holds about 10 cycles past the bound
   * - ``prims_per_kcycle_response110``
     - below 950 (about 914 by the expression)
     - 894 (963 for records on 64-byte boundaries)
   * - queue fill, bursts accepted without their last beat
     - 8, and never more
     - 8 after 44 fabric cycles, never more
   * - the review's records for the queue fill (``make queue-fill-review``)
     - none
     - 7, and the run fails as expected
   * - release 1.4's RTL with this bench at 90 cycles (``make response90-bad``)
     - must fail
     - 548, with at most 8 bursts waiting
   * - mutants caught, of the eight
     - all
     - seven; ``queue_by_limit`` survives and is listed as open

Power recovery of the 1.15 GHz tile
-----------------------------------

Release 1.6 lays out the 1.15 GHz grade's tile again for power, as a drop-in
for release 1.4's tile under release 1.5's top of the grade, which stays
exactly as built. The RTL, the synthesized netlist, the bench and every limit
of the grade are unchanged. Only the tile's placement repair, clock tree,
routing and threshold-voltage choice inside its outline differ, so release
1.6 is a new mask set of the grade inside the eight tile areas. What the
integration team sees is given in *Integration notes for the
visibility-stream binner*, section Release 1.6 tile.

``make GRADE=1150 power-tile`` builds the tile in ``build/1150/power/vsb_tile``
from release 1.4's scan-stitched global placement
(``build/1150/vsb_tile/scan_stitch.odb``), which holds the grade's floorplan,
pins, grid, spare islands at their points and chains. ``make GRADE=1150
power-top`` streams release 1.5's top with the new tile, and ``make
GRADE=1150 power-handoff`` writes the release's views. The stages are in
``flow/tile_power/`` and ``flow/tile/vt_swap.tcl``.

Where the power went
~~~~~~~~~~~~~~~~~~~~

The table gives the tile's power at the workload from the sign-off's power
check at the slow corner. Release 1.3's figures come from its commit
(210fb56), built again and judged by the current sign-off command, whose
power equals r23's 3.658 mW (r29). Release 1.4's are from r28 and release
1.6's from r30.

.. list-table::
   :header-rows: 1

   * - tile at the workload
     - release 1.3
     - release 1.4
     - release 1.6
   * - power
     - 3.658 mW
     - 4.018 mW
     - 3.555 mW
   * - internal
     - 2.455 mW
     - 2.768 mW
     - 2.448 mW
   * - switching
     - 0.972 mW
     - 1.033 mW
     - 0.972 mW
   * - leakage
     - 0.232 mW
     - 0.216 mW
     - 0.136 mW
   * - clock, of the above
     - 0.871 mW
     - 1.242 mW
     - 0.881 mW
   * - clock buffers, of them leaves
     - 146, 125
     - 296, 235
     - 155, 130
   * - SLVT share of cells, routed
     - 14.6%
     - 12.5%
     - 5.5%

Eight tiles of release 1.6 draw 3.7 mW less than release 1.4's, and the top
of the grade falls from 136.5 mW to 132.8 mW (r32).

Release 1.4's spare flops stand in eight islands apart from the logic's
registers. With them on the tree, the tree builder's clusters held 11 to 25
sinks, and cutting their clocks alone took the tree on release 1.4's placement
from 296 buffers to 179. The builder also clusters the other sinks by their
slack, which keeps its clusters at 20 to 25 sinks. The trials are in r29.

Designed clock tree
~~~~~~~~~~~~~~~~~~~

The tile's tree is designed from its sinks. Its clusters are set by place,
not by slack, at up to 48 sinks within 80 um. At the tile's median flop
density of 0.78 flops per um2 a cluster of 48 covers about 60 um2, and its
22 fF of clock pins and wire is what an LVT BUFx8 to BUFx16f leaf drives
within the sign-off's 60 ps slew limit at the registers. The builder aims at
60 ps at the slow corner, which is about 40 ps at typical. Of the tile's
3,962 sinks, 284 are ungated and the 20 clock gates drive the rest.

The 16 spare flops are taken off ``core_clk`` before the tree is built, so
that the clustering sees the same sinks as release 1.3's tile. After the
tree, each joins the ungated leaf with a register nearest to it
(``flow/tile_power/spare_clocks.tcl``), and keeps that leaf's latency for a
later fix that takes it. The ungated leaves lie in the tile's northern half,
so the flops of the four southern islands join a leaf whose nearest register
is 22 to 39 um away (r30).

The clock pin keeps release 1.4's root cell, a BUFx16f at release 1.4's
place, locked there, so the pin's load and the wire from the pin are those
that the top's last clock stage was closed against. The tree is built for
the top's own slew at that pin. The constraints drive ``core_clk`` from an
INVx4 whose input transition gives the root buffer the flat design's slew
through the tile's own wire at each corner (66.2 and 56.2 ps rising and
falling at the slow corner).

The roots of the gated trees and the clock root keep 25 sites free on either
side, as in release 1.4. Two roots in adjacent rows share the rail between
them, so after legalization a root that stands within that span of another
root in its own row or in the next is moved two or more rows away, up to a
few pitches sideways, to the nearest place where it shares none
(``flow/tile_power/roots.tcl``). The clock root does not move.

Port cells and pin constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path that crosses a tile pin sees the tile's side as it is built,
including the clock latency of the port register, and the top's side is
frozen. The new tile is therefore constrained at each pin from release 1.5's
flat timing, in place of release 1.4's shares of 400 and 300 ps
(constraints/vsb_tile_power.sdc). For every input pin the latest and earliest
arrival, and for every output pin the latest and earliest required time, are
taken against the tile's clock pin, at the slow, typical and fast corners, in
func and in shift, with 3 ps kept back at each (R31 and R32 of the design
review).

``scripts/tile_context.py`` generates the values into
``constraints/vsb_tile_1150_context.tcl``. The top's side of a path through a
pin does not depend on the tile's inside, so it is found as a difference of
slacks. For each pin the worst setup and hold slack through it is read in the
flat design of both levels (release 1.5's top and release 1.4's tile) and in
release 1.4's tile alone with every pin at a zero delay against the clock
pin. A latest time is the tile's own slack less the flat slack, and an
earliest time the flat slack less the tile's own, each moved 3 ps to the
tighter side and taken as the worst of the eight tiles. That carries the
top's uncertainty, derates and common-path credit into each value. The
generator then times release 1.4's tile with the generated constraints and
fails unless each pin's slack equals its flat slack less 3 ps within 0.5 ps,
at every corner and mode, and with both corners loaded as the flow loads
them.

The sign-off reads one corner a session and names it, and the constraints
take that corner's values. The layout flow, which loads the slow and fast
corners together, takes the slow corner's latest times and the fast corner's
earliest. Its own layout mode takes func's latest times and the earlier of
func's and shift's earliest, since hold does not scale with the period, and
the reset keeps release 1.4's shift share beside its context, because the
flat design times it only in func. Pins that no flat path crosses (the 15
unread ``bcast_data`` bits, ``scan_en``, ``test_mode``, ``tile_id`` and, in
shift, ``core_rst_n``) keep release 1.4's shares.

The sign-off holds each family of pins to one window against the mean clock
arrival at every corner. The generator writes one time for each family and
mode (``signoff/vsb_tile_1150_power.ports.toml``), midway in the span that
the family's pins leave at every corner, or, where none is left, at the slow
and typical corners. Where a pin's context falls outside its window, the
constraints take its earliest time earlier or its latest later to the
window's edge, against the mean arrival that the built tree gives, which can
only cost slack. On release 1.4's tile that moves the latest times of 242
pins at the fast corner, by up to 75 ps of the fast corner's 218 ps of setup
slack, and no other time.

The tile's pins keep release 1.4's port cells. Once the tree is built, the
cell that each port's net holds gets release 1.4's master, place and
orientation, and the cell and the port's net are kept from every later
change (``flow/tile_power/port_cells.tcl``), so repair buffers behind the
port cell and never between it and the pin. ``scripts/check_tile_pins.py``
compares the new views with release 1.4's. The LEF must equal release 1.4's
in pins and obstructions, every port cell must keep its master and place,
every Liberty arc must be present at every corner, and each pin's
capacitance may move by at most 1 fF, which routing beside new neighbours
gives. ``make GRADE=1150 power-pins-bad`` runs it on three bad inputs (the
clock pin's load raised by 2 fF, a pin moved by one M5 track, a port cell
upsized), each of which must fail.

Threshold-voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/tile/vt_swap.tcl`` runs on the routed and repaired tile. It swaps SLVT
cells to LVT where every path through them keeps its slack, then those to
RVT, the cells that leak most first, in batches of 64 that are taken back and
tried again by halves where they break the stop rule. A swap keeps the cell's
footprint and pins, so every place and wire stays. The stop rule holds at
both corners and in every mode. No setup end that had at least +10 ps falls
below +10 ps, no end that had less loses any, and no end loses hold below
10 ps or below the corner's worst hold, whichever is more. Ports are ends
like any other, so the rule holds each pin's context. Swaps are judged in the
layout mode against a setup floor 1 ps higher, because func has up to half a
picosecond less setup slack than layout at some ends (r31). Every cell on a
clock net, registers included, every clock gate, the spare cells, the tie
cells and the port cells are left out, since a slower clock cell moves every
register behind it. The stage extracts again, times every mode, stops on any
break or any swapped clock cell, and writes the list of swapped cells
(``vt_swap.txt``), which ``scripts/check_swap.py`` holds to the routed
layout's clock nets. OpenROAD's own power recovery changed no cell on this
tile and left 30 nets open (r31), so the flow uses the stage.

.. list-table:: the stage on release 1.6's tile (r31)
   :header-rows: 1

   * - figure
     - before the stage
     - after it
   * - SLVT, LVT and RVT cells
     - 2,186 (12.9%), 3,194, 11,618
     - 939 (5.5%), 4,014, 12,045
   * - cells swapped
     -
     - 1,247, of them 427 on to RVT
   * - leakage at the slow corner, timer's figure
     - 158.9 uW
     - 107.4 uW
   * - setup, func, slow corner
     - +19.7 ps
     - +11.0 ps
   * - hold, func, fast corner
     - +7.0 ps
     - +7.0 ps

The stage stops on the floor of +10 ps. Of the SLVT cells left, most lie on
paths that have no slack to spare at LVT.

Results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The tile's figures come from its sign-off record (r30) and the top's from
r32, on the layouts that release 1.6's run r33 rebuilt. The top's sign-off is
open on its frozen check, which cannot judge a top whose DEF equals its start
byte for byte, and on the goals that the check measures; the own check
``scripts/check_same_top.py`` stands in for both (see r32).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4 and 1.5
     - release 1.6
   * - tile power at the workload
     - at most 3.70 mW
     - 4.018 mW
     - 3.555 mW
   * - top power at the workload
     - at most 134.0 mW
     - 136.5 mW
     - 132.8 mW
   * - tile clock buffers, clock power
     - about 150, at most 0.91 mW
     - 296, 1.242 mW
     - 155, 0.881 mW
   * - tile setup, slow corner; hold, fast corner
     - at least +10 ps; at least 0
     - +18.5 ps; +6.5 ps
     - +14.8 ps; +5.6 ps
   * - tile drop at the workload, VDD and VSS
     - at most 0.456%
     - 0.293%, 0.291%
     - 0.298%, 0.362%
   * - SLVT share, tile and top
     - at most 28%
     - 12.5%, 3.9%
     - 5.5%, 3.9%
   * - flat timing through both levels, every mode
     - at least 0
     - +12.0 ps setup, +6.1 ps hold
     - +10.9 ps setup, +6.1 ps hold
   * - core insertion and skew through both levels
     - at most 600 ps and 100 ps
     - 433.7 ps and 53.8 ps
     - 433.7 ps and 71.2 ps
   * - top drop at the workload, VDD and VSS
     - 1.92%
     - 1.81%, 1.75%
     - 1.80%, 1.73%
   * - largest change of a tile pin's load; port cells kept
     - 1 fF; every one
     -
     - 0.84 fF; 610 of 610
   * - placed tile utilization
     - 58% plus or minus 3
     - 60.8%
     - 61.05%, open in ``signoff/pending``
   * - tile scan chains, flops a chain
     - within 10%
     - 495 to 496
     - 495 to 496

The placed tile fills 0.2% more of its rows than release 1.4's, because the
placement repair sizes more cells up against the context at each pin than
against release 1.4's shares; four placements missed the band by 0.05 to 0.2
points (r30). The routed tile's cells take 2,826 um2 against release 1.4's
2,893 um2.

.. figure:: pictures/tile_1150_power.png
   :width: 60%
   :alt: routed tile of the 1.15 GHz grade, release 1.6

   Release 1.6's routed tile of the 1.15 GHz grade, drawn by
   ``flow/common/picture.tcl`` from the DEF of run r33 (commit 75ac31f).
