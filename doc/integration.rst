Integration notes for the visibility-stream binner
==================================================

The binner is delivered as one hardened block, ``vsb_top``, which holds eight
placements of the hardened tile ``vsb_tile`` and sixteen SRAM macros. It takes
the primitive stream from the setup unit on its west edge and writes its
output through an AXI4 write master on its east edge. The ports and their
protocols are given in *Interface of the visibility-stream binner*, and the
design and its budgets in *Specification of the visibility-stream binner*.
These notes give what the chip needs to place, clock, power, time and test the
block. Each figure names the run that measured it, and the runs are recorded
in ``runs/``.

The block comes in two speed grades, with core clocks of 1.05 GHz and
1.15 GHz, and one grade can take the other's place in the chip's floorplan.
These notes describe the 1.05 GHz grade, which is release 1.2, and
`Speed grade at 1.15 GHz`_ gives what differs in the other.

Outline and orientation
-----------------------

The block is a rectangle of 350.784 x 219.240 um (1.600:1, run r18), whose
origin is its southwest corner. It is placed as drawn, in orientation R0,
because the bump array is anchored at its southwest corner by the package
drawing, the setup unit abuts its west edge and the clock enters at its
southwest corner. The block routes signals on M1 to M7 and carries power on M8
and M9 over its whole outline, so no chip wire may cross it.

Inside, the tiles stand in two rows of four about a horizontal spine. The
south row holds tiles 0 to 3 in orientation R0 and the north row tiles 4 to 7
in MX, so that each tile's spine edge faces the spine, which holds the top
logic and the sixteen macros.

Pins
----

Every signal pin stands on the block's edge. Pins on the west and east edges
use M4 and M6, and pins on the north and south edges use M5. The edges,
layers and positions below are read from the routed top of run r18 (commit
7fddc5e). Positions are in um from the block's origin, along the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - position along the edge
     - clock
   * - ``core_clk``, ``core_rst_n``
     - west
     - M4, M6
     - y 5.9 to 6.0
     -
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``,
       ``mbist_mode``, ``mbist_done``, ``mbist_fail``
     - west
     - M4, M6
     - y 80.6 to 87.6
     - ``core_clk``, except chain 11 on ``fabric_clk``
   * - ``prim_valid``, ``prim_ready``, ``prim_data``
     - west
     - M4, M6
     - y 87.7 to 138.6
     - ``core_clk``
   * - ``fabric_clk``, ``fabric_rst_n``
     - east
     - M4, M6
     - y 84.6
     -
   * - ``axi_*``, ``status_*``
     - east
     - M4, M6
     - y 84.7 to 138.6
     - ``fabric_clk``
   * - ``tile_scan_in``, ``tile_scan_out`` of tiles 0 to 3
     - south
     - M5
     - x 15.5 to 308.0, in front of each tile
     - ``core_clk``
   * - ``tile_scan_in``, ``tile_scan_out`` of tiles 4 to 7
     - north
     - M5
     - x 15.5 to 308.0, in front of each tile
     - ``core_clk``

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's tree must therefore deliver the
setup unit's and the NoC's clocks at that arrival, which the timing views give
as the latency to the port registers. The outside delays below are the
minimum and maximum of input and output delay. Setup holds at the slow corner
(SS, 0.63 V, 100 C) and hold at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - ports
     - func and mbist
     - shift (10 ns clocks)
     - driver
     - load
   * - ``prim_*``
     - 0 to 380 ps on ``core_clk``
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``axi_*``
     - 0 to 625 ps on ``fabric_clk``
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - ``status_*``, ``fabric_rst_n``, ``scan_in[11]``, ``scan_out[11]``
     - 0 to 380 ps on ``fabric_clk``
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - every other port
     - 0 to 380 ps on ``core_clk``
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF

