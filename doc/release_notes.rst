Releases of the visibility-stream binner
========================================

The binner is built on ASAP7 as a top level (``vsb_top``) with eight copies of
one hardened tile (``vsb_tile``) and sixteen SRAM macros in a horizontal spine.
Each release is one commit, built by one ``make signoff`` from a clean
checkout, which runs the sign-off command on every configuration. The run
records in ``runs/`` hold the reports behind every figure given here.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - content
     - sign-off
   * - 1.0
     - 8af0238
     - r13
     - first sign-off of both levels at 1.05 GHz
     - tile SIGNOFF PASS, top SIGNOFF OPEN (IR drop)
   * - 1.1
     - 7fddc5e
     - r18
     - the top's grid sized for the banks at the kit view's power
     - SIGNOFF PASS at both levels
   * - 1.2
     - e7a6913
     - r20
     - the burst-end ECO on release 1.1's routed top
     - SIGNOFF PASS on the tile, release 1.1's top and the ECO'd top
   * - 1.3
     - 210fb56
     - r23
     - the 1.15 GHz grade beside release 1.2
     - SIGNOFF PASS on all five configurations
   * - 1.4
     - 01acc26
     - r26
     - the 1.15 GHz grade laid out again with spare cells, and a margin on
       the tile's IR drop
     - SIGNOFF PASS with ``--release`` on all five configurations
   * - 1.5
     - 5fcd4ec
     - r28
     - a fix in metal on release 1.4's top of the 1.15 GHz grade: 16 bursts
       waiting for write responses, and a bound of 90 fabric cycles
     - SIGNOFF PASS with ``--release`` on all six configurations
   * - 1.6
     - 75ac31f
     - r33
     - the 1.15 GHz grade's tile laid out again for power under release 1.5's
       top as built
     - SIGNOFF PASS with ``--release`` on seven of eight configurations; release
       1.6's top open on its frozen check (``signoff/pending``)
   * - 1.7
     - 9f0f270
     - r36
     - write data ahead of its address, and clocked reset copies for the CDC
       FIFO and the AXI master; both grades' tops laid out again
     - SIGNOFF PASS with ``--release`` on all five configurations

RTL freeze
----------

The RTL is frozen from commit 339298b onward. At freeze the outline that the
tile's 58% utilization gives is 350.784 x 219.240 um (76,905.9 um2) for
``vsb_top`` and 69.264 x 69.152 um (4,789.7 um2) for ``vsb_tile``. A later RTL
change carries its reason, from a report, a review or a failing test, in the
commit message. One change followed before release 1.0: the reset
synchronisers' bypass is built from kit cells (commit 4a12fb3), because the
crossings check on the first routed top found the raw reset reaching the tiles
through a gate that synthesis had merged. Every later change of function is a
patch in ``eco/`` or ``grade/``, and ``rtl/``, ``tb/`` and ``model/`` stay
release 1.1's.

Releases 1.0 and 1.1
--------------------

Release 1.0 (commit 8af0238, run r13) was the first sign-off of both levels at
a core clock of 1.05 GHz. The tile gave SIGNOFF PASS with 27 checks, and 28
with ``--release``. The top gave SIGNOFF OPEN on its static IR drop alone:
2.65% on VDD and 2.99% on VSS at the workload, against 1.8%, with each bank
counted at 7.78 mW, the kit's placeholder SRAM power plus the 2 mW that the
limits added. The top's ``--release`` run was not made, because an open item
fails it.

