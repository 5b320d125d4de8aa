r16: the closing grid, and hold across the hierarchy
====================================================

The grid of this run keeps the three changes of r14 that cost no routing
room over the middle of the spine: M9 straps in the 34 um between the bump
pads, 1.6 um on a 3.6 um pitch with the nets alternating (56 straps), each
bank's M5 pair astride the macro's middle, and M6 at half the spine's pitch
only over the three banks west of the first VSS column (``g_bank[0]``'s two
and ``g_bank[4]``'s depth bank). These M6 stripes are the spine's own stripes
copied 2.7 um north with their vias, over the bank alone. Setup repair on
global routes and in the ECO now leaves out its finish (r15). The top was
built from commit 4b3a287's grid on the tile of r13, which the new repair
rebuilt byte for byte.

.. code-block:: text

   PASS  power        4 of 4 items passed, 428 s
   pass drop/VDD: 1.6446 % (at most 1.8), 10.4 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   pass drop/VSS: 1.5803 % (at most 1.8), 9.96 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   PASS  slack        60 of 60 items passed, 717 s
   PASS  electrical   19 of 19 items passed, 716 s

The solver of r14 had read 10.37 and 9.95 mV for this grid on the release
layout and 10.32 and 9.90 mV on this one.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - this run
   * - static drop at the workload, VDD
     - 1.99% (12.5 mV)
     - 1.64% (10.4 mV)
   * - static drop at the workload, VSS
     - 2.26% (14.3 mV)
     - 1.58% (9.96 mV)
   * - setup slack after the tree (flow's estimate)
     - +65.4 ps
     - +38.8 ps
   * - overflow of the first global routes
     - 22,447 tracks
     - 23,512 tracks
   * - setup repair on global routes
     - 154 cells sized
     - 123 cells sized
   * - detailed routing
     - 0 markers
     - 0 markers
   * - setup slack, sign-off, slow corner
     - +51.1 ps
     - +38.0 ps
   * - hold slack, sign-off, fast corner
     - +4.8 ps
     - +5.9 ps
   * - flat hold slack across both levels, fast corner
     - +3.3 ps
     - -1.9 ps
   * - core clock insertion and skew through the hierarchy
     - 419.4 ps and 56.6 ps
     - 489.5 ps and 58.4 ps

Flat timing across both levels missed hold by 1.9 ps at the fast corner,
from ``scan_in[0]`` to ``u_compressor.g_fetch[1].tail[44]``, where the top's
own sign-off read +8.1 ps on the same path. The input delays count from the
register nearest the mean clock arrival. The top alone takes that mean over
its 7,508 registers, and flat timing over all 39,076, of which the tiles'
31,568 are reached about 13 ps sooner at the fast corner, so the flat
reference came 12.7 ps earlier (252.9 ps against 265.6 ps). Flat timing
listed one input end under 0 ps, 10 under 5 ps and 128 under 10 ps. r13 had
passed by 3.3 ps on a tree that happened to favour it. The layout mode of the
constraints now holds the core-side inputs 15 ps longer than the sign-off
modes do (commit 62bfb03), and r17 rebuilt the top with it.
