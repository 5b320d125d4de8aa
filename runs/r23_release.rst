r23: make signoff from a clean checkout, release 1.3
====================================================

``make -j2 signoff THREADS=8 RUN=r23`` was run from a clean checkout of commit
210fb56. It built both grades side by side: the 1.05 GHz grade's tile and
release 1.1's top from the frozen RTL and scripts, with release 1.2's ECO on
the routed top, and the 1.15 GHz grade's tile and top from the grade's copy of
release 1.2's sources, with the pins of both levels copied from the 1.05 GHz
layouts. It wrote the hand-off views of both grades, signed off the five
configurations with ``--record``, proved the ECO'd netlist against the patched
RTL, ran the mutants of the changed line, and ran the project's own checks on
each grade's layouts, the two grades side by side.

The 1.05 GHz grade came out byte for byte as in r20 (the tile's, release
1.1's top's and the ECO'd top's DEF files and the ECO'd netlist), and the
1.15 GHz grade as in r22.

The first run did not pass in one piece. While its sign-off of the ECO'd top
was running, the grade's two ``--release`` runs were started beside it on the
same build, and the machine ran out of memory. The kernel killed the ECO'd
top's sign-off after its frozen check, and the 1.05 GHz grade's top IR map,
which reads that run's node voltages, failed for want of them:

.. code-block:: text

   Out of memory: Killed process 11888 (python3) total-vm:16774800kB, anon-rss:12335092kB
   scripts/signoff.sh: line 32: 11888 Killed                  "$@" 2>&1
   === signoff-top-eco: FAIL
   FAIL ir_map top: cannot run: build/signoff/vsb_top_eco/report.json: missing

Every other step of that run passed: the four other configurations gave
SIGNOFF PASS, and the own checks of the 1.15 GHz grade passed 13 of 13. Once
the ``--release`` runs had ended, ``make -j2 signoff`` was run a second time
in the same checkout with nothing else on the machine. Every build was up to
date, so it ran the sign-off command on all five configurations and all the
own checks again, on the layouts that the clean run had built.

Sign-off
--------

The verdicts below are those of the first run for the 1.05 GHz tile and
release 1.1's top and for the 1.15 GHz grade, and of the grade's ``--release``
runs on the same build. The second run's are added at the end of this record.

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_tile_1150: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top_1150: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_tile_1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS vsb_top_1150: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

The 1.05 GHz grade's figures are those of r20. ``signoff run --release`` was
not run again on its three configurations, whose layouts are r20's.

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
     - +27.6
     - +19.5
     - +23.8
     - +25.0
   * - func
     - TT
     - +191.4
     - +14.7
     - +176.5
     - +12.2
   * - func
     - FF
     - +250.2
     - +9.0
     - +258.2
     - +2.5
   * - mbist
     - SS, TT, FF
     -
     -
     - as func
     - as func
   * - shift
     - SS
     - +5,608.2
     - +19.5
     - +229.4
     - +25.0
   * - shift
     - FF
     - +5,781.2
     - +9.0
     - +562.6
     - +2.5

The top's worst setup path runs from ``prim_data[103]``, whose input delay is
380 ps, into the stream input's edge register, and its worst hold is a scan
link between two words of the CDC FIFO, as at 1.05 GHz. The tile's worst setup
path is the coverage stage's edge compare, six OA332 gates of RVT cells.

.. code-block:: text

   pass drop/VDD: 1.7944 % (at most 1.92), 11.3 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   pass drop/VSS: 1.7338 % (at most 1.92), 10.9 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   pass drop/VDD: 0.47825 % (at most 0.48), 3.01 mV at clkbuf_0__03963_ (24.84, 62.37)       (tile)
   pass drop/VSS: 0.35159 % (at most 0.48), 2.21 mV at clkbuf_0__03965_ (26.082, 62.64)      (tile)
   pass bench_prims_per_kcycle_response44: 978 (at least 950)
   pass bench_prims_per_kcycle_response50: 983 (at least 950)
   pass frozen ports, pins, pin_order, outline: 0 changes (tile and top)

Own checks of the 1.15 GHz grade
--------------------------------

.. code-block:: text

   PASS  utilization: 60.5% of the rows, target 58 +/- 3
   PASS  same blocks: 24 tiles and banks against 24 in build/eco/final.def, differing []
   PASS vt_share vsb_tile: SLVT 14.6% of cells (limit 28%)
   PASS vt_share vsb_top: SLVT 1.4% of cells (limit 28%)
   PASS clock_tree insertion: 413.0 ps at u_writer.page[26]$_DFF_P_/CLK, late 445.1 ps (limit 600)
   PASS clock_tree skew: 65.8 ps (limit 100)
   PASS clock_tree banks: ahead of the registers' mean of 372.4 ps by 46.5 ps to 84.4 ps, window 30 to 100
   PASS flat_timing func SS setup: worst slack 17.7 ps      PASS flat_timing func FF hold: worst slack 3.1 ps
   PASS flat_timing func FF budget: earliest tile input 16.2 ps after the registers' mean
   PASS ir_map tile VDD: worst 0.598% at 1.25 x (share 0.6%)
   PASS ir_map top VDD: worst 2.243% at 1.25 x (share 2.4%)
   PASS ir_map top VDD tile positions: worst 1.069% at 1.25 x (limit 3%)
   PASS ir_map top VSS tile positions: worst 1.169% at 1.25 x (limit 3%)
   PASS scan_shift vsb_tile and vsb_top, every chain; PASS xprop netlist, every control output known

The workload draws 133.6 mW at 1.15 GHz against 121.6 mW at 1.05 GHz: the
banks 101.0 mW (6.31 mW each, against 5.78), the tiles 29.3 mW (3.66 mW each,
against 3.26) and the top's own cells 3.3 mW (``scripts/power_breakdown.py``
on the top's run, which counts the tiles' power outside its instance table).

