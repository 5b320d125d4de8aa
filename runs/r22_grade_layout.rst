r22: the 1.15 GHz grade's layout
================================

Both levels of the 1.15 GHz grade were built from release 1.2's sources with
``make GRADE=1150`` at a core period of 0.869 ns, with eight threads, and
judged at placement before the clock tree. The layout steps are the 1.05 GHz
grade's scripts. What follows are the decisions that the runs forced, in the
order they came, and the grade's first sign-off runs. The 1.05 GHz grade was
rebuilt with the same scripts (commit dc2beaf) in a clean clone, and its tile,
release 1.1's top and the ECO'd top came out byte for byte as from the
release 1.2 scripts (same DEF files and ECO'd netlist).

Synthesis
---------

Synthesis at 0.869 ns was tried with LVT and RVT, as the 1.05 GHz grade maps,
and with LVT, RVT and SLVT. Slacks are synthesis's own, with ideal clocks and
wires by fan-out.

.. list-table::
   :header-rows: 1

   * - tile synthesis at 0.869 ns
     - cells
     - area (um2)
     - SLVT
     - worst slack
     - placed slack
     - placed utilization
   * - LVT and RVT
     - 15,084
     - 2,365.7
     - 0
     - -51.5 ps
     - +39.2 ps
     - 60.1% (on a larger die, below)
   * - LVT, RVT and SLVT
     - 14,682
     - 2,318.6
     - 2,218 (15.1%)
     - -36.6 ps
     - +47.8 ps
     - 60.7%

The 1.05 GHz grade's synthesis gave 14,699 cells and 2,320.5 um2. With SLVT
the grade's netlist has the same area, and without it 2% more, which the
floorplan's sizing turned into a die of 69.792 x 69.984 um, not the 1.05 GHz
tile's 69.264 x 69.152 um. The grade maps to all three threshold voltages, and
the tile's floorplan takes the 1.05 GHz grade's core (248 rows of 1,242
sites) for the grade instead of sizing it from the netlist. The top maps the
same way: 23,687 cells against 23,717 at 1.05 GHz.

Pins
----

The first full tile build of the grade failed the sign-off's frozen check
against the 1.05 GHz tile, because the pin placer, given the same regions and
orders, put the pins of the new netlist elsewhere:

.. code-block:: text

   fail pins: 425 changes: batch_done (was M3 48.888 69.115 48.906 69.152, is M3 49.464 69.115 49.482 69.152), ...
   fail pin_order: 219 changes: batch_done (was top edge after bcast_data[192], is top edge after bcast_data[160]), ...

The top's pins differed in the same way (496 of 636). Both levels of the grade
now copy every signal pin's shape from the 1.05 GHz grade's pin stage
(``flow/common/copy_pins.tcl``), and the frozen check passes with four of four
items (ports, pins, pin order, outline). Macro and tile placements are made
by the same scripts and come out the same at both grades.

Placement of the top
--------------------

The grade's first placed top read -63.6 ps (TNS -1,546.7 ps) in func at the
slow corner. The placement repair had stopped early:

.. code-block:: text

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.
   [INFO LPN-0116] The worst path runs from scan_en to g_tile\[4\].u_tile/scan_en, with slack -145.371.

In the layout mode scan_en is free, so its path into the tiles, which the tile
views give a setup time against the core clock, is timed at the core period.
No sign-off mode times it there: func and mbist hold scan_en low, and shift
times it at 10 ns. From the clock tree on, the flow already removes the setup
check from scan_en and mbist_mode. At 1.05 GHz the path missed by about 62 ps,
within the repair's reach. At 0.869 ns it misses by more than a tenth of the
period, and the repair gave up on the whole clock. The grade now takes the
same two setup exceptions from placement on. The placed top then read +76.5
ps, and the worst path is a compressor path with ideal clocks.

Closure by stage
----------------

Slack in func at the slow corner as the flow reports it (ps), and the SLVT
share from ``scripts/vt_share.py`` on each stage's DEF:

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup
     - tile hold
     - tile SLVT
     - top setup
     - top hold
     - top SLVT
   * - placed, ideal clocks
     - +41.8
     - +16.9
     - 17.0%
     - +76.5
     - +16.9
     - 4.6%
   * - clock tree
     - +15.4
     - +5.6
     - 15.4%
     - +3.8
     - +5.2
     - 1.0%
   * - global route
     - +17.7
     - +7.8
     - 14.8%
     - +10.2
     - +5.4
     - 1.4%
   * - extracted, after the ECO stage
     - +17.7
     - +9.8
     - 14.6%
     - +20.5
     - +3.1
     - 1.4%

The placed tile's utilization is 60.5% of its rows, inside the floorplan
check's 58% plus or minus 3%. Placement repair resized 5,281 tile cells, 3,642
of them by threshold voltage alone, and 18,756 top cells, 7,944 by threshold
voltage. The SLVT share falls after placement, because the tree and the
routing repair size cells back where the propagated clocks leave slack.

A separate recovery of SLVT cells with slack was tried on the routed tile: a
power recovery limited to cells of the same footprint. The repair took it back
(WNS -3.4 ps, no area saved), so the flow has no such step, and the SLVT share
stays where the repairs leave it, 14.6% of the tile's cells and 1.4% of the
top's.

Sign-off of the tile
--------------------

``signoff run signoff/vsb_tile_1150.toml`` on that build passed every check
but record, which needs a run with ``--record``:

.. code-block:: text

   SIGNOFF FAIL vsb_tile_1150 (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults
   figures: ... bench_prims_per_kcycle_response50=983 bench_prims_per_kcycle_response44=978 synth_cells=14682 die_area_um2=4789.7 ... power_mw=3.6582 period_ns=0.869 setup_slack_ns=0.027634 hold_slack_ns=0.009034

The worst setup path runs in the coverage stage, from ``u_coverage.e1_b[1]``
through six OA332 gates of the edge compare to ``u_coverage.e2_inside[11]``,
all RVT cells, with +27.6 ps. The tile's power rises from 3.258 mW at
1.05 GHz to 3.658 mW.

Flat timing across both levels of the grade passes in every mode at both
corners: setup +17.7 ps in func and mbist at the slow corner, hold +3.1 ps at
the fast corner, and the earliest tile input 16.2 ps after the registers'
mean clock arrival against the tile's 0 ps budget.
