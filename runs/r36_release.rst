r36: release 1.7
================

Release 1.7 is commit 9f0f270, built and judged by one ``make -j2 signoff
THREADS=8 RUN=r36`` from a clean checkout, alone on the machine, from 22:12
to 23:01 UTC. It builds every level of both grades to GDS, release 1.4's tile
of the 1.15 GHz grade as the start of release 1.6's, runs the sign-off command
with ``--release`` on all five configurations and the project's own checks,
and ends with 45 of 45 steps passed, three of them open items of
``signoff/pending``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vsb_tile_1150: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_tile_1150-power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsb_top_1150: 31 passed; not applicable: antenna, rebuilt, faults
   45 passed, 0 failed

The release runs compared their figures with the record of r35 and found them
equal. The steps that counted as open are the own checks that
``signoff/pending`` lists: the 1.05 GHz top's bank clocks
(``clock_tree``), release 1.5's surviving mutant (``eco_mutants_1150``) and
release 1.6's tile's placed utilization (``tile_utilization_1150_power``).

.. code-block:: text

   FAIL clock_tree banks: ahead of the registers' mean of 383.3 ps by 13.3 ps (g_bank[0].u_stream_bank.u_ram/wclk) to 87.1 ps (g_bank[7].u_stream_bank.u_ram/rclk), window 30 to 100

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.05 GHz
     - 1.15 GHz
   * - top setup and hold, on the tile's views
     - +30.3 ps and +5.3 ps
     - +23.4 ps and +5.4 ps
   * - tile setup and hold
     - +32.3 ps and +8.6 ps
     - +14.8 ps and +5.6 ps
   * - flat timing, setup (slow) and hold (fast), every mode
     - +21.7 ps and +5.7 ps
     - +10.9 ps and +6.0 ps
   * - insertion and skew through both levels
     - 432.0 ps and 70.2 ps
     - 430.2 ps and 77.0 ps
   * - banks ahead of the registers' mean
     - 13.3 to 87.1 ps, open
     - 38.9 to 84.8 ps
   * - top power; banks, tiles, top's own
     - 121.6 mW; 92.5, 26.1, 3.1
     - 132.8 mW; 101.0, 28.4, 3.4
   * - static IR drop of the top, VDD and VSS
     - 1.64% and 1.58%
     - 1.79% and 1.72%
   * - the same at 1.25 x; at the tile positions
     - 2.05% and 1.97%; 0.81% and 1.07%
     - 2.24% and 2.16%; 0.84% and 1.17%
   * - SLVT share, tile and top
     - 0% and 0%
     - 5.5% and 1.3%
   * - scan chains, tile and top
     - 493 to 494; 659 to 660
     - 495 to 496; 661 to 662
   * - cells at the top's synthesis; top cell area
     - 23,705; 5,525.9 um2
     - 23,777; 5,526.8 um2
   * - bench rates: workload, small, responses 50, 44 and 90 late
     - 1000, 1000, 1000, not run, not run
     - 1000, 1000, 1000, 1000, 1000

Every other own check passed: the reset check on both tops' synthesized and
routed netlists and its failure on release 1.2's and release 1.5's
synthesized tops; release 1.2's burst-end mutants (13 caught); release 1.5's
mutants (7 of 8 caught); floorplan and spare checks (islands at most 1.5 um and
1.1 um off their points); four-state simulation; scan shift through every
chain; the 1.15 GHz tile's tree, power and drop, its pins against release
1.4's with the bad inputs, its swap list with a bad input, and its own proof;
the hand-off views of both grades against the routed layouts; IR maps and grid
tables.

Layouts
-------

The DEF files and netlists of every level equal those of the session's own
builds (r35): the 1.05 GHz top's DEF 2d3e481d2489 and netlist 1d394008d491,
the 1.15 GHz top's DEF ba822c72975b and netlist 24a5fd5fd987, and the tiles'
DEF files those of release 1.6 (7f86a1e09ab0, d55f8496ea23 and 61d70c0db7a7
for release 1.1's, 1.4's and 1.6's tiles).