The reset ports are asynchronous. Each reaches only the clear pins of its
reset synchroniser, within one core period (0.952 ns), and their removal is
not timed. ``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``
are the only outputs that pass through a gate after their register. The gate
is their domain's reset, so they fall as soon as the reset is asserted.

Clocks
------

``core_clk`` enters at the southwest corner from the GPU's clock spine. The
block's tree runs north along the west margin to the spine and along the spine
to the eight tile clock pins, the sixteen macros and the spine's registers.
The limits are at most 600 ps of insertion from ``core_clk`` to any register
and at most 100 ps of skew through both levels, to match the other front-end
blocks. The timing views give the latency of the built tree at each corner.

``fabric_clk`` enters on the east edge and clocks only the AXI side. It is
asynchronous to ``core_clk`` in func and mbist, and the block needs no
relation between the two. In shift both clocks run at 100 MHz in phase. The
period and uncertainty of each clock in each mode are given in the
specification's section Clocks and modes.

The banks are clocked ahead of the registers that write them (the tiles'
port registers and the BIST collars), so that the macros' 50 ps hold is met
without hold buffers on the bank inputs. Each bank takes its clock through a
buffer of its own from the point of the core tree whose arrival is nearest
its target. The offset costs setup slack on the write paths into the banks and
adds to it on the read paths out of them. It lies wholly inside the block, and
the timing views include it.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - measured
     - run
   * - core insertion through both levels
     - 600 ps
     - at most 422.8 ps
     - r18 (commit 7fddc5e)
   * - core skew through both levels
     - 100 ps
     - 54.9 ps
     - r18 (commit 7fddc5e)
   * - insertion inside the tile
     - 230 ps
     - 173 ps
     - r05
   * - bank clock ahead of the mean arrival at the registers
     - 60 ps at the slow corner, by design
     - 43.1 to 55.2 ps
     - r18 (commit 7fddc5e)

Resets and power-up
-------------------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released on its own clock through a two-flop synchroniser,
so the chip needs no synchronous release of its own. Every other flop resets
synchronously and therefore needs its clock to run during reset. The outcome
of each reset alone is given in the interface specification's section Resets.

At power-up:

1. Start both clocks.
2. Assert both resets together, with ``test_mode`` low and ``mbist_mode``
   set for the mode that follows, for at least four cycles of each clock, as
   the interface specification's section Resets requires.
3. Release the resets in either order. The logic leaves reset two clock
   edges after its port is released, when ``prim_ready`` can rise. The
   clock-crossing FIFO and the AXI master leave it two edges later, and the
   master can issue from its fourth fabric cycle after its synchroniser's
   output rises.

A fabric reset alone abandons the burst in flight and issues it again in full,
so it must also reset the AXI port that the binner writes to. That port must
not return a response for a burst issued before the reset, and must drop any
write data that it took ahead of an address.

``mbist_mode`` changes only while both resets are asserted, and ``test_mode``
only outside functional use.

Write responses
---------------

The binner writes each record in INCR bursts of 1 to 8 beats that never cross
a 128-byte boundary, and keeps at most 8 bursts waiting for their responses,
as the interface specification's section Bursts gives. Its output keeps pace
with one primitive a core cycle on batches of small primitives while the port
that it writes to returns each response within 50 fabric cycles of the burst's
last beat. The specification's section Output rate derives the bound from
the limit of 8 bursts: about 54 cycles where the records start on 64-byte
boundaries and about 50 where they start elsewhere in a line. At the
1.15 GHz grade's core clock a batch lasts 44.5 fabric cycles and the two
figures fall to about 49 and 45, so that grade holds at least 950 primitives
per 1000 core cycles for responses within 44 fabric cycles. That bound has
one cycle of margin by the specification's expression, which gives full rate
up to 45.0 cycles for records that start in a line's last three beats, and
about two by the bench, whose rate stays at 950 or more up to 46 cycles
(957 at 46 and 947 at 47, run r21). A slower response holds the output back,
and ``prim_ready`` then stalls the setup unit. With responses 80 cycles after
the last beat, such batches pass at about 720 primitives per 1000 core cycles
in the 1.05 GHz grade.

