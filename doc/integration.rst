Integration notes for the visibility-stream binner
==================================================

The binner is delivered as one hardened block, ``vsb_top``, which holds eight
placements of the hardened tile ``vsb_tile`` and sixteen SRAM macros. It takes
the primitive stream from the setup unit on its west edge and writes its
output through an AXI4 write master on its east edge. The ports and their
protocols are given in *Interface of the visibility-stream binner*, and the
design and its budgets in *Specification of the visibility-stream binner*.
These notes give what the chip needs to place, clock, power, time and test the
block.

Outline
-------

The block is a rectangle of 350.784 x 219.240 um (1.600:1) whose origin is
its southwest corner. The block routes signals on M1 to M7 and carries power
on M8 and M9 over its whole outline, so no chip wire may cross it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, at the south end
     - ``core_clk``, ``core_rst_n``
   * - west, at the spine
     - ``prim_valid``, ``prim_ready``, ``prim_data``, ``test_mode``,
       ``scan_en``, ``mbist_mode``, ``mbist_done``, ``mbist_fail``,
       ``scan_in``, ``scan_out``
   * - east, at the spine
     - ``axi_*``, ``status_*``, ``fabric_clk``, ``fabric_rst_n``
   * - north and south, in front of each tile
     - ``tile_scan_in``, ``tile_scan_out``

The setup unit abuts the west edge. The NoC's interface is distant, and its
wires to the east edge are counted in the AXI port budget below.

Clocks
------

``core_clk`` enters at the southwest corner from the GPU's clock spine. The
block's insertion delay from ``core_clk`` to its registers is at most 600 ps,
with at most 100 ps of skew through both levels, to match the other front-end
blocks. The timing views give the latency of the built tree at each corner.
The tile's share of the insertion and skew, measured on the routed tile, is
given in the specification's section Clock tree. The figures for the whole
block come with the routed top.

``fabric_clk`` enters on the east edge and clocks only the AXI side. It is
asynchronous to ``core_clk`` in functional use, and the block needs no
relation between the two. The period and uncertainty of each clock in each
mode are given in the specification's section Clocks and modes.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's tree must therefore deliver the
setup unit's and the NoC's clocks at that arrival, which the timing views give
as the latency to the port registers. The figures hold at the slow corner (SS,
0.63 V, 100 C), and hold is also met at the fast corner.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - outside delay, input and output
     - driver
     - load
   * - ``prim_*``
     - func, mbist
     - ``core_clk``
     - 0 to 380 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``axi_*``
     - func, mbist
     - ``fabric_clk``
     - 0 to 625 ps
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - every other port
     - func, mbist
     - its own clock
     - 0 to 380 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - every port
     - shift
     - 10 ns
     - 0 to 4 ns
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF

``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are the
only outputs that pass through a gate after their register. The gate is their
domain's reset, so they fall as soon as the reset is asserted.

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
   set for the mode that follows, for as long as the interface
   specification's section Resets requires.
3. Release the resets in either order. ``prim_ready`` rises at the second
   ``core_clk`` edge after the core reset's release, and the AXI master can
   issue as soon as the fabric reset has passed its synchroniser.

A fabric reset alone abandons the burst in flight and issues it again in full,
so it must also reset the AXI port that the binner writes to. That port must
not return a response for a burst issued before the reset.

``mbist_mode`` changes only while both resets are asserted, and ``test_mode``
only outside functional use.

Power
-----

Bumps lie on a 50 um grid anchored at the block's southwest corner, with
centres at (25 + 50 i, 25 + 50 j) um. Bump columns alternate between the
rails, VDD where i is even and VSS where it is odd. Each bump is a 16 um
square pad on M9, above five M9 straps of its own net. The outline holds seven
columns of four bumps, 16 for VDD and 12 for VSS. The grid's layers, widths
and pitches at both levels, and the feed points that the IR analysis uses, are
given in the specification's section Power grid.

Static IR drop is at most 3% per rail at 1.25 times the peak workload's power,
shared as 2.25% for the top grid and 0.75% for the tile grid. The analysis
assumes 2 mW for each macro. The hand-off carries the IR map of each level at
1.25 times peak power. *IR map of the tile*, generated from the tile's
sign-off run of commit 339298b, gives the drop of each rail against the
tile's share. The top's map comes with the top's sign-off run, which has not
yet been made.

Hand-off views
--------------

Each level is delivered with the views below, built by the Makefile from the
repository. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``vsb_tile``
     - ``vsb_top``
   * - GDS
     - the routed tile
     - the routed top with the tile's GDS merged
   * - LEF
     - abstract with its M6 supply stripes
     - abstract with its supply pins on M9
   * - Liberty
     - one file a corner (slow, typical and fast), each written alone from
       the routed tile with its extracted wires and built clock tree
     - one file a corner (slow, typical and fast), each written alone
   * - netlist
     - Verilog, with scan stitched
     - Verilog, with the tile as a module instance
   * - SPEF
     - one file, extracted from the routed tile
     - one file for the top's own nets, with the tile's read for each
       placement
   * - SDC
     - func and shift
     - func, shift and mbist

The Makefile builds every view of the tile now, and the top's GDS, netlist and
SPEF from its routing stages. The top's LEF and Liberty views are not yet
scripted.

The macros are the kit's ``fakeregfile`` views, which have no layout and a
typical timing view only. The GDS therefore holds no macro layout, and every
figure that rests on the macros' timing is an estimate.

Test
----

The block has three timing modes, func, shift and mbist, set by ``test_mode``,
``scan_en`` and ``mbist_mode`` as the specification's section Clocks and modes
gives.

Scan
~~~~

The block is fully scanned. The top has 12 chains on ``scan_in`` and
``scan_out``, and each tile has 8 chains on ``tile_scan_in`` and
``tile_scan_out``, where chain 8t + c is chain c of tile t. Each ASAP7 scan
flop has an inverting output, so the data inverts at every stage, and the
chain order and polarity come from each level's netlist.

To shift, hold ``test_mode`` and ``scan_en`` high and clock both clocks at
100 MHz in phase. ``test_mode`` bypasses the reset synchronisers, so the reset
ports drive the resets directly and must be held high while shifting. Every
clock gate passes the clock while ``scan_en`` is high. To capture, take
``scan_en`` low with ``test_mode`` still high. Pulse one clock domain at a
time in capture, because the paths that cross between the domains are not
timed for hold against each other.

The memories are not bypassed. Their inputs follow the scan flops during
shift, so they do not keep their contents, and a pattern that tests the logic
around them writes and then reads them within one capture sequence.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C+ on all sixteen macros at core speed:

1. Assert both resets, set ``mbist_mode`` high and keep ``test_mode`` and
   ``scan_en`` low.
2. Release the core reset with ``core_clk`` running at up to 1.05 GHz. The
   input stream stays stalled.
3. Wait for ``mbist_done``, which rises after the number of core cycles that
   the interface specification's section Memory BIST gives, about 2.6 us at
   1.05 GHz.
4. Read ``mbist_fail``. It is high if any read did not match.
5. Assert both resets and take ``mbist_mode`` low before functional use.
