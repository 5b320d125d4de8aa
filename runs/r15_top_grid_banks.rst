r15: M6 at half pitch over every bank, not routable
===================================================

The first grid for the banks' 5.78 mW took three changes from r14: M9 straps
between the bump pads, the bank's M5 pair astride the macro's middle, and M6
stripes at 2.7 um, half the spine's pitch, over all sixteen banks. The solver
of r14 read 10.66 mV (1.69%) on VDD and 9.73 mV (1.55%) on VSS. The top was
built from the grid stage onward on the tile of r13 (uncommitted grid script,
on commit 0b5617c).

The denser M6 left less room for the spine's east-west routes over the banks,
and placement and the tree came out worse before any routing:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - this run
   * - setup slack after the tree (flow's estimate)
     - +65.4 ps
     - +8.3 ps
   * - overflow of the first global routes
     - 22,447 tracks
     - 28,348 tracks
   * - setup repair on global routes
     - 154 cells sized
     - 14,025 sized, 10,044 buffers added
   * - standard-cell area after that repair
     - 5,469 um2
     - 6,257 um2
   * - overflow left by the incremental global route after that repair
     - 207 tracks
     - 11,811 tracks
   * - setup and hold slack on the repaired global routes (flow's estimate)
     - +15.0 ps and +5.3 ps
     - -97.1 ps and +5.8 ps
   * - detailed routing
     - 0 markers
     - 1,558 markers after 7 minutes, stopped

The repair's own steps had every end met (+3.1 ps) with 17 ends under the
margin that it keeps for the wires to come. Its finish then buffered the
design toward that margin. Of the 2,101 markers after the sixth pass of
detailed routing, 1,042 were shorts on M6, and 941 lay in the 20 um by 40 um
square at x 180 to 200 um and y 80 to 120 um, over and beside ``g_bank[2]``'s
depth bank in the middle of the spine, where the router of r13 had also taken
longest:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      5      0     36      0     20      0     94      0     65      0
   Metal Spacing       14      0     23      0    188      0     45      0    175      0     19
   Short               60      0     38      0    133      0     91      0   1042      0     52

Two changes followed. M6 at half pitch is kept only over the banks west of the
first VSS column, which draw VSS from one side only, and setup repair on
global routes and in the ECO leaves out its finish, so that ends that meet
timing are not buffered further (r16). No sign-off check was run on this
layout.
