r26: make signoff from a clean checkout, release 1.4
====================================================

``make -j2 signoff THREADS=8 RUN=r26`` was run from a clean checkout of commit
01acc26, alone on the machine, from 13:47 to 16:01 UTC (2 h 14 min). It built
both grades side by side: the 1.05 GHz grade's tile and release 1.1's top with
release 1.2's ECO, and the 1.15 GHz grade's tile and top with their spare
islands, from the grade's copy of release 1.2's sources and with the pins of
both levels copied from the 1.05 GHz layouts. It wrote the hand-off views of
both grades with the spare-cell tables, ran the sign-off command with
``--release`` on all five configurations, proved the ECO'd netlist against
the patched RTL, ran the mutants of its changed line, and ran the project's
own checks on each grade's layouts, the two grades side by side.

Attempts before this run
------------------------

A first ``make signoff`` of the release's code, on commit e48e8a6, built
every layout and passed every own check that does not read a sign-off
report, but each of the five sign-off runs stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command now refuses ``--record`` in a release run, which
compares its figures with the committed ``runs/signoff.csv`` within 2%.
``make signoff`` now runs ``--release`` alone (commit ed1daa0), and
``make record`` writes the record beforehand. The record of the 1.15 GHz
grade was written by ``signoff run --record`` on that first build, whose
layouts this run reproduces, and committed (01acc26):

.. code-block:: text

   SIGNOFF PASS vsb_tile_1150: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top_1150: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record runs took 13, 59 and 17 minutes. The 1.05 GHz tile's left its
rows as they were. A record run of the ECO'd top was stopped before it ended,
so that this run could start alone, and release 1.1's top's was not made:
their layouts are release 1.2's, their rows stay r20's, and this run's
release runs passed their record checks against them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vsb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_tile_1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top_1150: 31 passed; not applicable: antenna, rebuilt, faults
   32 passed, 0 failed          (make signoff: 17 steps of the 1.05 GHz grade, 15 of the 1.15 GHz grade)

Every configuration ran with ``--release``, and each record check passed
against the committed ``runs/signoff.csv`` (19 to 22 items).