Release 1.1 (commit 7fddc5e, run r18) closed that drop with the banks counted
at the kit view's own 5.78 mW, 2.9 times the 2 mW that the requirements assume
for a macro. The top's grid gained M9 straps between the bump pads, each
bank's M5 straps astride the macro's middle, and denser M6 over the banks at
the die's west end (r14 to r16, commits 0b5617c to 4b3a287). The core-side
inputs of the top keep 15 ps of hold margin in layout, which closes flat hold
across the hierarchy (r17, commit 62bfb03). Both levels gave SIGNOFF PASS
(27 checks for the tile and 29 for the top, 28 and 30 with ``--release``),
and ``signoff/pending`` listed no open item. The tile came out byte for byte
as in r13.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r13, 8af0238)
     - release 1.1 (r18, 7fddc5e)
   * - top sign-off
     - SIGNOFF OPEN, IR drop open
     - SIGNOFF PASS
   * - setup slack, top and tile, slow corner
     - +51.1 ps and +32.3 ps
     - +57.8 ps and +32.3 ps
   * - hold slack, top and tile, fast corner
     - +4.8 ps and +8.6 ps
     - +1.8 ps and +8.6 ps
   * - static drop, top, at the workload
     - 2.65% VDD, 2.99% VSS (banks at 7.78 mW)
     - 1.64% VDD, 1.58% VSS (banks at 5.78 mW)
   * - power at the workload, top
     - 153.5 mW, of which the banks 124.5 mW
     - 121.6 mW, of which the banks 92.5 mW
   * - core insertion and skew through both levels
     - 419.4 ps and 56.6 ps
     - 422.8 ps and 54.9 ps
   * - hold cells at the top
     - 952
     - 825

Left open at release 1.1: the top's hold slack of +1.8 ps at the fast corner,
on a scan link between two words of the CDC FIFO, and the drop in the shift and
mbist modes, which have no workload and were not analysed.

Release 1.2: the burst-end ECO
------------------------------

Release 1.2 (commit e7a6913, run r20) is release 1.1's tile and top (commit
7fddc5e, run r18) with one functional ECO on the routed top, so that no AXI
write burst crosses a 128-byte line. ``make signoff`` rebuilds release 1.1's
database from the frozen RTL and scripts, runs the ECO script on it
(``flow/top/eco_burst.tcl``), and signs off the tile, release 1.1's top and
the ECO'd top (``signoff/vsb_top_eco.toml``).

The ECO replaces the burst counter's last-value decode and the burst-end gate
of ``top_writer`` with a line-end decode and a new burst-end gate on their
sites. It adds one gate on fill sites so that bit 3 of the counter wraps from
15 as the patched RTL does, a term that synthesis of release 1.1 had left to
the old burst end (r19, commits 5cbc7d9 to e2374dc). Three cells are added
and two removed, no cell moves, and 17 nets change, on M1 to M4 only. The
RTL, bench and model changes are patches in ``eco/``, which make applies to a
copy in ``build/eco/src/``.

