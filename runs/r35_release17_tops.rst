r35: both grades' tops laid out again
=====================================

Release 1.7 changes the RTL of the top, so each grade's top is synthesized from
its patched copy of the sources and laid out again by the existing flow, with
no change to a stage or a setting (commit 55b4e10 and its successors). The
1.05 GHz top sits on release 1.1's tile and the 1.15 GHz top, with its sixteen
spare islands, on release 1.6's tile, whose views and GDS it reads in place of
release 1.4's. The 1.15 GHz top copies its pins from the new 1.05 GHz top. The
tiles were built again too, and their DEF files and netlists equal release
1.6's byte for byte.

Both tops closed at their first run. A first build used six threads for the
layout sessions and a second eight, as ``make signoff`` does; the two gave the
same netlists and DEF files (md5 718d9e3411a9 and 2d3e481d2489 at 1.05 GHz,
ba822c72975b at 1.15 GHz for the DEF).

.. list-table::
   :header-rows: 1

   * - stage, slow corner, func
     - 1.05 GHz top
     - 1.15 GHz top
   * - synthesis, cells
     - 23,705
     - 23,777
   * - placed, setup and hold (placement parasitics, ideal clocks)
     - -6.3 and +24.9 ps
     - +100.1 and +16.8 ps
   * - after the tree and repair, setup and hold
     - +29.6 and +5.6 ps
     - +7.1 and +6.1 ps
   * - routed, before the ECO stage
     - +17.8 and +5.5 ps
     - -34.6 and +5.5 ps
   * - after the ECO stage, setup and hold
     - +21.7 and +3.2 ps
     - +18.1 and +2.3 ps
   * - DRC and antenna violations after routing
     - 0 and 0
     - 0 and 0

The placed 1.05 GHz top's worst path runs from a tile's occupancy output
through the compressor's done count, which the tree stage's repair then
meets, as in release 1.1's layout.

Sign-off
--------

``signoff run --record`` on both tops wrote their rows of ``runs/signoff.csv``
(commit 9f0f270). A first attempt of the 1.05 GHz top's run was killed by the
kernel for want of memory, with the 1.15 GHz top's run and the own checks of
both grades on the machine at the same time; it was run again alone beside the
other top.

.. code-block:: text

   SIGNOFF PASS vsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_top_1150: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.05 GHz, release 1.2 (r26)
     - 1.05 GHz, release 1.7
     - 1.15 GHz, release 1.6 (r33)
     - 1.15 GHz, release 1.7
   * - setup and hold, top on the tile's views
     - +57.8 and +1.8 ps
     - +30.3 and +5.3 ps
     - +19.1 and +6.3 ps
     - +23.4 and +5.4 ps
   * - power at the workload
     - 121.6 mW
     - 121.64 mW
     - 132.8 mW
     - 132.81 mW
   * - static IR drop, VDD and VSS
     - 1.64% and 1.58%
     - 1.64% and 1.58%
     - 1.80% and 1.73%
     - 1.79% and 1.72%
   * - cell area of the top
     - 5,523.0 um2
     - 5,525.9 um2
     - 5,453.7 um2
     - 5,526.8 um2
   * - primitives per 1000 cycles, responses 50 and 90 late
     - 1000 and not run
     - 1000 and not run
     - 983 and 1000
     - 1000 and 1000

The 1.15 GHz top's frozen drop-in table against the new 1.05 GHz top passed
(ports, pins, pin order and outline), and its goals of 134.0 mW and at least
950 at 90 cycles passed.

Own checks
----------

The project's own checks ran on these layouts before the release run. Flat
timing through both levels passed in every mode at both corners (setup +21.7
and +10.9 ps at the slow corner, hold +5.7 and +6.0 ps at the fast corner),
insertion was 432.0 and 430.2 ps and skew 70.2 and 77.0 ps, and the reset
check passed on both tops' synthesized and routed netlists.

Two checks failed. The 1.05 GHz top's scan check read the 1.15 GHz grade's
shift log: both wrote ``build/checks/scan_vsb_top``, since the grades run side
by side, and the 1.15 GHz grade's scan and four-state checks now have folders
of their own. The 1.05 GHz clock-tree check found three bank clocks too close
to the registers' mean:

.. code-block:: text

   FAIL clock_tree banks: ahead of the registers' mean of 383.3 ps by 13.3 ps (g_bank[0].u_stream_bank.u_ram/wclk) to 87.1 ps (g_bank[7].u_stream_bank.u_ram/rclk), window 30 to 100

Bank 0's stream bank sits 13.3 ps ahead and bank 1's two banks 20.0 to
20.9 ps, and the other 26 bank clock pins 35.2 to 87.1 ps. The tree stage had
hung every bank 30.3 to 69.5 ps ahead of the top's registers on placement
parasitics, and the routed clock wires moved these three later. The sign-off's
setup and hold pass at every bank pin, so the window stays open in
``signoff/pending`` with these figures, and no second attempt was made. The
1.15 GHz top's banks are 38.9 to 84.8 ps ahead and pass.

The pin comparison of release 1.6's tile with release 1.4's stopped because
release 1.4's tile views were no longer built by ``make signoff``; the build
now makes them.

Release 1.6's frozen item
-------------------------

Release 1.6's top left ``signoff/pending`` with its rows, since release 1.7 no
longer builds it. Its frozen check was run once more on a rebuild of commit
1587e87 with the installed sign-off command (1.6d), and it still stops before
comparing anything:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 28 s
           error run: frozen.start is the final layout itself
