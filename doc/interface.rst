Interface of the visibility-stream binner
=========================================

The binner (``vsb_top``) takes primitive and configuration packets on a
256-bit valid/ready stream clocked by ``core_clk`` and writes one output
record per batch through an AXI4 write master clocked by ``fabric_clk``.
This document gives everything that is seen at the ports, with the packet
and record formats and the outcome wherever two requests meet on one address
or resource. The internal tile port list is at the end, because the tile is a
hardened block with its own views. It describes release 1.2, which differs
from release 1.1 at the ports only in where a write burst ends (see
`Bursts`_). The binner is built in two speed grades, with core clocks of
1.05 GHz (release 1.2) and 1.15 GHz. Both have the same ports and rules, and
they differ only in the core clock and in the limit of bursts waiting for
their responses and the response bound given under `Bursts`_.

Top ports
---------

Every input is sampled at the rising edge of its clock. Every output except
the gated ready and valid signals (see `Resets`_) comes straight from a
register, and ``axi_awid``, ``axi_awsize``, ``axi_awburst`` and ``axi_wstrb``
are constant. The scan outputs are tied low in the RTL and are driven by the
last flop of each chain once the chains are stitched in layout.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz (period 0.952 ns), or 1.15 GHz (0.869 ns) in
       the 1.15 GHz grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       synchroniser
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, like ``core_rst_n``
   * - ``prim_valid``
     - in
     - 1
     - core
     - a packet is offered on ``prim_data``
   * - ``prim_ready``
     - out
     - 1
     - core
     - the binner takes the packet in this cycle if ``prim_valid`` is high
   * - ``prim_data``
     - in
     - 256
     - core
     - packet, see `Input packets`_
   * - ``axi_awid``
     - out
     - 4
     - fabric
     - always 0
   * - ``axi_awaddr``
     - out
     - 40
     - fabric
     - burst start address, 16-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - fabric
     - beats minus one, 0 to 7 (0 to 15 in release 1.1)
   * - ``axi_awsize``
     - out
     - 3
     - fabric
     - always 4 (16 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - fabric
     - always 1 (INCR)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - fabric
     - write address handshake
   * - ``axi_wdata``
     - out
     - 128
     - fabric
     - write data
   * - ``axi_wstrb``
     - out
     - 16
     - fabric
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - fabric
     - last beat of a burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - fabric
     - write data handshake
   * - ``axi_bid``
     - in
     - 4
     - fabric
     - ignored (every burst has ID 0)
   * - ``axi_bresp``
     - in
     - 2
     - fabric
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - fabric
     - write response handshake
   * - ``status_axi_error``
     - out
     - 1
     - fabric
     - sticky: a write response other than OKAY has been received
   * - ``status_axi_bresp``
     - out
     - 2
     - fabric
     - the response code of the first such response
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, also the test enable of every clock gate
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST; changes only while both resets are asserted
   * - ``mbist_done``
     - out
     - 1
     - core
     - the March C+ run has ended
   * - ``mbist_fail``
     - out
     - 1
     - core
     - sticky: a read in the March C+ run did not match
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - core, fabric
     - scan chains of the top level
   * - ``tile_scan_in``, ``tile_scan_out``
     - in, out
     - 64, 64
     - core
     - scan chains of the tiles, chain 8t + c is chain c of tile t

Input packets
-------------

A packet is transferred in a cycle in which ``prim_valid`` and ``prim_ready``
are both high. ``prim_valid`` may rise and ``prim_data`` may change in any
cycle. Outside a core reset and memory BIST, ``prim_ready`` falls only in the
cycle after one in which a packet was taken, so a setup unit that sees it high
with nothing to send may count on it in the next cycle. Bits 255:254 give the kind. Kinds 2 and 3 are reserved and are dropped
on arrival with no effect.

Primitive (kind 0)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:254
     - 0
   * - 253
     - ``batch_end``: this primitive ends its batch
   * - 252:248
     - reserved, ignored
   * - 247:232, 231:216, 215:184
     - edge 0: A, B (16-bit signed), C (32-bit signed)
   * - 183:168, 167:152, 151:120
     - edge 1: A, B, C
   * - 119:104, 103:88, 87:56
     - edge 2: A, B, C
   * - 55:50, 49:44
     - bounding box x minimum and x maximum, in bins
   * - 43:38, 37:32
     - bounding box y minimum and y maximum, in bins
   * - 31:16
     - maximum depth (16-bit unsigned)
   * - 15:0
     - minimum depth (16-bit unsigned)

The edge function is E(x, y) = A x + B y + C with x and y in pixels. A point
is inside the primitive where all three edge functions are zero or positive.

Configuration (kind 1)
~~~~~~~~~~~~~~~~~~~~~~

Bits 247:240 give the subtype. Bit 253 and every bit not listed are ignored.
An unknown subtype is dropped with no effect on batches.

.. list-table::
   :header-rows: 1

   * - subtype
     - name
     - fields
   * - 1
     - screen
     - width W in bins at 6:0, height H in bins at 14:8
   * - 2
     - ring
     - base address bits 39:12 at 27:0, size in 4 KB pages at 52:32; the
       ring must end at or below 2^40 (base plus size at most 2^28 pages)
   * - 3
     - depth clear
     - clear value at 15:0

A screen packet with W or H of 0 or above 64, or with W x H above 512, is
ignored but still ends the open batch. A ring packet with a size of 0 is
ignored the same way. A valid ring packet starts the ring at its base: the
next record is written there.

Batches
-------

Primitives are numbered within their batch from 0 (the slot). A batch ends
after its 64th primitive, at a primitive with ``batch_end`` set, or at any
configuration packet of a known subtype. A configuration packet that arrives
with no primitive in the open batch ends nothing. Every batch therefore holds
1 to 64 primitives, and each batch gives exactly one output record, in batch
order.

Configuration takes effect in stream order. A primitive is binned with the
screen set by the last screen packet before it and against the depth left by
every primitive and depth clear before it. A record goes to the ring set by
the last ring packet before the batch's first primitive. A batch whose
record would be written before any ring has been set is dropped.

Binning
-------

The screen is W x H bins of 128 x 128 pixels. Bin (bx, by) has the index
n = by W + bx and belongs to tile n mod 8. The bounding box is clamped to
x at most W - 1 and y at most H - 1, and a box with x minimum above x maximum,
y minimum above y maximum, x minimum at or above W or y minimum at or above H
has no bins. For each bin of the clamped box, in increasing n:

1. The bin is split into 4 x 4 sub-blocks of 32 x 32 pixels. Sub-block
   (i, j) of bin (bx, by) is the square with corners x = 128 bx + 32 i or
   128 bx + 32 (i + 1), and y likewise. It is touched if, for each edge, the
   edge function is zero or positive at the corner where it is largest, and
   fully covered if that holds at the corner where it is smallest.
2. The bin is split into 2 x 2 blocks of 64 x 64 pixels. Block (p, q) holds
   sub-blocks (2p, 2q) to (2p + 1, 2q + 1). It is covered if any of its four
   sub-blocks is touched, and fully covered if all four are fully covered.
3. The bin is visible if any covered block's stored maximum depth is greater
   than or equal to the primitive's minimum depth.
4. Each fully covered block whose stored maximum is greater than the
   primitive's maximum depth takes the primitive's maximum depth.
5. A visible bin sets bit s (the slot) of the bin's word for the batch.

The stored maximum depth of every block of every bin is the clear value
after a depth clear, and 65535 after a core reset. The depth of a bin is kept
by its index n, so a change of screen size does not move it. Step 3 and
step 4 of one primitive both use the stored depth from before step 4.

Output record
-------------

Each batch gives one record of 16-byte beats, written at consecutive
addresses of the ring, wrapping from the ring's end to its base:

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0 to 3
     - the occupancy mask: bit n of the 512-bit mask is set if bin n is
       visible to any primitive of the batch; beat k holds mask bits
       128 k + 127 to 128 k
   * - 4 onwards
     - the words of the occupied bins in increasing n, two to a beat, the
       earlier bin in bits 63:0; a last beat with one word has zero in bits
       127:64

Bit s of a bin's word is set if primitive s of the batch is visible in that
bin. A record therefore has 4 + ceil(k / 2) beats for k occupied bins, and a
batch with no visible bin has a record of the mask alone. The next record
starts at the beat after the last one.

Bursts
~~~~~~

A record is written in INCR bursts of 1 to 8 beats, and no burst crosses a
128-byte boundary. A burst ends at the beat whose address has bits 6:4 all
ones or at the record's last beat, whichever comes first, so every burst
starts at a 128-byte boundary or at the record's first beat. The ring's base
is 4 KB aligned and its size is a whole number of pages, so the 4 KB
boundaries and the ring's end are 128-byte boundaries too, and no burst
crosses them. A record of 260 beats, the largest, is written in 33 or 34
bursts.

Bursts are issued in address order, and their write data is offered in the
same order. A burst's write data may be offered before, with or after its
address. Its first beat can be offered in the fabric cycle after the binner
takes the burst's header, whether or not ``axi_awready`` has been given, so a
slave that waits for ``axi_wvalid`` before it asserts ``axi_awready`` is
served. The binner takes the next burst's header no earlier than the cycle in
which the current address is accepted, so the data of at most one burst, the
one whose address waits, goes ahead of its address. Every burst's data is
complete inside the binner before its address is issued, so the beats of a
burst are offered in consecutive cycles and ``axi_wvalid`` stays high from the
first beat to the last, except when the fabric reset cuts the burst. A burst is
sent once its address and its last beat have both been accepted. At most 8 bursts wait for their responses at
once, or 16 in the 1.15 GHz grade from release 1.5, as the table below gives.
Every burst has ID 0, so the interconnect must accept that many outstanding
writes of ID 0, whose responses AXI returns in order. The interconnect is
reset with ``fabric_rst_n``, so no response to a burst issued before a fabric
reset arrives after it, and write data that it took ahead of an address is
dropped with it.

A burst waits for its response from its address handshake to its response
handshake. A response other than OKAY (EXOKAY included, since no exclusive
access is made) sets ``status_axi_error`` within four fabric cycles and, if it
is the first, ``status_axi_bresp``. The burst is not repeated and the records
go on.

On batches of small primitives (64 primitives with a record of 44 beats,
starting anywhere in a line) the binner takes one primitive a core cycle in
the 1.05 GHz grade, and at least 950 per 1000 core cycles in the 1.15 GHz
grade, while the response to every burst comes within the grade's bound of
the burst's last beat. That is, ``axi_bvalid`` for the burst rises no more
than that many fabric cycles after the cycle that follows the last beat's
handshake.

.. list-table::
   :header-rows: 1

   * - grade and release
     - core clock
     - bursts waiting for their responses, at most
     - response bound after a burst's last beat
   * - 1.05 GHz, release 1.2
     - 0.952 ns
     - 8
     - 50 fabric cycles (62.5 ns)
   * - 1.15 GHz, releases 1.3 and 1.4
     - 0.869 ns
     - 8
     - 44 fabric cycles (55 ns)
   * - 1.15 GHz, release 1.5
     - 0.869 ns
     - 16
     - 90 fabric cycles (112.5 ns)

A later response holds the burst in the grade's limit for longer, which slows
the output and, through it, the input stream. The bounds are derived in
*Specification of the visibility-stream binner*, section Output rate, and
release 1.5's in its section Sixteen bursts waiting at 1.15 GHz.

Release 1.1 differed at the ports only in its bursts:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - last beat of a burst
     - its 16th beat, the last beat before a 4 KB boundary or the record's
       last beat
     - the last beat before a 128-byte boundary or the record's last beat
   * - beats in a burst
     - 1 to 16
     - 1 to 8
   * - bursts in a record of 260 beats
     - 17 or 18
     - 33 or 34
   * - bursts waiting for their responses
     - at most 8, up to 128 beats
     - at most 8, up to 64 beats
   * - latest response at which small primitives keep one a core cycle
     - about 112 fabric cycles
     - 50 fabric cycles

Resets
------

Each reset is asserted asynchronously and released on its own clock through
a two-flop synchroniser. ``prim_ready`` is low while the core reset is
asserted, and ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low while
the fabric reset is asserted, from the moment of assertion, not from the next
edge. At power-up, and whenever both are asserted to clear the binner, the two
resets must overlap for at least four cycles of each clock. A shorter overlap
is not supported, because each side clears its FIFO pointers only while it
sees its own reset and the other side's together. Two resets that do not
overlap must be at least six cycles of each clock apart, from the release of
one to the assertion of the other: a side sees the other leave reset up to
four of the other's cycles and two of its own after the other's port is
released, and takes its own reset two of its edges after the assertion.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - both resets
     - every queue, bank half, counter and FIFO is empty; depth is 65535 in
       every block; screen 0 x 0 (every box has no bins); no ring; status
       cleared
   * - core reset alone
     - primitives and configuration in the binner and every batch not yet
       written are lost, and the depth, screen and ring return to their reset
       values. A burst whose header the writer has pushed, one core cycle
       after its last beat, at a core edge before the assertion is still
       written; any other burst is dropped whole, so the ring may hold part
       of a record. A burst whose header push meets the assertion within the
       edge's setup or hold window is either written or dropped, whole. The
       fabric side goes on undisturbed.
   * - fabric reset alone
     - the burst being issued on AXI, if any, is abandoned and issued again
       in full after the reset, address and data, with every burst behind
       it. This includes a burst whose data has been accepted ahead of its
       address. Bursts that have been sent, address and last beat accepted at
       a fabric edge before the assertion, are not repeated. A burst whose
       last handshake (its last beat, or its address when the data went
       ahead) meets the assertion within the edge's setup or hold window is
       either counted as sent or issued again in full, as a whole, and the
       slave may have seen that handshake either way. The status outputs are
       cleared. The core side sees only back-pressure while the fabric side
       is in reset.
   * - first cycle after a release
     - the logic leaves reset two edges after the port is released, when its
       synchroniser's output rises, and the clock-crossing FIFO and the AXI
       master two edges after that; a packet offered in the first core cycle
       in which ``prim_ready`` is high is taken, and ``axi_bready`` is high
       and the AXI master may issue from the master's second fabric cycle out
       of reset, after the fifth fabric edge from the port's release

Memory BIST
-----------

With ``mbist_mode`` high, ``prim_ready`` stays low and, once the core reset
is released, the March C+ algorithm (*FSM-based memory BIST controller for
March C+*, section II) runs on all sixteen banks: first the
eight depth banks together over 64 words, then the eight stream banks
together over 128 words. Each element is
``up(w0); up(r0,w1,r1); up(r1,w0,r0); down(r0,w1,r1); down(r1,w0,r0); up(r0)``,
with whole words of zeros or ones, one operation per cycle.
The run is 14 x 64 + 14 x 128 = 2,688 operations. ``mbist_done`` rises at the
2,695th rising edge of ``core_clk`` after the release of ``core_rst_n`` (the
2,696th if the release falls close to an edge), once the last read has been
compared, and stays high until the core reset. ``mbist_fail`` rises two cycles
after the edge that reads the first wrong word, no later than ``mbist_done``,
and stays high until the core reset. Both outputs are low from a core reset
until a BIST run sets them.
Functional use of the banks resumes only after a reset with ``mbist_mode``
low, and their contents are then undefined except that depth reads as the
reset value.

Tile ports
----------

The tile (``vsb_tile``) is placed eight times. ``tile_id`` is tied at the top
to the tile's number t. Every output comes from a register, and every input
except ``scan_en``, ``test_mode`` and ``scan_in`` goes first into a register.
``scan_en`` drives the clock gates' test enables directly. Because
``core_rst_n`` and ``tile_id`` are registered too, the tile enters and leaves
reset one cycle after the top.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's synchroniser
   * - ``tile_id``
     - in
     - 3
     - tile number, static
   * - ``bcast_valid``
     - in
     - 1
     - a broadcast operation is offered; written into the queue
   * - ``bcast_data``
     - in
     - 257
     - the operation, see `Broadcast`_
   * - ``bcast_credit``
     - out
     - 1
     - one queue entry has been freed (one pulse per entry)
   * - ``depth_rd_en``, ``depth_rd_addr``
     - out
     - 1, 6
     - depth bank read
   * - ``depth_rd_data``
     - in
     - 64
     - depth bank read data, one cycle after the read's edge
   * - ``depth_wr_en``, ``depth_wr_addr``, ``depth_wr_data``
     - out
     - 1, 6, 64
     - depth bank write
   * - ``stream_wr_en``, ``stream_wr_addr``
     - out
     - 1, 7
     - stream bank write; address bit 6 is the bank half
   * - ``stream_wr_data``, ``stream_wr_mask``
     - out
     - 64, 64
     - stream bank write data and bit mask
   * - ``batch_done``
     - out
     - 1
     - one pulse for each batch whose every stream write has been issued
   * - ``occ_mask``
     - out
     - 64
     - occupancy of the oldest batch not yet drained: bit w for word w
   * - ``drain_free``
     - in
     - 1
     - one pulse: the oldest done batch has been read out of the stream bank
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, on the tile's outer edge

Broadcast
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - operation: 0 primitive, 1 screen, 2 depth clear, 3 batch close
   * - 2
     - close: for a primitive, it ends its batch; for a screen or depth clear,
       the open batch ends before it
   * - 8:3
     - slot of a primitive in its batch
   * - 256:9
     - bits 247:0 of the input packet

A batch close (operation 3) ends the open batch and carries nothing else; the
top sends it with bit 2 set. The slot field is read only for a primitive. The
top sends it for a ring packet that ends a batch. A ring packet that ends no
batch, and any packet that the top drops, is not broadcast.

Bank halves
~~~~~~~~~~~

Each tile fills one half of its stream bank while the compressor drains the
other. The tile counts its done and undrained batches, 0 to 2, and does not
issue a stream write of a new batch while the count is 2. ``batch_done``
pulses once per batch, also for a batch in which the tile had no bin, and
the top counts up to two pulses per tile. ``occ_mask`` shows the oldest done
half and holds until the ``drain_free`` pulse that frees it. The first
visible test of a bin in a batch writes the whole word with its own bit
alone set, and later tests of that bin write their bit through the mask, so a
half is never cleared.

``batch_done`` is high in the cycle after the batch's last stream write is on
the port, and that write reaches the bank at the edge that raises
``batch_done``. The compressor relies on three timing rules of these ports. ``occ_mask``
shows a done batch from the first edge after its ``batch_done`` pulse. After
a ``drain_free`` pulse it shows the next done batch from the second edge, and
the tile writes nothing into the freed half before that second edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - depth read and write of one bin in one cycle
     - the bank returns the old word; the tile's forward supplies the new one
   * - two tests of one bin in consecutive cycles
     - the second uses the depth written by the first (forward in stage C)
   * - tests of one bin up to three cycles apart
     - the newest in-flight result replaces the bank's word
   * - first and later stream writes of one bin in one batch
     - the first writes the whole word, each later one its own bit; every
       set bit stays set
   * - stream writes to one bin from two batches
     - they go to different halves and never meet
   * - depth clear with tests in flight
     - the clear waits at the queue head until the depth pipeline is empty,
       so tests before it see the old depth and tests after it the clear
       value
   * - screen change with tests in flight
     - tests of earlier primitives finish with the old screen
   * - ring change with records in flight
     - the ring packet waits in the top until every earlier batch's record
       has its addresses formed
   * - ring wrap inside a record
     - the record continues at the ring's base; no burst crosses the end
   * - BIST against functional access
     - ``mbist_mode`` blocks the input stream, so functional access never
       starts; the bank inputs are switched to the BIST collars