From release 1.5 the 1.15 GHz grade keeps up to 16 bursts waiting for their
responses and holds the same rate while each response comes within 90 fabric
cycles (112.5 ns) of its burst's last beat. Every burst has ID 0, so the port
that it writes to must then accept 16 outstanding writes of ID 0. The
1.05 GHz grade keeps 8 bursts and its bound of 50 cycles.

Release 1.1, whose bursts held up to 16 beats, kept pace for responses up to
about 112 fabric cycles after the last beat.

Power
-----

Bumps lie on a 50 um grid anchored at the block's southwest corner, with
centres at (25 + 50 i, 25 + 50 j) um. Bump columns alternate between the
rails, VDD where i is even and VSS where it is odd. Each bump is a 16 um
square pad on M9, above M9 straps of its own net, and only pads that lie
wholly on the outline are used. The bump map with its count of each rail, the
grid's layers, widths, pitches and vias at both levels, and the joints between
the tiles' M6 stripes and the top's M7 straps in all eight placements are
given in *Power grid as built*, which is generated from the layouts. The
sign-off feed points of a rail are the points of its M9 straps under its
pads.

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - run
   * - func, workload activity, slow corner, as the sign-off counts it
     - 121.6 mW: banks 92.5 mW (5.78 mW each), tiles 26.1 mW, the top's own
       cells 3.0 mW
     - r18 (commit 7fddc5e)
   * - func, with each bank at the requirements' 2 mW
     - about 61 mW, the same with the banks' placeholder clock energy left
       out
     - r10
   * - mbist
     - not analysed
     -
   * - shift
     - not analysed
     -

Static IR drop is at most 3% per rail at 1.25 times the peak workload's power,
shared as 2.25% for the top grid and 0.75% for the tile grid. *IR map of the
tile* and *IR map of the top* give each level's drop from the closing run r18,
and the top's map gives the sum of the top's and the tile's drop at each of the
eight tile positions, at most 0.81% on VDD and 1.07% on VSS at 1.25 times peak
power. The tile's own drop is 0.39% and 0.41%. The top's worst drop, at the
depth banks, is 2.06% on VDD and 1.98% on VSS at 1.25 times peak, with every
bank counted at the kit SRAM view's 5.78 mW, 2.9 times the 2 mW that the
requirements assume for a macro.

Test
----

The block has three timing modes, func, shift and mbist, set by ``test_mode``,
``scan_en`` and ``mbist_mode`` as the specification's section Clocks and modes
gives.

Scan
~~~~

The block is fully scanned. The top has 12 chains on ``scan_in`` and
``scan_out``, of 658 to 660 flops (run r18). Chain 11 begins and ends among
the fabric flops, and where a chain passes from one clock domain to the other
it does so through a ``DLLx1`` lockup latch. Each tile has 8 chains of 493 or 494 flops (run r02)
on ``tile_scan_in`` and ``tile_scan_out``, where chain 8t + c is chain c of
tile t. Each ASAP7 scan flop has an inverting output, so the data inverts at
every stage, and the chain order and polarity come from each level's netlist.

To shift, hold ``test_mode`` and ``scan_en`` high and clock both clocks at
100 MHz in phase. The longest chain shifts in 662 x 10 ns = 6.62 us.
``test_mode`` bypasses the reset synchronisers, so the reset ports drive the
resets directly and must be held high while shifting. Every clock gate passes
the clock while ``scan_en`` is high. To capture, take ``scan_en`` low with
``test_mode`` still high. Pulse one clock domain at a time in capture, because
the paths that cross between the domains are not timed for hold against each
other.

The memories are not bypassed. Their inputs follow the scan flops during
shift, so they do not keep their contents, and a pattern that tests the logic
around them writes and then reads them within one capture sequence.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C+ on all sixteen macros at core speed:

1. Assert both resets, set ``mbist_mode`` high and keep ``test_mode`` and
   ``scan_en`` low.
2. Release the core reset with ``core_clk`` running at up to the grade's
   core clock, 1.05 GHz or 1.15 GHz. The input stream stays stalled.
3. Wait for ``mbist_done``, which rises after the number of core cycles that
   the interface specification's section Memory BIST gives, about 2.6 us at
   1.05 GHz and 2.3 us at 1.15 GHz, and stays high until the core reset.
4. Read ``mbist_fail``, which is high if any read did not match. It is sticky
   and never rises later than ``mbist_done``.
5. Assert both resets and take ``mbist_mode`` low before functional use.

Hand-off views
--------------

Each level is delivered with the views below, built by ``make handoff`` into
``build/handoff/vsb_tile/`` and ``build/handoff/vsb_top/``. None of them is
kept in the repository. Every file except the GDS names the run and commit
that made it in a comment line, and ``MANIFEST.txt`` lists every file with
its size and MD5.

From release 1.7 the views of ``vsb_top`` are written from the top laid out
again from the patched sources, and the tile's views are those of the tile
that the top holds (see `Release 1.7 tops`_). The figures in these notes are
from the runs that they name.

.. list-table::
   :header-rows: 1

   * - view
     - what it models
   * - GDS
     - the routed level; the top's holds the tile's GDS at its eight
       placements and the banks as black boxes, since the kit has no layout
       for them
   * - LEF
     - a block the size of the die with the routed pin shapes, the supply
       pins and obstructions over every layer that the level uses
   * - Liberty
     - one timing model a corner (SS at 0.63 V and 100 C, TT at 0.70 V and
       25 C, FF at 0.77 V and 0 C), each written alone from the routed level
   * - netlist
     - Verilog of the routed level with its scan chains, fillers and taps
       included
   * - SPEF
     - one file a corner; the kit has one set of extraction rules, so the
       three are one extraction and differ only in their comment lines
   * - SDC
     - one file a mode (top: func, shift, mbist; tile: func, shift), written
       from the timed database, which names no install path and reads alone

The tile's LEF pins are on M3 and M5, 610 on the spine edge and 16 scan pins on
the outer edge, and its supply pins are its M6 stripes across the whole tile.
The top's pins are on the west, east, north and south edges, and its supply
pins are its whole grid from M1 to M9, the M9 straps under and between the bumps
included.
Every layer that a level uses is blocked over its outline, M1 to M6 for the
tile and M1 to M9 for the top, so a parent routes over a tile only on M7 and
above and cannot route over the top. The abstracts carry no antenna data.

The Liberty views are written from the layout mode of each level's
constraints, in which the scan and memory-test controls are free and no
driving cell is set on the inputs, so an arc is the worst over the functional
and test paths. The top's layout mode holds ``test_mode`` low, so the top's view
leaves out the paths that shift mode opens through the reset synchronisers'
bypass. Each input has setup and hold arcs and each output late and early
clock-to-output arcs; a few outputs also have combinational arcs, such as
``mbist_mode`` to ``prim_ready``. The check arcs include the level's 5% on-chip
variation and the delay arcs do not, so a parent that derates the cell by 5%
gets the level's own figures. The clock pins carry the level's insertion as
minimum and maximum clock tree paths, so a parent must time the cell with a
propagated clock, since an ideal clock removes that insertion from the arcs.
The clock pins also carry a minimum period from the worst internal path. The
views carry no power data. The area attribute is the cell area, not the
outline.

Each mode's SDC gives every port budget against the clock pin of one register
of the level (``-reference_pin``), so it holds only with the level's own
netlist, SPEF and propagated clocks. ``make check-views`` holds each level's
LEF and Liberty to its routed layout and timing: every port on its side, layer
and shape, and an input's setup and hold and an output's clock-to-output at
each corner within 5 ps of the routed level's own timing.

