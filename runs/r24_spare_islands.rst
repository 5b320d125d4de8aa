r24: spare islands in the 1.15 GHz grade's layout
=================================================

Both levels of the 1.15 GHz grade were built again with the spare stage
(``flow/tile/spares.tcl``, ``flow/top/spares.tcl``) between global placement
and scan stitching, with ``make GRADE=1150`` and eight threads, from the
working tree that became commit 10cdfa9, and judged at placement. The
1.05 GHz grade was rebuilt with the changed stitching scripts and came out as
before: its DEF files and netlists of the tile, release 1.1's top and the
ECO'd top have the same md5 sums, and their GDS files differ only in the date
records of the library and its structures.

Island points
-------------

The tile's eight points lie on the 4 x 2 grid of its core. None is within
15 um of the clock pin, so none moved. Each island went to the free spot
nearest its point:

.. code-block:: text

   spares: spare_00 at 9.508 17.897 for 9.463 17.820, 0.09 um off, core_clk, fence -
   spares: spare_01 at 27.706 17.897 for 26.230 17.820, 1.48 um off, core_clk, fence -
   spares: spare_05 at 27.706 51.377 for 26.230 51.300, 1.48 um off, core_clk, fence -

The 1.5 um of ``spare_01`` and ``spare_05`` is the tap column at x = 26.2 um.

At the top the first points were the mean places of each group's four sets
of cells. Two of them fell on blocked ground: the compressor and writer's
south-east set had its mean on bank 2's stream bank, and the island went to
the bank's east edge, past the 5 um that the floorplan check allows.

.. code-block:: text

   spares: spare_09 at 147.208 118.337 for 151.689 118.076, 4.49 um off, core_clk, fence -
   spares: spare_10 at 218.380 91.337 for 212.090 91.168, 6.29 um off, core_clk, fence -

A mean place can lie on a bank, a tile or a channel that no cell uses, while a
cell's place after global placement is on free rows. Each point is now the
cell of its set nearest to the set's mean. Every top island then stood within
1.0 um of its point (``spare_12``, at the output fence's west edge, 0.95 um),
and the four west islands joined the stream input's fence group and the four
at the AXI master the output fence's group.

Placement
---------

.. list-table::
   :header-rows: 1

   * - placed, slow corner, func
     - release 1.3 (r22)
     - with spares
   * - tile setup, hold
     - +41.8 ps, not recorded
     - +40.2 ps, +16.8 ps
   * - tile utilization (floorplan check)
     - 60.5%
     - 60.8%
   * - tile chains
     - 493 or 494 flops (r23)
     - 495 or 496 flops
   * - top setup, hold
     - +76.5 ps, not recorded
     - +73.5 ps, +16.6 ps
   * - top chains
     - 657 to 659 flops (r23)
     - 660 to 662 flops, 2 lockup latches

The top's chains are cut by the clock gate behind each flop first (see
``flow/top/scan_stitch.tcl``), and all ungated core flops count as one gate,
so 22 of the 24 core spare flops are on chain 9 and 2 on chain 10. The eight
fabric spare flops are on chain 11. The tile's slices are cut by x, and
chains 2 and 6 hold no spare flop. Every chain stays within 0.5% of the
others.

Equivalence of the placed tile
------------------------------

The project's own proof of the placed tile (``make GRADE=1150 equiv-tile``)
gave no answer with the spares in the netlist: after six minutes the checker
had found no relation between the registers. The same netlist without the
spare flops, or without all spare cells and with the scan inputs that they
fed tied low, was proved equal to the RTL in two minutes, and release 1.3's
placed tile in one and a half. Without the spare gates alone it still gave no
answer. The checker's own option for unread registers needs a reset, which
would narrow the tile's proof to the states after a reset. The proof's copy
of the netlist now loses its spare cells (``scripts/strip_spares.py``), which
first checks that each reaches nothing that ``scan_en`` held low lets through
and fails otherwise (its bad input in ``make check-selftest`` has a spare gate
driving a register). The sign-off's equiv check, which reads the netlist with
its spares, passed (5 of 5).

Clock tree
----------

The tile's tree came out twice the size of release 1.3's, with the same
commands:

.. list-table::
   :header-rows: 1

   * - tile tree
     - buffers
     - leaf buffers
     - skew (tree's own)
     - clock power, workload
   * - release 1.3 (r23)
     - 146
     - 125
     - 16.3 ps
     - 0.871 mW
   * - with spares
     - 296
     - 236
     - 6.9 ps
     - 1.243 mW
   * - same placement, spare flops' clocks cut
     - 179
     - 154
     - 9.8 ps
     -
   * - same placement, tree built without timing
     - 196
     - 168
     - 9.2 ps
     -

The tree builder clusters by timing, and its clusters answer strongly to
small changes in the sinks: 16 sinks more turned clusters of 20 to 50 flops
into clusters of 11 to 25. A larger cluster size (32) gave 264 buffers. The
tile's workload power rose from 3.658 mW to 3.996 mW, 2.7 mW over the eight
tiles, and its cell area from 2,841 to 2,900 um2. Timing, skew and slew all
gained, so the tree was kept. This stands as a weakness in the README.

First sign-off of the tile
--------------------------

``signoff run signoff/vsb_tile_1150.toml`` on this tile passed every check but
``record``, whose figures are release 1.3's: cell area 2,900.1 against
2,841.1 um2 and power 3.996 against 3.658 mW, both over its 2%. A run with
``--record`` writes the new figures. Setup +27.4 ps, hold +7.4 ps, equiv 5 of
5, gatesim 24 of 24, IR 0.329% on VDD (at a gated tree's root,
``clkbuf_0__03964_``, 25.4, 62.4 um) and 0.297% on VSS. The drop fell because
the larger tree spread the roots by chance; r25 fixes its cause.

Not checked in this run: the top's sign-off on this tile, which followed on
the tile of r25.