Figures are from r20 (commit e7a6913) unless a row names another run. Run r23
(commit 210fb56) rebuilt the grade byte for byte, with the same DEF files and
ECO'd netlist, and signed it off again with the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks; 28 with ``--release``
   * - top sign-off, the ECO'd top
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
   * - top sign-off, release 1.1's top, rebuilt
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; 30 with ``--release``
   * - the ECO's cells added, removed, resized and moved, and nets rerouted
     - at most 3, 2, 0 and 0, and 17
     - 3, 2, 0 and 0, and 17; ports, pins, outline, clock tree, placement and
       the layers from V4 up held to release 1.1
   * - ECO'd netlist against the patched RTL
     - equal
     - equal register by register (sign-off equiv and rtl); the project's
       proof from reset passes
   * - core clock, top, extracted, every mode
     - 0.952 ns
     - setup +57.8 ps (slow), hold +1.8 ps (fast)
   * - core clock, tile, extracted
     - 0.952 ns
     - setup +32.3 ps (slow), hold +8.6 ps (fast)
   * - flat timing across both levels
     - met in every mode at both corners
     - setup +25.4 ps (func, slow), hold +2.3 ps (fast)
   * - tile input hold budget, from the top
     - 0 ps after the mean clock arrival
     - earliest tile input 16.2 ps after the mean (``scan_in``), 80.5 ps for
       the broadcast
   * - core insertion and skew through the hierarchy
     - at most 600 ps and 100 ps
     - 422.8 ps and 54.9 ps at the slow corner
   * - banks' scheduled clock
     - 60 ps ahead of the registers at the slow corner
     - 43.1 to 55.2 ps ahead of the mean of all registers
   * - hold cells at the top
     - no delay cells at the bank inputs
     - 825 in all (11,647 in r07, df3cc8d); after the tree no bank input is
       under the hold margin (r09, 6180b45)
   * - static IR drop, top, at the workload's power
     - 1.8% (2.25% at 1.25 x)
     - 1.64% (VDD) and 1.58% (VSS) with every bank at 5.78 mW; 2.06% and
       1.98% at 1.25 x (``doc/ir/top_ir.rst``)
   * - static IR drop at each tile position, the top's and the tile's, at
       1.25 x
     - 3%
     - at most 0.81% (VDD) and 1.07% (VSS)
   * - static IR drop, tile, at 1.25 x the workload's power
     - 0.75% of the 3%
     - 0.39% (VDD) and 0.41% (VSS) (``doc/ir/tile_ir.rst``)
   * - power at the workload, top
     - none set
     - 121.6 mW: banks 92.5, tiles 26.1, the top's own cells 3.0 (r10 at
       0573ede, r20)
   * - bin tests per tile per 1000 core cycles
     - at least 950
     - 1000
   * - primitives per 1000 core cycles, small primitives
     - at least 950
     - 1000, also at queue depth 4 (bench ``small``, r06 at 7d583ab, r20)
   * - the same, every write response 50 fabric cycles after its burst
     - at least 950
     - 1000 (963 at 58 cycles, 905 at 60; r19, 5cbc7d9 to e2374dc)
   * - tile clock insertion and skew
     - 230 ps and 35 ps of the 600 ps and 100 ps
     - 173 ps and 14.2 ps at the slow corner (r05, 339298b)
   * - tile cells
     - about 24,000 planned
     - 14,699 at synthesis
   * - top cells
     - about 17,000 planned
     - 23,693 at synthesis; 23,700 for release 1.2's patched RTL
   * - outline
     - about 1.6:1, at most 76,906 um2 (top) and 4,790 um2 (tile)
     - 350.784 x 219.240 um, 1.600:1; tile 69.264 x 69.152 um
   * - channels between tiles
     - at most 12 um
     - 8.064 um
   * - tile utilization
     - 58%
     - 58.1% at floorplan (r02, 66eca05)
   * - SLVT share
     - at most 28% at each level
     - 0% at both levels
   * - scan chains
     - 8 per tile and 12 at the top, within 10%
     - 493 to 494 flops (tile), 658 to 660 (top)

Closed at release 1.2: every sign-off check of the tile, of release 1.1's top
and of the ECO'd top, among them timing in func, shift and mbist at the slow,
typical and fast corners, the clocks, slew and capacitance, routing, DRC, LVS,
the grid, power, the static IR drop, the record and, for the ECO, the
equivalence with the patched RTL and the frozen check against release 1.1. The
ECO's own proof and the mutants of its changed line pass, as do the project's
own checks on the built layouts (flat timing across both levels, the IR maps
at 1.25 times peak with the combined drop at every tile position, and the grid
tables). ``make check-views`` holds the hand-off views of both levels to the
routed layouts.

Left open at release 1.2:

* The output rate is held for write responses within 50 fabric cycles of a
  burst's last beat, with little margin: 963 primitives per 1000 core cycles
  at 58 cycles and 905 at 60 (r19, commits 5cbc7d9 to e2374dc). Release 1.1
  held it to about 112. A limit of 16 bursts in the AXI master would restore
  that and is left as a larger change.
* The project's proof of the ECO'd top covers the states that follow a reset.
  A proof with registers paired one to one stops on 15 dead registers of the
  RTL, for release 1.1's netlist too, so the comparison of every register's
  next state from every value rests on the sign-off's equiv and rtl checks.
* The top's hold slack at the fast corner is +1.8 ps, on a scan link inside
  the CDC FIFO.