``make check-views`` and ``make GRADE=1150 check-views`` on the same build
hold each level's LEF and Liberty to its routed layout and timing within
0.7 ps (1.05 GHz) and 0.9 ps (1.15 GHz) at every corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.05 GHz grade (r20, r23)
     - 1.15 GHz grade (r23)
   * - core period
     - 0.952 ns
     - 0.869 ns
   * - top setup, hold
     - +57.8, +1.8 ps
     - +23.8, +2.5 ps
   * - tile setup, hold
     - +32.3, +8.6 ps
     - +27.6, +9.0 ps
   * - flat setup, hold
     - +25.4, +2.3 ps
     - +17.7, +3.1 ps
   * - insertion, skew
     - 422.8, 54.9 ps
     - 413.0, 65.8 ps
   * - SLVT share, tile and top
     - 0%, 0%
     - 14.6%, 1.4%
   * - placed tile utilization
     - 60.9%
     - 60.5%
   * - top drop at the workload, VDD and VSS
     - 1.64%, 1.58% (limit 1.8%)
     - 1.79%, 1.73% (limit 1.92%)
   * - tile drop at the workload, VDD and VSS
     - 0.31%, 0.33% (limit 0.6%)
     - 0.478%, 0.352% (limit 0.48%)
   * - workload power
     - 121.6 mW
     - 133.6 mW

Second run
----------

The second ``make -j2 signoff`` in the same checkout (about two hours, every
build up to date) passed in one piece:

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_tile_1150: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top_1150: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS ir_map top VDD: worst 2.056% at 1.25 x (share 2.25%)        (1.05 GHz)
   PASS ir_map top VDD tile positions: worst 0.810% at 1.25 x (limit 3%)   (1.05 GHz)
   29 passed, 0 failed

The rows that it recorded in ``runs/signoff.csv`` are the same as the first
run's. Unchecked: ``--release`` on the 1.05 GHz
grade's configurations (made in r20 on the same bytes), and the drop in the
shift and mbist modes, which have no workload.