The banks have one typical timing view for every corner, so every figure of the
top that rests on a bank path is an estimate, and the constraints derate the
banks by 10% rather than 5%. Figures of the top that pass through a tile rest
on the tile's abstract and are estimates for the same reason.

Speed grade at 1.15 GHz
-----------------------

The 1.15 GHz grade runs ``core_clk`` at 0.869 ns in func and mbist. It is a
drop-in for the 1.05 GHz grade. Its outline of 350.784 x 219.240 um, its pins
with their edges, layers, shapes and order, its tile placements, its bump map
and its power grid's layers are those of release 1.2, so the chip's
floorplan, bumps and routing to the block need no change. The ports and
their rules are those of the interface specification, whose section Bursts
gives the grade's response bound. The rules in these notes hold for the
grade except the items below, and their measured figures are the 1.05 GHz
grade's.

.. list-table::
   :header-rows: 1

   * - item
     - 1.05 GHz grade
     - 1.15 GHz grade
   * - ``core_clk`` in func and mbist
     - 0.952 ns (1.05 GHz)
     - 0.869 ns (1.15 GHz)
   * - reset ports to their synchronisers
     - within 0.952 ns
     - within 0.869 ns
   * - latest write response after a burst's last beat, for the stated rate
       on small primitives
     - 50 fabric cycles (62.5 ns)
     - 44 fabric cycles (55 ns) up to release 1.4, 90 fabric cycles
       (112.5 ns) from release 1.5
   * - outstanding writes of ID 0 that the port must accept
     - 8
     - 8 up to release 1.4, 16 from release 1.5
   * - static IR drop at 1.25 x peak power, top and tile
     - 2.25% and 0.75%
     - 2.4% and 0.6%
   * - power, func, workload activity, slow corner
     - 121.6 mW (r18)
     - 133.6 mW (r23)
   * - hand-off views
     - ``build/handoff/``
     - ``build/1150/handoff/``, with the spare-cell table
   * - spare cells, from release 1.4
     - none
     - 8 islands in each tile and 16 in the top
   * - sign-off configurations
     - ``vsb_tile``, ``vsb_top``, ``vsb_top-eco``
     - ``vsb_tile_1150``, ``vsb_top_1150``, and ``vsb_top_1150-eco`` from
       release 1.5

``fabric_clk`` stays at 800 MHz and the shift clocks at 100 MHz, and every
port keeps the outside delays, drivers and loads given under `Pins`_. The
insertion and skew limits are the same, and the grade's timing views give its
own tree's latency. The banks draw more power in the grade because the kit's
bank views charge their power at the core clock, and the grade's top grid
takes 2.4% of the 3% to carry it, which leaves 0.6% to the tile grid.

``make GRADE=1150 handoff`` builds the grade's views into
``build/1150/handoff/vsb_tile/`` and ``build/1150/handoff/vsb_top/``, the
same set of views as in `Hand-off views`_. The grade's top views are written
from its own routed top, which holds eight copies of the grade's tile. From
release 1.7 that is the top laid out again with release 1.6's tile (see
`Release 1.7 tops`_).

Spare cells and metal-only fixes
--------------------------------

Release 1.4 of the 1.15 GHz grade holds spare cells in the base layers of
both levels, 8 islands in each tile and 16 in the top, so that a fix to the
grade can be made in metal alone. An island holds two scan flops, ten gates
and a low and a high tie cell. Every gate input is tied, no gate output is
connected, and every spare cell is fixed in place. The islands' cells, names,
places, clocks and ties are given in the specification's section Spare cells
of the 1.15 GHz grade.

The 1.05 GHz grade, release 1.2, has no spare cells, so any change to it
needs new base layers as well as new metal.

