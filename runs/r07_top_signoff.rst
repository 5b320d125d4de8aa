r07: first routed top and its sign-off checks
=============================================

The top was taken from placement through the clock tree, routing, an ECO
stage and the GDS merge on the routed tile's views, and the sign-off command
was run on it in two parts (the whole run would not have ended in the time
left). The layout predates the kit-cell reset bypass of the next commit.

Placement fences were the cause of the placed top's 1,545 overflow: the
output fence kept out the FIFO's unnamed read gates, repair's buffers and the
AXI port buffers, which were squeezed into the 5 um between bank 7 and the
fence at 90 to 109% of the rows. The tree stage lifts the three unit fences
and places again incrementally, and global routing then had no overflow
(14.4% of the resources). Detailed routing went from 10,412 markers to 154 in
its time limits and stopped there, over column 2's banks, where 600 tile pins
on M3 at 0.072 um pitch leave under banks 2.1 um from the tile's edge.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
     - other
   * - clock tree
     - +2.4
     - -2.7
     - 51,776 cells, 7,147 hold buffers
   * - global route
     - -2.3
     - -10.2
     - no overflow, 3,172 hold buffers
   * - ECO, extracted
     - +8.2
     - -5.8 (mbist_mode to prim_ready, held by case analysis in func and mbist)
     - 1,329 hold buffers, 154 markers left
   * - sign-off, func and mbist
     - +52.5
     - +9.1
     - shift +306 setup

The tree reaches the tile clock pins at 190 to 224 ps at the slow corner,
within 5 ps of each other and inside the top's 330 ps share, and each
column's banks 15 to 20 ps after the tile's port registers. The project's
own checks on this layout, with the routed tile's netlist and parasitics:

.. code-block:: text

   PASS clock_tree insertion: 410.0 ps at u_compressor.g_fetch[7].tail[34]$_DFF_P_/CLK, late 441.5 ps (limit 600)
   PASS clock_tree skew: 48.3 ps from g_tile[5].u_tile/u_coverage.e1_word[5]$_DFF_P_/CLK to u_compressor.g_fetch[7].tail[34]$_DFF_P_/CLK (limit 100)
   PASS flat_timing func SS setup: worst slack 25.4 ps, total 0.0 ps
   PASS flat_timing func FF hold: worst slack 8.6 ps, total 0.0 ps
   PASS flat_timing shift FF hold: worst slack 8.6 ps, total 0.0 ps

The flat timing check first failed its parasitics item on 61 full-adder
outputs that synthesis left unconnected or without a load; those carry no
wire, and the check now leaves them out.

Sign-off results:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - placement, macros, grid, parasitics, slack (60 of 60), corners, clocks, sdc, constrained, exceptions, size, equiv, power
     - pass
   * - routing, drc, lvs
     - fail: 166 router markers, 94 shorts, 20 deck markers and 62 LVS shorts, all where detailed routing stopped
   * - electrical
     - fail: the test_mode net, held by case analysis in every mode, was left unbuffered (1.26 ns slew at the tile pins)
   * - crossings
     - fail: the raw core_rst_n reached the tiles' reset pins through the bypass gate that synthesis had merged with a consensus term
   * - structure
     - fail: constant address and length bits, the ignored response ID, reserved packet bits and two lockup latches were not yet listed
   * - ir
     - fail: 3.00% on VDD and 3.52% on VSS at the workload's power (154 mW), against 1.8%

The IR map (doc/ir/top_ir.rst) puts the worst drop at the depth banks in the
middle of the spine, where each bank's 2 mW and the spine's logic, with
11,647 hold buffers, feed through M5 straps of 0.12 um at 2.7 um over the
banks. At 1.25 times the power that is 3.76% and 4.41% against the top's
2.25% share. Structure and crossings are answered in the next commit (listed
ports and latches, and the kit-cell bypass); the electrical miss by the tree
stage's repair of case-analysed ports; routing and IR need a wider gap or
spread pins at the banks and wider straps over the spine, which were not
tried.
