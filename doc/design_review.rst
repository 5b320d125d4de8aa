Design review of the visibility-stream binner
=============================================

The plan of the binner was reviewed against the requirements before design
work began. The review worked concrete cases through the plan step by step,
recomputed its budgets and reported only faults that it could show with a
failing case. Rows R1 to R9 are its findings. Rows R10 to R13 come from a
second review, of the plan together with the port and packet interface. Every
finding has been fixed, and the fixes stand in *Specification of the
visibility-stream binner* and *Interface of the visibility-stream binner*.

A finding is of high severity when its failing case gives wrong output, loses
data or puts a main requirement out of reach of the plan's sizing. It is of
medium severity when it misses a target of the requirements in a way that a
local change mends.

Runs named in the last column are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The credit loop as first drawn passed through the tile's credit
       register, a spine stage, two broadcast stages and the tile's input
       register before the queue write, six or seven cycles in all. A queue
       of 5 entries then sustains 5/6 of a primitive per cycle (833 per
       1000 cycles), and 4 entries 4/6 (667).
     - high
     - ``top_input`` moves to the middle of the spine. The loop has four
       registers (credit output, credit counter, broadcast register, queue
       entry), so every depth from 4 to 7 sustains one primitive per cycle.
     - ``small`` at the chosen queue depth and at depth 4
   * - R2
     - A box past the screen edge tests wrong bins. On a screen of 10 x 10
       bins a box in row 0 from x 8 to 12 reaches n 10 to 12, which are bins
       (0, 1) to (2, 1), and lowers their stored depth, so a later primitive
       there is culled. Past H the 6-bit word address wraps onto row 0.
     - high
     - The box is clamped to W - 1 and H - 1 before any bin is tested. A box
       wholly off the screen has no bins and keeps its slot in the batch.
     - ``edges``, with a probe primitive in bin (0, 1)
   * - R3
     - A configuration packet ended a batch that held no primitive, so the
       start-up sequence of screen, ring and depth clear wrote all-zero
       records, the first of them to the ring pointer's reset value before
       any ring was set.
     - high
     - A batch that holds no primitive writes nothing and swaps no bank half.
       Configuration takes effect in stream order, and a new ring applies
       from the next record.
     - ``startup``
   * - R4
     - At one primitive per cycle every test is a primitive's first bin. A
       walker that goes row by row spends cycles on rows without its bins
       (a 1 x 8 box on a screen 15 bins wide gives about 125 primitives per
       1000 cycles), and W had to form E = 128 (A bx + B by) + C, two
       16 x 6 products and a 34-bit sum, in one cycle.
     - medium
     - A stage P between the queue and W finds the tile's first bin by a
       residue lookup over eight rows and forms its edge values. W steps by
       addition and skips rows without its bins in the same cycle.
     - ``small`` with boxes of 8 x 1, 4 x 2 and 1 x 8, and the tile's
       synthesis at the slow corner
   * - R5
     - A reset asserted 100 ps after edge k leaves a registered
       ``prim_ready`` high until edge k + 1, so the setup unit retires a
       primitive that the reset drops. The AXI valid outputs likewise stay
       high for up to 1.15 ns into the fabric reset.
     - medium
     - ``prim_ready`` and the AXI valid and ready outputs are gated by their
       domain's reset synchroniser output, which falls with the reset.
     - ``core_reset`` and ``fabric_reset``, each with its reset asserted just
       after an edge with a transfer pending
   * - R6
     - In shift the two clocks are in phase, but their trees differ by about
       440 ps. With crossing exceptions written only for func and mbist,
       fabric-to-core paths miss hold by about 380 ps, because the scan flop
       checks hold on D whatever ``scan_en`` is.
     - medium
     - Each crossing has its own exceptions, applied in every mode. Scan
       paths between the domains pass through lockup latches and stay timed.
     - sign-off timing in shift at the fast corner, and the scan shift
       simulation through chains that cross domains
   * - R7
     - With the bumps in a checkerboard, a vertical M9 strap under the VDD
       bump at (25, 25) um runs into the VSS bump at (25, 75) um. M9 could
       only form islands, and all lateral current would fall to M8, whose
       straps are at most 2 um wide.
     - medium
     - Bump columns alternate VDD and VSS, so each M9 strap runs under one
       column of bumps of its own net.
     - the top's routing check (no shorts) and IR check, with the bumps as
       the only feed points
   * - R8
     - A gated tree of about 3,000 flops in a 77 um tile takes about 160 ps
       ideally at the slow corner, so a tile share of 180 ps of the 600 ps
       insertion left no room for the gate level and the imbalance. The top's
       trunk to tile 7, about 450 um, takes about 290 ps.
     - medium
     - The insertion is split into 330 ps for the top and 230 ps for the
       tile, with 40 ps of margin.
     - the tile's clock latency at the slow corner, and flat timing across
       both levels
   * - R9
     - The 1,776 bank inputs need about 58 ps of hold (50 ps for the macro
       and 8 ps of uncertainty) against a clock-to-output of 45 to 54 ps at
       the fast corner, with up to 80 ps of skew allowed between a tile
       register and its bank. At about five buffers an input this adds about
       9,000 cells to the top.
     - medium
     - Each column's banks are clocked from the branch that feeds its tile
       pin, within 20 ps of the tile's port registers. Rows at each bank's
       pin edge are kept for hold buffers, and the top's size estimate leaves
       them out.
     - top hold repair at the fast corner with the count of inserted cells,
       and flat timing across both levels
   * - R10
     - A tile can finish two batches before another finishes one. On a
       screen 8 bins wide, a primitive over column 7 ends a batch and gives
       tile 7 its 64 bins, and a primitive in bin 0 ends the next batch.
       Tile 0 finishes both batches while tile 7 is still on the first, and a
       single done flag per tile loses the second batch or takes it for the
       first.
     - high
     - ``batch_done`` pulses once per batch, and the top counts up to two
       pulses per tile. ``occ_mask`` shows the oldest undrained half until
       the ``drain_free`` pulse that frees it.
     - ``random``, which includes this case
   * - R11
     - A core reset alone in the middle of a burst cleared the core side's
       write pointer. The fabric side saw its synchronised copy jump back by
       several Gray bits at once, could take the jump for a full FIFO of
       stale beats, and could issue a burst whose beats never arrived.
     - high
     - A burst's header is pushed only after all its beats. Each side
       publishes a committed pointer, and a reset of one side alone rolls
       that side's working pointer back to its committed one. The pointers
       are cleared only when both resets are asserted together.
     - ``core_reset`` and ``fabric_reset``
   * - R12
     - A ring packet could overtake earlier batches. When a ring packet
       follows a batch whose record is still in the tiles or the compressor,
       a ring register loaded on arrival sends that record to the new ring.
     - high
     - A ring packet waits in ``top_input``, with the input stalled, until
       every earlier batch's record has its addresses formed.
     - ``config``, with three ring changes while AXI is stalled
   * - R13
     - A compressor that reads one word per cycle misses the throughput
       requirement. A batch of 64 small primitives over ten disjoint 8 x 1
       boxes has 80 occupied bins, which take 80 cycles to read against the
       64 cycles of the batch, so the tiles fill both halves and stall.
     - medium
     - The compressor reads the eight banks in parallel, each ahead into a
       small prefetch FIFO, and merges two words per cycle in bin order.
     - ``small``, which includes batches of 80 occupied bins