A metal-only fix changes the masks of the metal and via layers and no
others. The base layers, which hold the cells and their places, stay as they
are, and so do the cells' own shapes, their M1 pins included. The fix takes
its logic from the spare cells of the level that it changes, in the islands
nearest the change. A fix in the tile changes all eight of its placements.

To use a spare gate, the fix takes the inputs that it needs off the island's
tie nets, connects them to its own nets and connects the gate's output to its
load. An input that the fix does not need stays on its tie.

To use a spare flop, the fix moves its D from the low tie to the fix's logic.
Its clock is already an ungated leaf of the island's clock, so the clock tree
needs no change. A flop that stays on its chain is scanned like the design's
own flops, and its chain keeps its length. To take a flop from its chain, the
SI of the next flop on the chain, which the spare's QN drives, is reconnected
to the net that drives the spare's SI, which bypasses the spare, and the
spare's SI goes to the island's low tie. The chain is then one flop shorter,
and because every stage inverts, the data at its output inverts too. The scan
test patterns must be generated again from the fixed netlist, which gives the
chain order and polarity.

The grade's hand-off holds a table of each level's spare cells, with each
cell's instance, cell, island, location, clock and chain:
``build/1150/handoff/vsb_tile/vsb_tile_spares.rst`` and
``build/1150/handoff/vsb_top/vsb_top_spares.rst``. ``scripts/spare_table.py``
generates them from the routed layouts, and ``make GRADE=1150 check-views``
holds them to those layouts.

The four islands at the AXI master, on ``fabric_clk``, were sized for the
likeliest first fix, which raises the AXI master's limit of bursts waiting
for responses from 8 to 16 (about one flop and 15 to 25 gates by the plan).
At 1.15 GHz a limit of 16 holds the stated rate on small primitives while
each response comes within about 99 fabric cycles of its burst's last beat,
for records that start in a line's last three beats, and within about 108 for
records on 64-byte boundaries. Release 1.1's 112 cycles under
`Write responses`_ was a figure at 1.05 GHz with bursts of up to 16 beats, and
it does not carry over. Release 1.4 changes neither function nor interface,
and its bound stays 44 fabric cycles. The fix is made in release 1.5.

Release 1.5 fix in metal
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 raises the 1.15 GHz grade's limit of bursts waiting for their
responses to 16 by a fix in metal on release 1.4's routed top, and states a
response bound of 90 fabric cycles (112.5 ns). Only the AXI master changes,
and the tiles, banks, power grid, clock tree, pins and cell places are
release 1.4's. The port that the binner writes to must accept 16 outstanding
writes of ID 0. The 1.05 GHz grade is unchanged, with 8 bursts and 50 cycles.
The fix is given in the specification's section Sixteen bursts waiting at
1.15 GHz.

No cell is added, removed, resized or moved, and the fill stays. The masks
that change are those of M1 to M4 and V1 to V3, and the base layers and V4 to
M9 are release 1.4's, as the frozen check of the fix's sign-off,
``vsb_top_1150-eco``, finds (r27).

The fix takes one spare flop and 12 spare gates from two of the top's four
islands on ``fabric_clk``. Every other island of the top and every island of
the tiles is untouched.

.. list-table::
   :header-rows: 1

   * - island
     - taken by the fix
     - left for later fixes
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
     - 2 flops and 10 gates each

The four fabric islands keep 7 flops and 28 gates. The spare flop that the
fix took, ``spare_15_sdfh_0``, stays on its scan chain with its clock and
scan enable, so the chains keep their lengths. Scan patterns must be
generated from release 1.5's netlist. The top's spare-cell table in the
grade's hand-off marks the 13 cells that the fix took.

Release 1.6 tile
----------------

