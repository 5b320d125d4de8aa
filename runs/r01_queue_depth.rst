r01: tile size and queue depth
==============================

The tile was synthesized at the slow corner with LVT and RVT cells at each
queue depth the plan allows. Every depth sustains one primitive per cycle,
because the credit loop is four registers long, so the choice rests on size
alone.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - registers
     - area (um2)
   * - 4
     - 13,427
     - 3,214
     - 2,048
   * - 5
     - 13,660
     - 3,458
     - 2,122
   * - 6
     - 14,155
     - 3,702
     - 2,227
   * - 7
     - 14,699
     - 3,946
     - 2,321

Each step of depth adds 244 registers and about 500 cells, close to the
plan's figure of 600. Even at 7 the tile is 9,300 cells below the planned
24,000. The coverage stage evaluates each edge once at each of the 25 grid
points of a bin (32 pixels apart) and takes the corners from them, in place of
96 independent three-input sums, which is the main reason for the smaller
tile. The depth is set to 7, the value nearest the plan, and the planned tile
size is corrected in the specification. The datapath was left as designed.

The synthesis tool stops improving once it meets the period it is given, so
the ideal-clock slack after synthesis (-45 to -20 ps) says little; the tile
met the period with margin after placement and repair (r02).