Slack of the 1.15 GHz grade from the sign-off's slack check in each mode at
each corner, on extracted parasitics with 5% OCV (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - tile setup
     - tile hold
     - top setup
     - top hold
   * - func
     - SS
     - +18.5
     - +15.7
     - +22.3
     - +24.0
   * - func
     - TT
     - +205.8
     - +11.9
     - +175.8
     - +10.5
   * - func
     - FF
     - +263.3
     - +6.5
     - +251.2
     - +6.3
   * - mbist
     - SS
     - -
     - -
     - +22.3
     - +24.0
   * - mbist
     - TT
     - -
     - -
     - +175.8
     - +10.5
   * - mbist
     - FF
     - -
     - -
     - +251.2
     - +6.3
   * - shift
     - SS
     - +5,625.4
     - +15.7
     - +230.2
     - +24.0
   * - shift
     - TT
     - +5,736.8
     - +11.9
     - +444.2
     - +14.7
   * - shift
     - FF
     - +5,794.3
     - +6.5
     - +561.5
     - +6.5

The tile has no mbist mode; the top's mbist figures equal its func figures.

The tile's worst setup path runs from ``u_coverage.e1_b[1]`` into
``e2_inside[1]``, the coverage stage's edge compare, as in release 1.3, and
its worst hold is a scan link in the depth unit's word registers. The top's
worst setup path is the compressor's row count into its window register, and
its worst hold at the fast corner runs from ``axi_awready`` into the AXI
master's address register.

.. code-block:: text

   pass drop/VDD 0.29349 % (at most 0.48), 1.85 mV at clkbuf_leaf_4__03961_ (47.304, 63.45)      (tile)
   pass drop/VSS 0.29127 % (at most 0.48), 1.83 mV at _15546_ (37.152, 59.4)                     (tile)
   pass drop/VDD 1.8108 % (at most 1.92), 11.4 mV at clkbuf_leaf_11_core_clk (83.106, 117.45)
   pass drop/VSS 1.751 % (at most 1.92), 11 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   pass total 4.018 mW on the run test=workload, mode func, corner SS                             (tile)
   pass total 136.5 mW on the run test=workload, mode func, corner SS
   pass frozen ports, pins, pin_order, outline: 0 changes
   pass levels vsb_tile build/signoff/vsb_tile_1150/report.json says PASS
   PASS  record       21 of 21 items passed   (tile; 22 of 22 on the top)

Own checks of the 1.15 GHz grade
--------------------------------

.. code-block:: text

   PASS  utilization: 60.8% of the rows, target 58 +/- 3
   PASS  scan chain balance: lengths 495 to 496, spread 0.2% (limit 10%)          (tile)
   PASS  scan chain balance: lengths 660 to 662, spread 0.3% (limit 10%)          (top)
   PASS  same blocks: 24 tiles and banks against 24 in build/eco/final.def, differing []
   PASS  spare places: worst distance 1.5 um (spare_05) of 8 islands placed, limit 5.0 um; farther []
   PASS  spare places: worst distance 1.1 um (spare_07) of 16 islands placed, limit 5.0 um; farther []
   PASS  spare ties: 384 gate inputs and flop D pins on their island's tie; floating [], elsewhere []   (top)
   PASS  spare clocks: 32 flops, 24 on core_clk, 8 on fabric_clk through 5 to 13 buffers and inverters; wrong []
   PASS vt_share vsb_tile: SLVT 12.5% of cells (limit 28%)
   PASS vt_share vsb_top: SLVT 3.9% of cells (limit 28%)
   PASS clock_tree insertion: 433.7 ps at u_compressor.g_fetch[7].head[57]$_DFF_P_/CLK, late 467.8 ps (limit 600)
   PASS clock_tree skew: 53.8 ps (limit 100)
   PASS clock_tree banks: ahead of the registers' mean of 399.2 ps by 50.5 ps to 87.0 ps, window 30 to 100
   PASS flat_timing func SS setup: worst slack 12.0 ps      PASS flat_timing func FF hold: worst slack 6.1 ps
   PASS flat_timing func FF budget: earliest tile input 19.6 ps after the registers' mean, at g_tile[4].u_tile/scan_in[1]
   PASS ir_map tile VDD: worst 0.367% at 1.25 x (share 0.6%)      PASS ir_map tile VSS: worst 0.364% at 1.25 x
   PASS ir_map top VDD: worst 2.263% at 1.25 x (share 2.4%)       PASS ir_map top VSS: worst 2.189% at 1.25 x
   PASS ir_map top VDD tile positions: worst 0.865% at 1.25 x (limit 3%) at g_tile[6].u_tile
   PASS ir_map top VSS tile positions: worst 1.123% at 1.25 x (limit 3%) at g_tile[4].u_tile
   PASS scan_shift vsb_tile and vsb_top, every chain; PASS xprop netlist, every control output known
   PASS views_check vsb_tile and vsb_top: 0 failed checks
   PASS spare_table build/1150/handoff/vsb_tile/vsb_tile_spares.rst: 112 rows as in build/1150/vsb_tile/final.def
   PASS spare_table build/1150/handoff/vsb_top/vsb_top_spares.rst: 224 rows as in build/1150/vsb_top/final.def
   15 passed, 0 failed                                                             (the grade's own checks)

The workload draws 136.5 mW at 1.15 GHz against 133.6 mW in release 1.3:
the banks 101.0 mW, the tiles 32.1 mW and the top's own cells
3.4 mW (``scripts/power_breakdown.py`` on the top's run, with the
configuration's macro power). The tiles' rise is the larger clock tree (r24).

The 1.05 GHz grade
------------------

Its three configurations gave SIGNOFF PASS with ``--release``, and its figures
are r20's: top setup +57.8 ps and hold +1.8 ps, tile +32.3 and +8.6 ps, flat
+25.4 and +2.3 ps, insertion 422.8 ps and skew 54.9 ps, top drop at 1.25 x
2.056% and 1.975%, tile positions at most 0.810% and 1.072%. The ECO's proof
passed and its mutants were caught (13 of 13).

After the run, the 1.05 GHz grade was built again from commit 210fb56
(release 1.3) with the same thread count on the same machine
(``make -j2 THREADS=8`` of the tile's, the top's and the ECO'd top's
``final.def`` and ``final.v``). The tile's, release 1.1's top's and the ECO'd
top's DEF files and netlists have the same md5 sums as r26's:

.. code-block:: text

   vsb_tile/final.def 7f86a1e09ab0   vsb_tile/final.v 6d96bcba4aed
   vsb_top/final.def  c8ba3ec27198   vsb_top/final.v  c60f7a15d98b
   eco/final.def      3730087af711   eco/final.v      a18a4563504e

Their GDS files hold the same records apart from the library's and the
structures' date records (2,779,190, 15,858,234 and 15,859,200 records
compared). The 1.15 GHz grade's DEF files and netlists also equal those of the
first attempt on e48e8a6, from which the record was written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, 1.15 GHz grade
     - release 1.3 (r23)
     - release 1.4 (r26)
   * - tile setup, hold
     - +27.6, +9.0 ps
     - +18.5 ps, +6.5 ps
   * - top setup, hold
     - +23.8, +2.5 ps
     - +22.3 ps, +6.3 ps
   * - flat setup, hold
     - +17.7, +3.1 ps
     - +12.0 ps, +6.1 ps
   * - earliest tile input after the mean
     - 16.2 ps
     - 19.6 ps
   * - insertion, skew
     - 413.0, 65.8 ps
     - 433.7 ps, 53.8 ps
   * - banks ahead of the registers' mean
     - 46.5 to 84.4 ps
     - 50.5 to 87.0 ps
   * - SLVT share, tile and top, routed
     - 14.6%, 1.4%
     - 12.5%, 3.9%
   * - placed tile utilization
     - 60.5%
     - 60.8%
   * - scan chains, tile and top
     - 493 to 494, 657 to 659 flops
     - 495 to 496, 660 to 662
   * - spare islands, tile and top
     - none
     - 8 and 16, at most 1.5 and 1.1 um from their points
   * - top drop at the workload, VDD and VSS
     - 1.79%, 1.73% (limit 1.92%)
     - 1.81%, 1.75%
   * - tile drop at the workload, VDD and VSS
     - 0.478%, 0.352% (limit 0.48%)
     - 0.293%, 0.291% (target 0.456%)
   * - tile cell area, power
     - 2,841.1 um2, 3.658 mW
     - 2,892.6 um2, 4.018 mW
   * - workload power
     - 133.6 mW
     - 136.5 mW

Unchecked: the drop in the shift and mbist modes, which have no workload,
and the later fix that the fabric islands are sized for (R25 of the design
review), which release 1.4 does not make.
