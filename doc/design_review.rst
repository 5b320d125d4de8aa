Design review of the visibility-stream binner
=============================================

The plan of the binner was reviewed against the requirements before design
work began. The review worked concrete cases through the plan step by step,
recomputed its budgets and reported only faults that it could show with a
failing case. Rows R1 to R9 are its findings. Rows R10 to R13 come from a
second review, of the plan together with the port and packet interface. Every
finding has been fixed, and the fixes stand in *Specification of the
visibility-stream binner* and *Interface of the visibility-stream binner*.

Rows R14 to R19 record the later changes to the architecture. They were
written from the design's own synthesis, layout and testbench runs, which
showed each failing case, and not from a separate review. Each change is
described in the specification.

Rows R20 and R21 concern release 1.2, in which a write burst ends at every
128-byte line, made as a functional ECO on the routed top of release 1.1. They
were found by working the new burst rule through the AXI master's limit of
outstanding bursts and through the sign-off's equivalence checks. The change
is described in the specification's section Changes after release 1.1.

Rows R22 and R23 concern the speed grade at 1.15 GHz, built from release
1.2's sources at a core period of 0.869 ns. They come from a review of the
grade's plan that recomputed its budgets at the new period and found the
tile's inside budgets, the banks' paths and minimum period, the depth loops,
the credit loop, the crossings at the new clock ratio, insertion, skew, bank
power and the IR split sound. That review numbered them R16 and R17, which
this table already uses, so they take the next free numbers. The grade is
described in the specification's section Speed grade at 1.15 GHz.

Rows R24 and R25 concern release 1.4, in which the 1.15 GHz grade is laid out
again with spare cells at both levels and no change of function. They come
from a review of the plan for the spares that worked them through the flow,
the checks and the first fix that they are sized for. It found sound the
island area, the chains' balance with the spare flops, the fabric spares'
chain and lockup latches, the added clock sinks against insertion and skew,
the sign-off checks' handling of registers that reach only a scan input, the
four-state check, and the way the first fix's room check keeps the AXI rule
that a valid stays asserted until ready. That review numbered them R18 and
R19, which this table already uses, so they take the next free numbers. The
spares are described in the specification's section Spare cells of the
1.15 GHz grade.

Rows R26 to R30 concern release 1.5, which raises the 1.15 GHz grade's limit
of bursts waiting for write responses from 8 to 16 by a fix in metal on
release 1.4's routed top. They come from a review of the plan for that fix.
That review numbered them R20 to R24, which this table already uses, so they
take the next free numbers. The fix is described in the specification's
section Sixteen bursts waiting at 1.15 GHz.

Rows R31 and R32 concern release 1.6, in which the 1.15 GHz grade's tile is
laid out again for power under release 1.5's top, which stays as built. They
come from a review of the plan for that layout. That review numbered them R25
and R26, which this table already uses, so they take the next free numbers.
The layout is described in the specification's section Power recovery of the
1.15 GHz tile.

Rows R33 and R34 concern release 1.7, which lays both grades' tops out again
with the AXI master's write data no longer waiting for its address and the
registers that a reset alone keeps taking their reset from clocked copies. They
were found after release 1.6 by working a slave that AXI4 allows and an
asynchronous reset assertion through the RTL, and not by a separate review.
The change is described in the specification's sections AXI master and
Resets.

A finding is of high severity when its failing case gives wrong output, loses
data or puts a main requirement out of reach of the plan's sizing. It is of
medium severity when it misses a target of the requirements in a way that a
local change mends. It is of low severity when the plan asks for logic or a
size that the function does not need, with no target missed.

