Runs
====

One row for each run that reached a stage worth recording. Setup and hold are
the worst slacks at the slow corner in func with 5% OCV and uncertainty, on
placement parasitics and ideal clocks unless the stage says otherwise.
Overflow is global-route overflow in tracks. Area is standard-cell area. The
commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - tile
     - 3cd8070
     - synthesis, depths 4 to 7
     - ideal -45 to -20
     - not read
     - not read
     - none
     - none
     - 2,048 to 2,321
   * - r02
     - tile
     - 66eca05
     - placed, scan stitched
     - +42.0
     - 0
     - +16.4
     - 0 (16% used)
     - not routed
     - 2,733
   * - r03
     - top
     - 0ec3191
     - placed, scan stitched
     - -6.6
     - -12.1
     - +16.8
     - 1,545
     - not routed
     - 6,222
   * - r04
     - top
     - c532a1a
     - placed, after the stream-input fix
     - +62.2
     - 0
     - +16.7
     - 978
     - not routed
     - not read
   * - r05
     - tile
     - 3d24971
     - routed, GDS, sign-off run
     - +32.3 (extracted)
     - 0
     - +8.6 (fast corner)
     - 0
     - 0
     - 2,852
   * - r07
     - top
     - df3cc8d
     - routed, GDS, sign-off checks in two parts
     - +52.5 (extracted)
     - 0
     - +9.1 (fast corner)
     - 0
     - 166 router markers
     - 6,484
   * - r08
     - top
     - 2f33d1e
     - routed, GDS, whole sign-off run
     - +49.4 (extracted)
     - 0
     - +8.6 (fast corner)
     - 0
     - 0
     - 6,463

   * - r09
     - top
     - 6180b45
     - routed, hold classes before and after the banks' scheduled clock
     - +1.6 (extracted)
     - 0
     - +6.5 (fast corner)
     - 0
     - 66 router markers
     - not read
   * - r11
     - top
     - 0573ede
     - routed, power and IR checks, grid variants compared
     - not read
     - not read
     - not read
     - 0
     - 41 router markers
     - not read
   * - r12
     - both
     - e8dcb1c
     - make signoff from a clean checkout
     - +51.1 (top), +32.3 (tile)
     - 0
     - +4.8 (top), +8.6 (tile)
     - 0
     - 0
     - 5,469 (top), 2,852 (tile)
   * - r13
     - both
     - 8af0238
     - make signoff from a clean checkout, release 1.0
     - +51.1 (top), +32.3 (tile)
     - 0
     - +4.8 (top), +8.6 (tile)
     - 0
     - 0
     - 5,469 (top), 2,852 (tile)
   * - r15
     - top
     - 0b5617c and a grid script not committed
     - global routes repaired, detailed routing stopped
     - -97.1 (global routes)
     - -533.7
     - +5.8
     - 28,348 at first, 11,811 after repair, rerouted
     - 1,558 when stopped
     - 6,257
   * - r16
     - top
     - 4b3a287
     - routed, GDS, sign-off power, IR, slack and electrical
     - +38.0
     - 0
     - +5.9
     - 0
     - 0
     - 5,494
   * - r17
     - top
     - 62bfb03
     - routed, GDS, flat timing and clock tree checks
     - +45.6 (flow, extracted)
     - 0
     - +2.3 (flat, fast corner)
     - 0
     - 0
     - 5,523
   * - r18
     - both
     - 7fddc5e
     - make signoff from a clean checkout, release 1.1
     - +57.8 (top), +32.3 (tile)
     - 0
     - +1.8 (top), +8.6 (tile)
     - 0
     - 0
     - 5,523 (top), 2,852 (tile)
   * - r19
     - top
     - 5cbc7d9 to e2374dc
     - release 1.2's ECO on r18's routed top, sign-off of the ECO'd top
     - +57.8
     - 0
     - +1.8
     - 0 (incremental)
     - 0
     - 5,523
   * - r20
     - both
     - e7a6913
     - make signoff from a clean checkout, release 1.2 (release 1.1's top
       and the ECO'd top)
     - +57.8 (both tops), +32.3 (tile)
     - 0
     - +1.8 (both tops), +8.6 (tile)
     - 0
     - 0
     - 5,523 (both tops), 2,852 (tile)
   * - r22
     - tile, 1.15 GHz
     - dc2beaf
     - synthesis at 0.869 ns, LVT and RVT against LVT, RVT and SLVT
     - ideal -51.5 against -36.6
     - not read
     - not read
     - none
     - none
     - 2,365.7 against 2,318.6
   * - r22
     - tile, 1.15 GHz
     - dc2beaf
     - routed and extracted, sign-off without record
     - +27.6
     - 0
     - +9.0
     - 0
     - 0
     - 2,841
   * - r22
     - top, 1.15 GHz
     - dc2beaf
     - placed, repair stopped by scan_en into the tiles
     - -63.6
     - -1,546.7
     - +17.0
     - not read
     - not routed
     - not read
   * - r22
     - top, 1.15 GHz
     - dc2beaf
     - placed, setup exceptions on scan_en and mbist_mode
     - +76.5
     - 0
     - +16.9
     - not read
     - not routed
     - not read
   * - r22
     - top, 1.15 GHz
     - dc2beaf
     - routed and extracted, sign-off without record
     - +23.8
     - 0
     - +2.5
     - 1 track on one edge, global
     - 0
     - 5,456
   * - r23
     - both grades
     - 210fb56
     - make signoff from a clean checkout, release 1.3 (the sign-off
       command and own checks run a second time on the same build after
       one run was killed for want of memory)
     - +57.8 and +32.3 (1.05 GHz top and tile), +23.8 and +27.6 (1.15 GHz)
     - 0
     - +1.8 and +8.6 (1.05 GHz), +2.5 and +9.0 (1.15 GHz)
     - 0 (1.05 GHz), 1 track on one edge, global (1.15 GHz top)
     - 0
     - 5,523 and 2,852 (1.05 GHz), 5,456 and 2,841 (1.15 GHz)
   * - r24
     - both levels, 1.15 GHz
     - 10cdfa9
     - placed with the spare islands; the tile routed and signed off
       without record
     - +40.2 (tile), +73.5 (top), placed
     - 0
     - +16.8 (tile), +16.6 (top), placed
     - not read
     - 0 (tile)
     - 2,900.1 (tile, routed)
   * - r25
     - tile, 1.15 GHz
     - 9ed5ce1
     - routed with the clock roots padded and the spares, signed off
       without record
     - +18.5
     - 0
     - +6.5
     - 1 track on one edge, global
     - 0
     - 2,892.6
   * - r26
     - both grades
     - 01acc26
     - make signoff from a clean checkout, release 1.4, every
       configuration with ``--release``
     - +57.8 and +32.3 (1.05 GHz top and tile), +22.3 and +18.5 (1.15 GHz)
     - 0
     - +1.8 and +8.6 (1.05 GHz), +6.3 and +6.5 (1.15 GHz)
     - 0 (1.05 GHz), 1 track on one edge, global (1.15 GHz tile and top)
     - 0
     - 5,523 and 2,852 (1.05 GHz), 5,453.7 and 2,892.6 (1.15 GHz)
   * - r27
     - top, 1.15 GHz
     - 630405f
     - release 1.5's ECO on release 1.4's routed top, signed off without
       record (sign-off parasitics; hold at the fast corner)
     - +22.3
     - 0
     - +6.3
     - none new; release 1.4's 1 track on one edge
     - 0
     - 5,453.7
   * - r28
     - both grades
     - 5fcd4ec
     - make signoff from a clean checkout, release 1.5, every
       configuration with ``--release``
     - +57.8 and +32.3 (1.05 GHz top and tile), +22.3 and +18.5 (1.15 GHz
       ECO'd top and tile)
     - 0
     - +1.8 and +8.6 (1.05 GHz), +6.3 and +6.5 (1.15 GHz)
     - 0 (1.05 GHz), 1 track on one edge, global (1.15 GHz tile and top)
     - 0
     - 5,523 and 2,852 (1.05 GHz), 5,453.7 and 2,892.6 (1.15 GHz)
   * - r30
     - tile, 1.15 GHz, release 1.6
     - f6771ed
     - release 1.6's tile laid out again for power from release 1.4's
       stitched placement, five builds, the last signed off with record
       (sign-off parasitics; hold at the fast corner)
     - +14.8
     - 0
     - +5.6
     - 0
     - 0
     - 2,826.4
   * - r32
     - top, 1.15 GHz, release 1.6
     - c80a8ca
     - release 1.5's top as built with r30's tile, signed off with record,
       open only on the frozen check and its goals
     - +19.1
     - 0
     - +6.3
     - none new
     - 0
     - 5,453.7
   * - r33
     - both grades
     - 75ac31f
     - make signoff from a clean checkout, release 1.6, every
       configuration with ``--release``
     - as r28, and +19.1 and +14.8 (release 1.6's top and tile)
     - 0
     - as r28, and +6.3 and +5.6 (release 1.6)
     - as r28
     - 0
     - as r28, and 5,453.7 and 2,826.4 (release 1.6)
   * - r35
     - both tops
     - 9f0f270
     - release 1.7's tops laid out again, 1.05 GHz on release 1.1's tile and
       1.15 GHz on release 1.6's, signed off with record
     - +30.3 and +23.4 (signed off)
     - 0
     - +5.3 and +5.4
     - 1 track on 1 edge in each top, which detailed routing cleared
     - 0
     - 5,525.9 and 5,526.8
   * - r36
     - both grades
     - 9f0f270
     - make signoff from a clean checkout, release 1.7, every configuration
       with ``--release``
     - +30.3 and +23.4 (tops), +32.3 and +14.8 (tiles)
     - 0
     - +5.3 and +5.4 (tops), +8.6 and +5.6 (tiles)
     - as r35
     - 0
     - 5,525.9 and 5,526.8 (tops)

r34 worked the two faults of release 1.7 through the bench and the reset check
on the patched sources and reached no layout stage, so it has no row.
r29 built the 1.15 GHz tile's clock tree again on release 1.4's placement in
trials, and r31 tried the threshold-voltage recovery stage on release 1.4's
routed tile; both reached no new stage and have no row.
r10 broke the power of a routed top down from its sign-off run (commit 0573ede),
and r14 ran the sign-off's power and IR checks on the layout of r13 with the
banks at their own power (commit 0b5617c). Both are recorded without a row,
since they reached no new stage. Runs of the
testbench that decided something have records of their own:
r06 (the output path's rate, commit 7d583ab) and r21 (the 1.15 GHz grade's
added run, commit dc2beaf).