* The static drop is signed off with each bank at the kit view's 5.78 mW,
  above the 2 mW that the requirements assume, and no run has analysed the
  drop in the shift or mbist modes. The layout hold margin at the top's inputs
  is a fixed 15 ps against a measured offset of about 13 ps.
* The cell counts stay far from the plan's estimates, which the specification
  records.

Release 1.3: the 1.15 GHz grade
-------------------------------

Release 1.3 (commit 210fb56, run r23) holds both grades. The 1.05 GHz grade is
release 1.2. The 1.15 GHz grade (``signoff/vsb_tile_1150.toml``,
``signoff/vsb_top_1150.toml``) is a new implementation of both levels from
release 1.2's sources at a core period of 0.869 ns, built under ``build/1150/``
by ``make GRADE=1150``. It is a drop-in for the same GPU floorplan, because the
outlines, pins, pin order, tile and bank placements and bump map are the
1.05 GHz grade's. Its speed comes from synthesis at the grade's period with
SLVT cells, placement, the clock tree and repair, with no RTL change. The
fabric clock stays at 800 MHz, and the grade states a write response bound of
44 fabric cycles where the 1.05 GHz grade states 50. The grade adds one bench
run in ``grade/bench.patch``, applied after the ECO's patches to its own copy
in ``build/1150/src/`` (r21, commit dc2beaf). The grade's layout was closed in
r22 (commit dc2beaf).

The first ``make signoff`` of r23 built both grades from the clean checkout,
but its sign-off of the ECO'd top was killed when the machine ran out of
memory, because the grade's ``--release`` runs had been started beside it. A
second call in the same checkout, with every build up to date, ran the
sign-off command and the project's own checks again on those layouts and
passed in one piece: SIGNOFF PASS on all five configurations and 29 of 29
steps. The grade's two configurations also gave SIGNOFF PASS with
``--release``, and ``signoff/pending`` listed no open item.