Bench runs are named in code type, and the runs r01 to r06 are those of the
runs table. Every bench run passes on the RTL of commit 7d583ab. The rows
that the routed top covers name the release runs that passed their checks.
The runs that cover R20 and R21 are
made on release 1.2's patched RTL and ECO'd netlist, with the release 1.2
bench (runs r19 and r20). The runs that cover R22 and R23 are made on the
grade's copy of release 1.2's sources, and its bench runs at 0.869 ns unless
a row says otherwise, in the simulator with seed 1. The run that covers R24 is
made on release 1.4's layouts of the grade (r26). The runs that cover R25
to R29 are made on release 1.5's patched sources and ECO'd top, at 0.869 ns in
the simulator with seed 1 and in the sign-off run of ``vsb_top_1150-eco``
(r27). The runs that cover R33 and R34 are made on release 1.7's sources and
layouts of both grades (r34 and r35).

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
     - ``small`` at the chosen queue depth and at depth 4: 1000 primitives
       per 1000 cycles at both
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
       timing at the slow corner: 1000 primitives per 1000 cycles, and the
       routed tile meets setup by 32.3 ps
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
     - sign-off timing in shift at the fast corner: the routed tile meets
       hold by 8.6 ps, and the ECO'd top by +1.8 ps (r20, release 1.2). The
       scan shift simulation through every chain, those that cross domains
       among them, passes on the routed tops of every release from 1.1 on.
   * - R7
     - With the bumps in a checkerboard, a vertical M9 strap under the VDD
       bump at (25, 25) um runs into the VSS bump at (25, 75) um. M9 could
       only form islands, and all lateral current would fall to M8, whose
       straps are at most 2 um wide.
     - medium
     - Bump columns alternate VDD and VSS, so each M9 strap runs under one
       column of bumps of its own net.
     - the top's routing check (no shorts) and IR check, with the bumps as
       the only feed points: both pass in the sign-off of every release from
       1.1 on, 1.64% VDD and 1.58% VSS at the workload in release 1.2 (r20)
   * - R8
     - A gated tree of about 3,000 flops in a 77 um tile takes about 160 ps
       ideally at the slow corner, so a tile share of 180 ps of the 600 ps
       insertion left no room for the gate level and the imbalance. The top's
       trunk to tile 7, about 450 um, takes about 290 ps.
     - medium
     - The insertion is split into 330 ps for the top and 230 ps for the
       tile, with 40 ps of margin.
     - the tile's clock latency at the slow corner: 173 ps in the tile's
       sign-off run. Flat timing across both levels in release 1.2: setup
       +25.4 ps, hold +2.3 ps, insertion 422.8 ps against 600 (r20).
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
     - top hold at the fast corner, +1.8 ps in release 1.2, and flat hold
       across both levels, +2.3 ps (r20). The top's count of hold cells is
       given in the run record r17.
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
     - A burst's header is pushed only after all its beats, and only the
       header pointers cross, one step a burst (see R15). A reset of one
       side alone returns that side's working pointers to its committed
       ones. A side clears its pointers only while it is in reset and sees
       the other side in reset.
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
     - ``small``, which includes batches of 80 occupied bins: 1000
       primitives per 1000 cycles since R15, 761 before
   * - R14
     - The plan's CDC FIFO also carries completions from the fabric to the
       core. No unit in the core domain reads a write response, because
       response errors are kept in the fabric domain's sticky status, and the
       core needs to know only which bursts have left, to free their beats. A
       completions FIFO would be logic without a function.
     - low
     - The completions FIFO is not built. The header completion pointer,
       which advances when a burst's last beat is accepted on AXI, tells the
       core which bursts have left.
     - ``axi`` and ``fabric_reset``. The top's sign-off crossings check,
       which passes in every release.
   * - R15
     - The small run gave 761 primitives per 1000 cycles. Each direction of
       the CDC FIFO moved a 16-beat commit across the clocks one beat a
       cycle, because a Gray pointer changes one bit at a time. The fabric
       side idled while the published beat pointer stepped, and the core saw
       freed space 16 fabric cycles late, so records of 44 beats left at
       0.64 beat per fabric cycle against the 0.90 needed.
     - medium
     - Only the header pointers cross, one step a burst. The fabric side
       offers a header as soon as the synchronised pointer shows it and
       reserves its beats. The core frees a completed burst's beats with the
       length from its own header storage. The AXI master fetches a burst's
       first beat as early as the cycle in which its address is accepted.
     - ``small`` at queue depths 7 and 4: 1000 primitives per 1000 cycles.
       ``core_reset`` and ``fabric_reset``. Record r06.
   * - R16
     - The plan sizes the tile at about 24,000 cells, trimmed by
       ``QUEUE_DEPTH``. Synthesis gives 13,427 to 14,699 cells over the
       whole range of 4 to 7, because the coverage stage evaluates each edge
       at the 25 grid points of a bin and takes the sub-block corners from
       them (75 sums, where the plan counted 3 x 16 x 2 = 96). No depth
       reaches the plan's size without padding.
     - low
     - ``QUEUE_DEPTH`` is 7, the nearest. The planned tile size is corrected
       to about 14,700 cells, and the datapath is left as designed.
     - synthesis at every depth (r01), and every bench run against the
       model's coverage by the interface's corner rule
   * - R17
     - With a spine of 50 um the placed and repaired top logic did not fit
       beside the banks, and about 4,000 cells spilled into the margins.
       Unfenced, the CDC FIFO spread among the last column's banks, and
       global routing overflowed by 277,000 tracks there.
     - medium
     - The spine is 60 um high. The CDC FIFO and the AXI master are fenced in
       the east margin of 37.4 um, as far above and below the spine as they
       need. The fences are removed once their units are placed, before the
       clock tree.
     - the placed top, r03 and r04 (overflow 1,545 and then 978), and the
       top's routing: not yet complete
   * - R18
     - M9 straps are at most 2 um wide, so one strap under a bump column
       reaches only 2 um of each 16 um pad. All of a bump's current would
       enter the grid through one strap and eight feed points.
     - medium
     - Each bump column has five straps of 1.6 um on a 3.6 um pitch, which
       span the pad's 16 um, with 40 feed points a bump (640 for VDD, 480 for
       VSS).
     - the grid stage's check that every M9 strap lies under a pad of its own
       net, and the top's IR check, which passes in every release from 1.1 on
       (1.64% VDD and 1.58% VSS at the workload in r20)
   * - R19
     - In mbist ``prim_ready`` is held low, so the enables of the clock gates
       of the stream input's data registers, which loaded only on a
       transfer, fold to a constant low. The placed top's timing setup in
       mbist found 251 unclocked registers and 548 unconstrained endpoints,
       on which the top's placement stage stops.
     - medium
     - The data registers load whenever a packet is offered while the ready
       register is high, also in reset and in mbist. Their contents are read
       only behind the valid flags, so nothing visible changes.
     - the top's placement stage checks in every mode (r04), and every bench
       run
   * - R20
     - Release 1.2 ends a burst at every line end, so the 44-beat record of a
       batch of small primitives leaves in six bursts of 7.3 beats on
       average, where release 1.1 needed three. A burst holds one of the AXI
       master's 8 places for L + d + 3 fabric cycles, for L beats and a
       response d cycles after the earliest that AXI allows, so the output
       rate is at most 8 L / (L + d + 3) beats a fabric cycle. The 0.90 beat
       a cycle that the record needs is held only for d up to about 54
       (about 112 in release 1.1), and at d = 80 a stream of such batches
       falls to about 720 primitives per 1000 cycles. The bench's slave
       answered in the first cycle allowed, so no bench run showed the loss.
     - medium
     - The limit stays at 8 bursts, so that the ECO changes the writer alone.
       The interface states that the output rate is held while each
       response comes within 50 fabric cycles of its burst's last beat, and
       the integration notes give the bound. A limit of 16, which would
       restore release 1.1's tolerance, is left as a larger change to the
       AXI master.
     - ``small`` in the release 1.2 bench with every response 50 fabric
       cycles late, which reports ``prims_per_kcycle_response50`` and must
       give at least 950 primitives per 1000 core cycles: 1000 on the patched
       RTL, and the run passes on the ECO'd netlist in the sign-off's gate
       simulation (r20)
   * - R21
     - The sign-off's equivalence checks pair the registers one to one, so
       each register's next state must match for every register value,
       reachable or not. With ``burst_count`` at 15 and ``page_beat[2:0]`` at
       3, a netlist that kept release 1.1's term on the counter ends a burst
       and pushes a header of length 15 where the patched RTL counts on, so
       the check fails on a state that no run reaches.
     - medium
     - The ECO's cells give the patched RTL's next state for every register
       value. The burst end is decoded from the record's last beat and
       ``page_beat[2:0]`` alone, with no term on the burst counter, and the
       4 KB decode of ``page_beat`` remains for the page step only.
     - the ECO's sign-off configuration, ``signoff/vsb_top_eco.toml``, with
       its equiv, rtl and frozen checks (r20), and the equivalence proof of
       the ECO'd netlist against the patched RTL, ``make eco-proof``, which
       covers the states after a reset (r20). The first ECO netlist, which
       kept synthesis's bit 3 of ``burst_count`` as bit 3 or the carry, failed
       equiv and rtl at that register (r19).
   * - R22
     - At 0.869 ns a batch of 64 small primitives lasts 44.5 fabric cycles,
       so its 44-beat record must leave at 0.989 beat a fabric cycle. A record
       that starts in the last three beats of a line has bursts of 6.77 beats
       on average, and with responses 50 cycles late the 8 bursts in flight
       carry 8 x 6.77 / 59.77 = 0.906 beat a cycle, about 916 primitives per
       1000 core cycles against the 950 required. The small run starts every
       record on a 64-byte boundary and gives 983 at 50 cycles, so no run
       reached the case.
     - high
     - The grade states a response bound of 44 fabric cycles after a burst's
       last beat, one less than the 45 that the expression gives for late
       starts, in the interface and the integration notes. The 1.05 GHz grade
       keeps 50. The grade's bench gains ``late_start``, whose records also
       start at beats 5, 6 and 7 of a line and whose slave answers every
       burst a fixed number of fabric cycles after its last beat.
       ``vsb_top_1150`` carries the goal
       ``bench_prims_per_kcycle_response44`` of at least 950.
     - ``late_start`` with responses 44 cycles late (``make late-start``)
       reports ``FIGURE prims_per_kcycle_response44`` 978 (1000, 978, 978 and
       978 for records starting at beats 0, 5, 6 and 7). The same run at
       0.952 ns with 50 cycles (``make late-start-1050``) gives 1000 at every
       start, so release 1.2's bound holds for late starts. The bad input, 50
       cycles at 0.869 ns (``make late-start-bad``), fails at 913. Over 128
       batches the rate is 1000 up to 42 cycles and 978 at 44, so the
       expression undercounts a burst's time in its place by about two fabric
       cycles, and the rate first falls below 950 at 47 cycles. The small
       run's 983 at 50 cycles is a short-run figure, because its phases of
       four batches end before the output path fills. The same records over
       a long run settle at 957, above 950 with little margin.
   * - R23
     - The floorplan check holds the placed tile to 58% plus or minus 3%, and
       the grade keeps the tile's outline. The 1.05 GHz grade's placed tile
       reads 60.9% (r20), which leaves about 6 um2 of cell area in the band.
       Synthesis at 0.869 ns and placement repair that size up and buffer the
       walker's 849 ps paths would take the tile out of the band.
     - medium
     - The grade keeps the check and its band. Closure prefers swaps to
       SLVT, which keep each cell's footprint, to upsizing and buffering.
       ``scripts/vt_share.py`` measures the SLVT share at each stage against
       the cap of 28% of cells at each level.
     - The floorplan check on the grade's placed tile, in CI and in
       ``make signoff``: 60.5% in r23. SLVT cells are 15.1% of the tile's
       cells after synthesis, 17.0% of the placed tile's and 4.6% of the
       placed top's, and 14.6% and 1.4% once routed (r22, r23).
   * - R24
     - The top's spares entered after global placement and joined no fence
       group. The output fence, from x = 314.3 um to the core's east edge,
       keeps out every cell outside its group, so detailed placement
       legalizes an island planned at the AXI master, at x about 340 um, west
       of 314.3 um, into the strip beside bank 7 where global routing has
       overflowed before. The clock tree stage then removes the fences and
       places every unfixed cell again, and dont_touch binds only the
       repairs, so the island's gates move again and its flops follow their
       chain neighbours. The islands end 25 um and more from their points.
     - high
     - An island whose point lies inside a unit fence joins that fence's
       group, and every spare cell is set FIXED once legalized, so neither a
       later legalization nor the clock tree stage moves it.
     - The floorplan check on both levels' final layouts with the spares:
       every island within about 5 um of its planned point, with the number
       of each cell type, in r26 (at most 1.5 um in
       the tile and 1.1 um in the top). Its bad inputs in
       ``make check-selftest``, one with an island moved and one with a
       spare input left floating, fail.
   * - R25
     - The plan for the spares stated that a limit of 16 bursts waiting for
       responses restores release 1.1's tolerance of about 112 fabric cycles.
       Only the 1.15 GHz grade has spares, and there a record that starts in
       a line's last three beats has bursts of 6.77 beats and must leave at
       0.989 beat a fabric cycle. With responses 112 cycles late the 16 places
       carry 16 x 6.77 / (6.77 + 112 + 3) = 0.889 beat a cycle, about 900
       primitives per 1000 core cycles against the 950 required.
     - medium
     - At 1.15 GHz a limit of 16 holds the rate for responses up to about 99
       fabric cycles for such records and 108 for records on 64-byte
       boundaries. The specification and the integration notes state those
       figures instead of 112, and so must the later fix that raises the
       limit.
     - Release 1.5's ``late_start`` run at 0.869 ns with every response 90
       fabric cycles late, the bound that the fix states: 1000 primitives per
       1000 core cycles. The same run holds 957 at 100 cycles and gives 949
       at 101 for records that start late in a line, and 894 at 110 (r27).
   * - R26
     - The frozen bench's AXI slave counts a ninth burst waiting for its
       response as a violation. The ``axi`` run draws response delays of up
       to 300 fabric cycles, so the ECO'd master has a ninth burst waiting
       there and the runs of the patched sources fail on the slave's check.
       The ``late_start`` task also fails below 950, so a run at 110 cycles,
       which must fall short, would fail by design.
     - medium
     - The slave's limit is 16 for the patched sources only, and the other
       sources keep the frozen slave. ``late_start`` with ``+past_bound``
       fails at 950 or more, and ``make response110`` runs it at 110 cycles
       and expects a figure below 950.
     - Every bench run of the patched sources passes on the RTL and, in the
       sign-off's netlist simulations, on the synthesized and the ECO'd
       netlists (r27). ``make response110`` gives 894, below 950 as it must
       (about 914 by the expression).
   * - R27
     - With the count at 15, ``hdr_valid`` high and the address register
       empty, a take in that cycle sets the fifth bit at the next edge, so
       the bit's next state depends on the take of the same cycle. That adds
       a path from ``axi_awready``, which arrives 625 ps into the 1.25 ns
       fabric period, through the take's gate and the spare gates into the
       spare flop, and one from ``axi_bvalid`` through the response
       handshake. The take also gains pins and wire, which its other loads
       see.
     - medium
     - The take and the handshake enter the fifth bit's logic at its last
       gates, the take at the last two and the handshake at the last three.
       The take, its inverse, the handshake's inverse and the reset are
       among the changed nets, and each gains only a branch on M1 to M4. Both
       port paths are timed on extracted parasitics at the slow corner. The
       ECO script stops unless the old limit term reaches registers only
       through the take.
     - On the sign-off's parasitics at the slow corner, ``axi_awready`` to
       the spare flop +335.9 ps and ``axi_bvalid`` +310.1 ps, the take's
       loads at least +161.9 ps against +178.4 ps before the fix, and the
       whole top +22.3 ps as in release 1.4 (r27). The frozen check finds no
       change on V4 to M9.
   * - R28
     - "Below 16" and "not both the fifth bit set and the low four bits
       clear" give the same take for every count from 0 to 16, but not above.
       With the count at 17 the second takes a header and the first does
       not. The sign-off's equivalence checks pair registers one to one and
       compare every register value, so an RTL written one way and an ECO
       built the other fails them on a count that no run reaches.
     - low
     - The RTL is written as ``outstanding < 16``. The new limit term is the
       spare flop's QN, the fifth bit inverted, with no gate.
     - The equiv and rtl checks of ``vsb_top_1150-eco``, 7,929 of 7,929
       registers' next states proved, and ``make grade-eco-proof``, which
       proves the ECO'd netlist equal to the patched RTL after a reset from
       any power-up (r27).
   * - R29
     - Stalling W alone does not fill the AXI master's queue of burst lengths
       to 8. The CDC FIFO takes a beat only with room for it and for two more
       headers, so an eighth burst can enter only as one beat pushed in the
       cycle in which the seventh burst's header is pushed, and no record of
       the frozen bench gives one. A fault that shows only with 8 lengths
       queued then passes every run.
     - low
     - The ``axi`` run ends with a queue fill. The review's records (six of
       4 beats from a line's start, one of 7, then one from a line's last
       beat) reach 7, because their eighth burst starts a record. With W
       stalled, records of 5, 5, 4, 4 and 7 beats from a line's start put 8
       bursts in 25 of the FIFO's beats, the last a one-beat burst whose beat
       enters in the cycle in which the seventh header is pushed.
     - The queue fill's assertion that 8 bursts are accepted without their
       last beat and that the count holds there, the bench's check in every
       run that the count never exceeds 8, and the mutant
       ``queue_without_wrap_bit`` of ``make grade-eco-mutants``, which only
       the queue fill catches: 8 after 44 fabric cycles, never more. ``make
       queue-fill-review`` runs the review's records and fails at 7 as it
       must (r27).
   * - R30
     - Release 1.4's documents gave the bound of 44 fabric cycles about three
       cycles of margin, counting to 47, the first delay at which the
       ``late_start`` rate falls below 950. By the expression the rate is
       full up to 8 x 6.77 / 0.989 - 9.77 = 45.0 cycles, one past the bound,
       and the run holds 950 up to 46 cycles (957 at 46, 947 at 47; r21),
       two past it.
     - low
     - The documents state one cycle of margin by the expression and about
       two by the bench.
     - The entries in the specification's section Output rate, the
       integration notes' section Write responses and the README's section
       What is open.
   * - R31
     - The new tile was to be placed, repaired and swapped against its shares
       of 400 and 300 ps outside, which leave about 200 ps of slack at a
       registered bank output inside the tile, while the top's flat paths
       through the tile's pins have only +12.0 ps of setup and +6.1 ps of
       hold at release 1.5. A port register placed 20 um farther from its
       pin, an SLVT pin buffer swapped to RVT or a pin driver upsized by
       repair passes the tile's own sign-off and the swap's +10 ps stop and
       fails flat timing, which the frozen top cannot repair.
     - high
     - The tile is constrained at each pin from release 1.5's flat timing,
       latest and earliest times at the slow, typical and fast corners in func
       and shift, against the tile's clock pin, with 3 ps kept back, and its
       pins keep release 1.4's port cells with their masters and places.
     - The tile's sign-off with the context constraints (r30), the
       generator's own check that release 1.4's tile meets each pin's flat
       slack less 3 ps within 0.5 ps and that the committed context is current
       (``scripts/tile_context.py``), the pin comparison with release 1.4's
       views and its three bad inputs (``scripts/check_tile_pins.py``, ``make
       GRADE=1150 power-pins-bad``), and flat timing through both levels with
       the new tile under the unchanged top in every mode at both corners
       (r32).
   * - R32
     - Matching the tile's latency within 3 ps by adjusting the root moves
       every register alike. The designed tree puts the port registers on
       other leaves, so the capture register of the +6.1 ps hold path can move
       from 4 ps below the tile's average to 4 ps above it with the average
       matched, and the path fails by 1.9 ps. A root cell of another size also
       changes the clock pin's capacitance and the top's last stage, and the
       swap could take a clock gate to a slower threshold and move every
       register behind it.
     - high
     - The per-pin context of R31 includes each port register's own latency.
       The clock pin keeps release 1.4's root cell at its place, the clock is
       driven for the top's own slew at the pin, and every cell on a clock
       net, clock gates and registers included, is left out of the swap.
     - The tile's timing against the context constraints (r30), the clock pin's
       capacitance in the pin comparison, the swap stage's list with no clock
       cell in it and its check against the routed layout's clock nets
       (``scripts/check_swap.py``, with a bad input), and flat timing through
       both levels (r32).
   * - R33
     - A slave that asserts ``axi_awready`` only in a cycle in which
       ``axi_awvalid`` and ``axi_wvalid`` are both high, which AXI4 allows
       (*AMBA AXI and ACE Protocol Specification*, section A3.3.1), never gets
       write data: the master fetches no beat of a burst before its address
       is accepted. After a ring packet at page 0x7300, an 8 x 8 screen and one
       primitive over bins 0 to 3, ``axi_awvalid`` stays high with the 6-beat
       burst's address and ``axi_wvalid`` never rises, and with more batches
       the FIFO fills and ``prim_ready`` stays low.
     - high
     - The length queue is written when the header is taken, and beats are
       fetched whenever it holds a burst, so write data may go before, with or
       after its address, in address order. A burst completes only once its
       address and its last beat are both accepted (``address_lead``), so a
       fabric reset between the two issues it again in full.
     - ``axi``, which starts with the defect's input under that slave and 300
       primitives more, and ``fabric_reset``, which ends with a fabric reset
       while a burst's 6 beats wait for their address, in both grades (r34);
       ``make data-first-bad`` on the sources without the RTL patch, which must
       fail with the address offered and no data
   * - R34
     - A core reset alone whose assertion falls in the setup or hold window of
       the edge at which the writer pushes a header, or a fabric reset alone
       that meets the edge at which a last beat is accepted, splits the CDC
       FIFO's kept pointers. The synchroniser's output falls between edges and
       selects the next value of ``header_write``, ``header_write_gray`` and
       ``beat_commit``, and enables ``header_done``, ``header_done_gray`` and
       ``beat_done`` through the gated ``axi_wvalid``, so each flop takes its
       old or its new value on its own. The Gray pointer can then advance
       without ``beat_commit``, and every later burst reads beats one burst
       away from its header.
     - high
     - The top registers each synchroniser's output twice on its own clock,
       and the FIFO and the AXI master take their reset from these copies,
       which fall at a clock edge. The asynchronous gate stays on the AXI valid
       and ready outputs only. The FIFO commits a burst two fabric edges after
       its completion and drops the commit when the copy shows the reset
       asserted at that edge, so the burst is issued again.
     - ``scripts/check_reset_cones.py`` on the synthesized and routed tops of
       both grades, and its bad inputs, release 1.2's and release 1.5's
       synthesized tops, which fail on the six kept pointers, and eight small
       cases (r34, r35); the bench's ``core_reset`` and ``fabric_reset`` runs,
       which take the first access after each release with the two edges that
       the copies add
