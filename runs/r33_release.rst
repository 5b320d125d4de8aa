r33: release 1.6
================

Release 1.6 is commit 75ac31f, built and judged by one ``make -j2 signoff
THREADS=8 RUN=r33`` from a clean checkout, alone on the machine, from 01:30 to
03:19 UTC (6,492 s). It builds every level of both grades to GDS, the ECOs of
releases 1.2 and 1.5 and release 1.6's tile and top, runs the sign-off
command with ``--release`` on all eight configurations and the project's own
checks, and ends with 61 of 62 steps passed.

A first attempt of commit c80a8ca stopped within a minute, before any
sign-off run: the rule for release 1.6's placement named release 1.4's placed
DEF, which make builds only beside the database, and with ``-j2`` the DEF was
not there yet (``No rule to make target 'build/1150/vsb_tile/placed.def'``).
Commit 75ac31f makes the rule wait on the database, and the run was started
again from a new clean checkout.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vsb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_tile_1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top_1150: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_top_1150-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vsb_tile_1150-power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vsb_top_1150-power (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   61 passed, 1 failed

Release 1.6's top fails its release bar on the two checks that
``signoff/pending`` lists with reasons that start with ``tool:``: the frozen
check stops on a start equal to the final DEF byte for byte ("frozen.start is
the final layout itself"), and the goals on cells and nets changed have no
figure without it. Without ``--release`` the same run gives SIGNOFF OPEN
(r32). Its own stand-in passed: ``scripts/check_same_top.py`` found the DEF,
netlist and SPEF equal to release 1.5's byte for byte and the GDS equal
outside the tile, and failed on release 1.4's top as it must. Every other
figure of the top met its goal: 132.81 mW against 134.0, and
``bench_prims_per_kcycle_response90`` 1000.

The steps that counted as open are the two own checks that
``signoff/pending`` lists: the surviving mutant of release 1.5
(``eco_mutants_1150``) and the placed utilization of release 1.6's tile,
61.05% (``tile_utilization_1150_power``).

Release 1.6's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile tree, power and drop (``scripts/tile_tree.py``)
     - 155 buffers, 130 leaves; clock 0.881 mW; 3.555 mW; 0.298% VDD and
       0.362% VSS; release 1.4's tile fails as it must
   * - context current (``scripts/tile_context.py --check``)
     - the context file and the port windows equal those made from release
       1.5's flat timing now; every self-check within 0.5 ps
   * - pins against release 1.4's views (``scripts/check_tile_pins.py``)
     - LEF pins and obstructions equal, 610 of 610 port cells kept, every arc
       present, loads within 0.84 fF; the three bad inputs fail
   * - swap list (``scripts/check_swap.py``)
     - no swapped cell on a clock net; the list with the clock root added
       fails
   * - floorplan with spares, tile and top
     - islands at their points, 16 spare flops on ungated ``core_clk``
       leaves and on chains; placed utilization 61.05%, open
   * - SLVT share, tile and top
     - 5.5% and 3.9%
   * - scan shift, tile and top
     - 8 chains of 495 to 496 flops and 12 of 660 to 662, every pattern out
       after exactly its length
   * - four-state netlist run
     - passes
   * - clock through both levels
     - insertion 433.7 ps (467.8 ps late), skew 71.2 ps
   * - flat timing through both levels, every mode
     - setup +10.9 ps (slow), hold +6.1 ps (fast)
   * - IR maps at 1.25 times, tile positions
     - tile 0.372% VDD and 0.452% VSS; top 2.255% and 2.163%; tile
       positions at most 0.837% VDD and 1.174% VSS, limit 3%
   * - views (``make GRADE=1150 check-power-views``)
     - pass
   * - proof of the new tile against the RTL (``make GRADE=1150
       power-proof``)
     - EQUIVALENT with scan held off, the registers free and the spare
       cells off the checker's copy
   * - grid tables
     - written

The 1.05 GHz grade's 17 steps and the 1.15 GHz grade's 20 steps of releases
1.4 and 1.5 passed as in r28, with the same open mutant.

Rebuilt byte for byte
---------------------

Every DEF and netlist equals the session's own builds and, for releases 1.2,
1.4 and 1.5, r28's: the 1.05 GHz grade is release 1.2, the 1.15 GHz grade's
tile and top are release 1.4, and its ECO'd top is release 1.5. Release
1.6's top is release 1.5's ECO'd top, and its tile equals the layout of r30's
build 5. The GDS files differ only in their date records.

.. list-table:: md5 of the first 12 hex digits
   :header-rows: 1

   * - layout
     - DEF
     - netlist
   * - 1.05 GHz tile
     - 7f86a1e09ab0
     - 6d96bcba4aed
   * - 1.05 GHz top, release 1.1
     - c8ba3ec27198
     - c60f7a15d98b
   * - 1.05 GHz ECO'd top, release 1.2
     - 3730087af711
     - a18a4563504e
   * - 1.15 GHz tile, release 1.4
     - d55f8496ea23
     - 2515d5342c26
   * - 1.15 GHz top, release 1.4
     - 653427596562
     - 042f049eaed2
   * - 1.15 GHz ECO'd top, release 1.5
     - de022412b568
     - e793ed870cc4
   * - 1.15 GHz tile, release 1.6
     - 61d70c0db7a7
     - 65216bdc8166
   * - 1.15 GHz top, release 1.6
     - de022412b568
     - e793ed870cc4

CI passed 48 of 48 steps in 608 s on a clean checkout of commit 7d9abda,
which adds only documents, a picture, generated documents and run records to
75ac31f, alone on the machine with an empty HOME.