The grade's targets are the specification's at a core period of 0.869 ns,
with the static drop shared as 2.4% for the top and 0.6% for the tile at 1.25
times peak power. Figures are from r23 (commit 210fb56) unless a row names
another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks; 29 with ``--release``
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
   * - drop-in for the 1.05 GHz grade
     - outline, pins, pin order, tile and bank placements unchanged
     - ports, pins, pin order and outline of both levels unchanged (sign-off
       frozen check); 24 of 24 tiles and banks in release 1.2's places
       (floorplan check)
   * - core clock, top, extracted, every mode
     - 0.869 ns
     - setup +23.8 ps (slow, ``prim_data`` into the stream input), hold
       +2.5 ps (fast, a scan link in the CDC FIFO)
   * - core clock, tile, extracted
     - 0.869 ns; 439 ps inside for the broadcast and control ports, 539 ps
       for the bank ports
     - setup +27.6 ps (slow, the coverage stage's edge compare), hold +9.0 ps
       (fast)
   * - flat timing across both levels
     - met in every mode at both corners
     - setup +17.7 ps (func and mbist, slow), hold +3.1 ps (fast)
   * - tile input hold budget, from the top
     - 0 ps after the mean clock arrival
     - earliest tile input 16.2 ps after the mean (``scan_in``)
   * - core insertion and skew through the hierarchy
     - at most 600 ps and 100 ps
     - 413.0 ps (445.1 ps late) and 65.8 ps at the slow corner
   * - banks' scheduled clock
     - 30 to 100 ps ahead of the registers' mean
     - 46.5 to 84.4 ps ahead
   * - static IR drop, top, at the workload's power
     - 1.92% (2.4% at 1.25 x)
     - 1.79% (VDD) and 1.73% (VSS); 2.24% and 2.17% at 1.25 x
       (``doc/ir_1150/top_ir.rst``)
   * - static IR drop at each tile position, the top's and the tile's, at
       1.25 x
     - 3%
     - at most 1.07% (VDD) and 1.17% (VSS)
   * - static IR drop, tile, at the workload's power
     - 0.48% (0.6% at 1.25 x)
     - 0.478% (VDD) and 0.352% (VSS); 0.598% and 0.439% at 1.25 x
       (``doc/ir_1150/tile_ir.rst``)
   * - power at the workload, top
     - none set
     - 133.6 mW: banks 101.0, tiles 29.3, the top's own cells 3.3
   * - bin tests per tile per 1000 core cycles
     - at least 950
     - 1000
   * - primitives per 1000 core cycles, small primitives
     - at least 950
     - 1000
   * - the same, every write response 50 fabric cycles after its burst
     - at least 950
     - 983 (957 over a long run, r21 at dc2beaf)
   * - the same, records starting anywhere in a line, every response 44
       fabric cycles after its burst
     - at least 950
     - 978 (913 at 50 cycles, which must fail; r21 at dc2beaf, r23)
   * - tile utilization, placed
     - 58% within 3%
     - 60.5%
   * - SLVT share
     - at most 28% at each level
     - 14.6% (tile) and 1.4% (top), routed
   * - scan chains
     - 8 per tile and 12 at the top, within 10%
     - 493 to 494 flops (tile), 657 to 659 (top); every chain shifts

Closed at release 1.3 for the 1.15 GHz grade: every sign-off check of both
levels, among them the bench with the grade's added run at 0.869 ns, mutants,
gate simulation, equivalence, timing in every mode at three corners, the drop
at the grade's split, the frozen check against the 1.05 GHz layouts and the
goals, and ``signoff run --release`` on both. The project's own checks pass as
for the 1.05 GHz grade, with the IR maps at the grade's shares
(``doc/ir_1150/``, ``doc/grid_1150.rst``). ``make GRADE=1150 check-views``
holds the grade's hand-off views in ``build/1150/handoff/`` to its routed
layouts.

Left open at release 1.3, besides the items of release 1.2:

* The tile's static drop is 0.478% on VDD against 0.48%, at a cluster of clock
  root buffers (three BUFx16f and four BUFx12f within about 3 um) near the
  tile's clock pin. It passes with no margin to speak of.
* The rate at a response delay of 44 fabric cycles holds with about three
  cycles of margin (957 at 46, 947 at 47, r21, commit dc2beaf), and the
  expression 8 L / (L + d + 3) undercounts the time that a burst holds its
  place by two to three fabric cycles. The small run's 983 at 50 cycles is a
  short-run figure, and 957 the long-run one. At 1.05 GHz, records that
  start in the last three beats of a line keep 1000 at 50 cycles (r21,
  dc2beaf).
* The top's hold slack at the fast corner is +2.5 ps, on a scan link inside
  the CDC FIFO.
* The static drop is signed off with each bank at the kit view's 6.31 mW.

Release 1.3's layout of the 1.15 GHz grade is superseded by release 1.4's. It
stays buildable from commit 210fb56.

Release 1.4: spare cells in the 1.15 GHz grade
----------------------------------------------

Release 1.4 (commit 01acc26, run r26) lays out the 1.15 GHz grade again
from the same sources, with spare cells in the base layers of both levels, so
that a later fix can be made in metal and vias alone. No function changes. The
1.05 GHz grade stays release 1.2, without spares. Run r26 rebuilt it byte for
byte: the DEF files and netlists of its tile, release 1.1's top and the ECO'd
top equal those of a build of release 1.3's commit 210fb56, and its GDS files
differ only in their date records. Its three configurations gave SIGNOFF PASS
with ``--release``.

A spare island holds 14 RVT cells in two adjacent rows (1.604 um2): two scan
flops of the design's own type, two NAND2, two NOR2, one AOI22, one OAI22, one
XOR2, one XNOR2, two inverters and one tie cell of each polarity. Every gate
input is tied and every gate output is left open. The flops have D tied low,
are clocked from an ungated net of their island's domain and are stitched
into the scan chains by location. The tile has eight islands on a regular grid
clear of its clock pin. The top has sixteen: four at the input and stream
input, four along the spine, four at the compressor and writer, and four at
the CDC FIFO's read side and the AXI master, which are on ``fabric_clk``.
Every spare cell is fixed in place once legalized.

The tile's layout also gives its static drop a margin under its share, at most
0.456% at the workload on each rail (5% under 0.48%), where release 1.3's
tile read 0.478% at its clock root buffers. The tree stage of the grade now
keeps 25 sites free on either side of the root buffer of the clock and of each
gated tree, and the grid is unchanged (r25). The maps before and after are in
``doc/ir_1150/release_1.3/`` and ``doc/ir_1150/``.

.. list-table::
   :header-rows: 1

   * - figure, 1.15 GHz grade
     - release 1.3 (r23, 210fb56)
     - release 1.4 (r26, 01acc26)
   * - tile sign-off
     - SIGNOFF PASS, 28 checks; 29 with ``--release``
     - SIGNOFF PASS with ``--release``, 29 checks
   * - top sign-off
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - SIGNOFF PASS with ``--release``, 31 checks
   * - static IR drop, tile, at the workload, VDD and VSS
     - 0.478% and 0.352%
     - 0.293% and 0.291%
   * - tile utilization, placed
     - 60.5%
     - 60.8%
   * - setup and hold, tile
     - +27.6 ps and +9.0 ps
     - +18.5 ps and +6.5 ps
   * - setup and hold, top
     - +23.8 ps and +2.5 ps
     - +22.3 ps and +6.3 ps
   * - core insertion and skew through the hierarchy
     - 413.0 ps and 65.8 ps
     - 433.7 ps and 53.8 ps
   * - scan chains, flops per chain, tile and top
     - 493 to 494, 657 to 659
     - 495 to 496, 660 to 662
   * - spare islands, floorplan check
     - no spares
     - 8 and 16 islands of 14 cells, at most 1.5 um and 1.1 um from their
       points, every input tied, every flop on a chain and its clock

The spare-cell tables of both levels (instance, cell, island, location,
clock and chain) are part of the grade's hand-off, generated from the routed
layouts and held to them by ``make GRADE=1150 check-views``. CI runs the two
grades' steps side by side, each in its own log, with the spare checks and
their bad inputs: 33 of 33 steps in 970 s on a clean checkout of commit
07cd106, against about 30 minutes in release 1.3. The sign-off command now
refuses to write its record in a release run, so ``make signoff`` runs every
configuration with ``--release`` alone and ``make record`` writes
``runs/signoff.csv`` beforehand (r26).

Release 1.4 leaves open the items of releases 1.2 and 1.3 that it does not
close, and one more. The later fix that the spares are sized for raises the
AXI master's limit of bursts in flight from 8 to 16. At 1.15 GHz that limit
holds the rate for a response delay of about 99 fabric cycles when a record
starts in a line's last three beats and 108 when it starts on a 64-byte
boundary, not release 1.1's 112, which was a 1.05 GHz figure with 16-beat
bursts. These figures are computed only (R25 of the design review), and no
run covers them until the later fix's late-start run at 0.869 ns at the bound
that it states.

Release 1.5: 16 bursts waiting at 1.15 GHz
------------------------------------------

Release 1.5 (commit 5fcd4ec, run r28) makes the first fix in metal on the
1.15 GHz grade's tapeout base. The AXI master of release 1.4 took a write
address only while fewer than 8 bursts waited for their responses, so the
grade held its rate on small primitives only while each response came within
44 fabric cycles of its burst's last beat. The fix gives the count of waiting
bursts a fifth bit and takes an address while that count is below 16, and the
grade's bound becomes 90 fabric cycles (112.5 ns). The interconnect must
accept 16 outstanding writes of ID 0. The length queue stays at 8 entries,
because the CDC FIFO's 8 header slots already bound the bursts whose beats are
still to be fetched. The RTL and bench changes are patches in ``eco/``
(``bursts16_rtl.patch`` and ``bursts16_bench.patch``) that make applies to a
copy after the grade's own, and the 1.05 GHz grade keeps 8 bursts and 50
cycles.

The fix is a scripted stage on release 1.4's routed top of the grade, which
make rebuilds as its start (``flow/top/eco_outstanding.tcl``, r27). It finds
the count's registers, the take, the response handshake, the reset and the
fabric islands by query, and builds the fifth bit from one spare flop and 12
spare gates of the two islands nearest the count. No cell is added, removed,
resized or moved, and the fill stays. The 27 nets whose pins change are routed
on M1 to M4 with V1 to V3, and the sign-off's frozen check holds every layer
from V4 to M9, the base layers, the clock tree, the pins and the outline. The
sign-off configuration is ``vsb_top_1150-eco``, and release 1.4's top keeps
its own.

.. list-table::
   :header-rows: 1

   * - figure, 1.15 GHz grade's top
     - release 1.4 (r26, 01acc26)
     - release 1.5 (r28, 5fcd4ec)
   * - bursts waiting for responses, at most
     - 8
     - 16
   * - rate with responses 44 and 90 fabric cycles late, late starts
     - 978, and 548 at 90 under release 1.5's bench (r27)
     - 1000 and 1000
   * - setup and hold, top
     - +22.3 ps and +6.3 ps
     - +22.3 ps and +6.3 ps
   * - ``axi_awready`` and ``axi_bvalid`` into the count's fifth bit
     - no such path
     - +335.9 ps and +310.1 ps
   * - the take's worst load
     - +178.4 ps
     - +161.9 ps
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 27
   * - masks changed
     -
     - M1 to M4 and V1 to V3
   * - spare cells left at the AXI master
     - 8 flops and 40 gates
     - 7 flops and 28 gates

Release 1.5 closes R25 of the design review, whose figures the 90-cycle run
now covers, and adds rows R26 to R30. It leaves open the items of the earlier
releases that it does not close, and one more: a mutant of the changed lines
that no run can catch (``signoff/pending``).

Release 1.6: the 1.15 GHz tile laid out again for power
-------------------------------------------------------

Release 1.6 (commit 75ac31f, run r33) gives back the power that release 1.4's
spare cells cost the 1.15 GHz grade's tile, and keeps release 1.5's top of the
grade exactly as built. The tile's new layout is a new mask set inside the
eight tile areas, with release 1.4's outline, pins, pin order, obstructions,
grid, spare island points, chains, port cells and clock root, so its abstract
and the top's routing over it are unchanged. The RTL, the netlist of
synthesis and the bench are unchanged, and release 1.5's 16 bursts and
90-cycle bound stand.

The cause was the tree (r29): the 16 spare flops split the tree builder's
clusters, and the builder clusters the other sinks by their slack, so release
1.4's tile had 296 clock buffers against release 1.3's 146. Release 1.6's
tree clusters by place, up to 48 sinks within 80 um, with the spare flops
joined after it on the nearest ungated leaf, and its clock is driven for the
top's own slew at the tile's clock pin. The tile is constrained at each pin
from release 1.5's flat timing with 3 ps kept back, in place of the shares of
400 and 300 ps, and a scripted stage swaps SLVT cells of the routed tile to
LVT and RVT down to +10 ps of setup, with no clock cell swapped (r30, r31).

.. list-table::
   :header-rows: 1

   * - figure, 1.15 GHz grade
     - release 1.4 and 1.5 (r28)
     - release 1.6 (r33)
   * - tile power at the workload; leakage
     - 4.018 mW; 0.216 mW
     - 3.555 mW; 0.136 mW
   * - tile clock buffers; clock power
     - 296; 1.242 mW
     - 155; 0.881 mW
   * - top power at the workload
     - 136.5 mW
     - 132.8 mW
   * - tile setup and hold
     - +18.5 ps and +6.5 ps
     - +14.8 ps and +5.6 ps
   * - flat timing, setup and hold
     - +12.0 ps and +6.1 ps
     - +10.9 ps and +6.1 ps
   * - tile SLVT share; tile drop, VDD and VSS
     - 12.5%; 0.293% and 0.291%
     - 5.5%; 0.298% and 0.362%

Release 1.6's top is not signed off: the sign-off's frozen check cannot judge
a top whose DEF equals its start byte for byte, and its goals on cells and
nets changed have no figure. Both stand in ``signoff/pending`` as items of the
command, and an own check holds the top's files to release 1.5's. The placed
tile's utilization of 61.05%, 0.05 points over the floorplan's band, is open
too. Release 1.6 adds rows R31 and R32 to the design review and closes release
1.4's open items of the tile's tree and of its root padding along a row only.


Release 1.7: write data ahead of its address, and clocked reset copies
-----------------------------------------------------------------------

Release 1.7 (commit 9f0f270, run r36) mends two faults of the RTL in
both grades and lays each grade's top out again. The AXI master fetched no beat
of a burst before its address was accepted, so a slave that asserts
``axi_awready`` only together with ``axi_wvalid``, as AXI4 allows, and the
binner each waited for the other. It now writes a burst's length into its
queue when it takes the header and offers the data before, with or after the
address, in address order, and a burst is sent once its address and its last
beat are both accepted. The CDC FIFO's pointers that a reset of one side alone
keeps took their next value from the reset synchroniser's output, which falls
between edges, so an assertion inside a register's window could split them.
The top now registers each synchroniser's output twice, the FIFO and the
master take their reset from these copies, and the asynchronous gate stays on
the AXI valid and ready outputs only. The FIFO commits a burst two fabric
edges after it completes and drops the commit if the reset was asserted at
that edge, so such a burst is issued again in full.

The RTL and bench changes are patches in ``eco/`` (``reset_order_rtl.patch``,
``reset_order_bench.patch`` and, for the 1.15 GHz grade's release 1.5 bench,
``reset_order_bench_1150.patch``) that make applies after each grade's own.
Both tops are new runs of the existing flow, the 1.05 GHz top on release
1.1's tile and the 1.15 GHz top on release 1.6's, with the outline, pins,
grid and block places of the earlier releases. Release 1.2's ECO, release
1.5's fix in metal and release 1.6's top with the new tile leave the build;
their stages and configurations stay in the tree and run at commit 75ac31f.
The bench's ``axi`` run starts with the fault's input under a slave that waits
for write data, and its ``fabric_reset`` run ends with a fabric reset while a
burst's data waits for its address, and the new reset check
(``scripts/check_reset_cones.py``) fails release 1.2's and release 1.5's
synthesized tops on all six kept pointers (r34).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.05 GHz, release 1.2
     - 1.05 GHz, release 1.7
     - 1.15 GHz, release 1.6
     - 1.15 GHz, release 1.7
   * - top setup and hold
     - +57.8 ps and +1.8 ps
     - +30.3 ps and +5.3 ps
     - +19.1 ps and +6.3 ps
     - +23.4 ps and +5.4 ps
   * - flat timing, setup and hold
     - +25.4 ps and +2.3 ps
     - +21.7 ps and +5.7 ps
     - +10.9 ps and +6.1 ps
     - +10.9 ps and +6.0 ps
   * - top power at the workload
     - 121.6 mW
     - 121.6 mW
     - 132.8 mW
     - 132.8 mW
   * - static IR drop, VDD and VSS
     - 1.64% and 1.58%
     - 1.64% and 1.58%
     - 1.80% and 1.73%
     - 1.79% and 1.72%
   * - cells at the top's synthesis
     - 23,700
     - 23,705
     - 23,721
     - 23,777
   * - first ``axi_awvalid`` after a fabric reset
     - third fabric edge after the port's release
     - fifth
     - third
     - fifth

The throughput goals now hold one bin test and one primitive a core cycle,
1000 per 1000 cycles, as the requirements ask; every figure was already 1000.
Release 1.7 adds rows R33 and R34 to the design review. Open: the 1.05 GHz
top's bank clocks, three of which sit 13.3 to 20.9 ps ahead of the registers'
mean against the own check's window of 30 ps, with setup and hold met at every
bank pin; release 1.6's tile's placed utilization; and release 1.5's mutant
that no run can catch (``signoff/pending``).
