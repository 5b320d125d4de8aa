r28: make signoff from a clean checkout, release 1.5
====================================================

``make -j2 signoff THREADS=8 RUN=r28`` was run from a clean checkout of commit
5fcd4ec, alone on the machine, from 20:46 to 21:58 UTC (1 h 11 min). It built
both grades side by side: the 1.05 GHz grade's tile and release 1.1's top with
release 1.2's ECO, and the 1.15 GHz grade's tile and release 1.4's top with
release 1.5's ECO on it. It wrote the hand-off views of both grades, the
1.15 GHz grade's top views from the ECO'd top, ran the sign-off command with
``--release`` on all six configurations, proved both ECO'd netlists against
their patched RTL, ran the mutants of both ECOs' changed lines, and ran the
project's own checks on each grade's layouts.

First attempt
-------------

The first ``make signoff`` of the same commit, from another clean checkout
and alone on the machine (19:15 to 20:46 UTC), passed 36 of 37 steps. The
sign-off run of release 1.2's ECO'd top stopped its mutants check before any
mutant ran, when the sign-off command started a bench script that it had just
written:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 362 s
           error run: the bench did not start: prlimit: failed to execute .../signoff/vsb_top_eco/mutants/bench0/test=workload.sh: Text file busy
   SIGNOFF FAIL vsb_top-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Nothing of the project's takes part in that step, and the same configuration's
mutants check passed in r26 and in this run. The run was made again whole, from
a new clean checkout, rather than repeating the one configuration. Every
layout of the first attempt equals this run's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vsb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_tile_1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top_1150: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_top_1150-eco: 31 passed; not applicable: antenna, rebuilt, faults
   === eco-mutants-1150: open, listed in signoff/pending as eco_mutants_1150
   37 passed, 0 failed          (make signoff: 17 steps of the 1.05 GHz grade, 20 of the 1.15 GHz grade)

Every configuration ran with ``--release``, and each record check passed
against the committed ``runs/signoff.csv``, whose rows of
``vsb_top_1150-eco`` were written by ``signoff run --record`` on the same
layouts before this run (r27).

The 1.15 GHz grade's own checks judge the ECO'd top:

.. code-block:: text

   PASS eco_paths setup axi_awready to spare_15_sdfh_0: 335.9 ps
   PASS eco_paths setup axi_bvalid to spare_15_sdfh_0: 310.1 ps
   PASS eco_paths setup through the take to _40632_/CI: 161.9 ps          (the take's worst load)
   PASS eco-paths-bad-1150: on release 1.4's top, "no timed path" into the spare flop, as it must
   EQUIVALENT: the ECO'd netlist against the patched RTL after a reset, unreset registers powering up as anything
   open: eco-mutants-1150, 7 of 8 caught, queue_by_limit listed in signoff/pending
   PASS  scan chain balance: lengths 660 to 662, spread 0.3% (limit 10%)          (top)
   PASS  spare ties: 352 gate inputs and flop D pins of unused spares on their island's tie, 13 used spares exempt
   PASS  spare use: 13 spare cells used as build/1150/eco/spares_used.txt lists, 211 unused; faults []
   PASS flat_timing func SS setup: worst slack 12.0 ps      PASS flat_timing func FF hold: worst slack 6.1 ps
   PASS clock_tree insertion: 433.7 ps, late 467.8 ps (limit 600); skew 53.8 ps (limit 100)
   PASS ir_map top VDD: worst 2.263% at 1.25 x (share 2.4%)       PASS ir_map top VSS: worst 2.189% at 1.25 x
   PASS ir_map top VDD tile positions: worst 0.865% at 1.25 x (limit 3%); VSS 1.123%
   PASS spare_table build/1150/handoff/vsb_top/vsb_top_spares.rst: 224 rows as in build/1150/eco/final.def

The top's spare table marks the 13 cells that the fix took with their use
(``u_axi_master.outstanding[4]`` on ``spare_15_sdfh_0``).

Layouts
-------

Both attempts and the builds of r27 gave the same DEF files and netlists at
every level (md5 sums):

.. code-block:: text

   vsb_tile/final.def       7f86a1e09ab0   vsb_tile/final.v       6d96bcba4aed
   vsb_top/final.def        c8ba3ec27198   vsb_top/final.v        c60f7a15d98b
   eco/final.def            3730087af711   eco/final.v            a18a4563504e
   1150/vsb_tile/final.def  d55f8496ea23   1150/vsb_tile/final.v  2515d5342c26
   1150/vsb_top/final.def   653427596562   1150/vsb_top/final.v   042f049eaed2
   1150/eco/final.def       de022412b568   1150/eco/final.v       e793ed870cc4

The 1.05 GHz grade's six files equal r26's, so that grade is release 1.2 byte
for byte. After the run, release 1.4's commit 01acc26 was built
again on the same machine with the same thread count, through the 1.15 GHz
grade's routed top (``make GRADE=1150 THREADS=8 build/1150/vsb_top/final.def``
after the 1.05 GHz pins). Its tile and top DEF files and netlists have the
md5 sums above, so release 1.5's make rebuilds release 1.4's top of the grade
byte for byte as the ECO's start.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, 1.15 GHz grade's top
     - release 1.4 (r26)
     - release 1.5 (r28)
   * - bursts waiting for responses, at most
     - 8
     - 16
   * - rate at 44 and 90 fabric cycles, late starts
     - 978, and 548 at 90 under release 1.5's bench (r27)
     - 1000 and 1000
   * - setup and hold
     - +22.3 ps and +6.3 ps
     - +22.3 ps and +6.3 ps
   * - flat setup and hold
     - +12.0 ps and +6.1 ps
     - +12.0 ps and +6.1 ps
   * - earliest tile input after the registers' mean
     - 19.6 ps
     - 19.7 ps
   * - top drop at the workload, VDD and VSS
     - 1.81% and 1.75%
     - 1.81% and 1.75%
   * - workload power
     - 136.5 mW
     - 136.5 mW
   * - cells changed, nets rerouted
     -
     - 0, 27
   * - scan chains, top
     - 660 to 662 flops
     - 660 to 662 flops

Unchecked: the drop in the shift and mbist modes, which have no workload, and
every state of the ECO'd top that no reset leads to in the project's own
proof (the sign-off's equiv and rtl checks compare every register's next
state).