Release 1.6 lays out the 1.15 GHz grade's tile again for power and keeps
release 1.5's top of the grade exactly as built. Release 1.7 keeps this tile
under a new top. It is a new mask set of the
grade inside the eight tile areas only: every layer of the tile changes, and
no layer of the top outside the tiles does. The tile's outline, pins, pin
order, obstructions, power grid and spare island points are release 1.4's,
so its abstract (``vsb_tile.lef``) is unchanged and the top's routing over
and into it stays valid. The top's netlist, DEF and parasitics are release
1.5's files. The interface, the function, release 1.5's limit of 16 bursts
waiting for their responses and its response bound of 90 fabric cycles are
unchanged. The 1.05 GHz grade stays release 1.2.

Each tile draws 3.555 mW at the workload against release 1.4's 4.018 mW,
and the top of the grade 132.8 mW against 136.5 mW, both at the slow corner
with the banks at the kit view's power (r32). The grade's clocks, timing
views and limits are unchanged, and the top's own sign-off reads the new
tile's Liberty views.

The tile's pins keep release 1.4's port cells, with their masters and
places, so each pin's capacitance and each arc's first or last stage is
release 1.4's. The clock pin keeps release 1.4's root cell, a BUFx16f at the
same place. The tile is constrained at every pin from release 1.5's flat
timing with 3 ps kept back (specification, section Power recovery of the
1.15 GHz tile), and flat timing through both levels with the new tile under
the unchanged top is checked in every mode at both corners.

The chains keep eight a tile with the same flops in the same order, because
the tile starts from release 1.4's stitched placement. The netlist differs
from release 1.4's in its buffers, clock tree and threshold-voltage choice,
so scan patterns must be generated from release 1.6's netlists, the tile's
and the top's together. The tile's spare flops keep their chains and now
hang on the ungated leaf with a register nearest to each island, so a fix
that takes one finds it on that leaf's latency.

Release 1.6's views were written by ``make GRADE=1150 power-handoff`` at
commit 75ac31f. From release 1.7 ``make GRADE=1150 handoff`` writes the
grade's views with this tile.

Release 1.7 tops
----------------

Release 1.7 lays out the top of each grade again from its RTL, with two
changes at the AXI master and the clock-crossing FIFO. Write data no longer
waits for its address, so the binner writes to a slave that asserts
``axi_awready`` only together with ``axi_wvalid``. The registers that a reset
of one side alone keeps take their reset from clocked copies of the reset
synchronisers' outputs, so an assertion at any moment leaves the FIFO's
pointers whole. The interface specification's sections Bursts and Resets
give the port-level rules, and the specification's sections AXI master and
Resets the design.

Each grade's top is a new mask set on every layer outside the tiles, base
layers included. The tiles are unchanged: release 1.1's in the 1.05 GHz grade
and release 1.6's in the 1.15 GHz grade. The top's outline, pins, pin order,
tile and bank places, power grid and bump connections are those of release
1.2 and release 1.5, so its abstract is a drop-in. The 1.15 GHz top has its
sixteen spare islands again, placed by the same stage at points found on the
new placement, with all their cells unused.
Release 1.5's limit of 16 bursts waiting in the 1.15 GHz grade and its
response bound of 90 fabric cycles, and the 1.05 GHz grade's 8 bursts and 50
cycles, are unchanged.

The interconnect must accept write data ahead of its address, as AXI4 allows,
for at most one burst at a time, the one whose address waits, and must drop
such data at a fabric reset. After a release the AXI master issues two fabric
cycles later than in release 1.6. Scan patterns must be generated from
release 1.7's netlists, since both tops are synthesized again.

Release 1.2's ECO on release 1.1's top, release 1.5's fix in metal on release
1.4's top and release 1.6's top with the new tile are no longer built. Their
stages (``flow/top/eco_burst.tcl``, ``flow/top/eco_outstanding.tcl``,
``flow/top/power_stream.tcl``) and configurations (``signoff/vsb_top_eco.toml``,
``signoff/vsb_top_1150_eco.toml``, ``signoff/vsb_top_1150_power.toml``) stay
in the tree and run at commit 75ac31f.

