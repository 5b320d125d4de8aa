r20: make signoff from a clean checkout, release 1.2
====================================================

``make signoff`` was run in one piece from a clean checkout of commit e7a6913,
with eight threads. It built the tile and release 1.1's top from the frozen
RTL and scripts, ran the ECO script on the routed top, wrote the hand-off
views (the top's from the ECO'd top), signed off the tile, release 1.1's top
and the ECO'd top with ``--record``, proved the ECO'd netlist against the
patched RTL, ran the mutants of the changed line, and ran the project's own
checks, the top's on the ECO'd top. The three configurations were then run
again with ``--release``, and ``make check-views`` was run on the same build.
The tile and release 1.1's top came out byte for byte as in r18, and the ECO'd
top as in r19.

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass drop/VDD: 1.6449 % (at most 1.8), 10.4 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   pass drop/VSS: 1.5803 % (at most 1.8), 9.96 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   pass cells_added: 3 (at most 3)
   pass cells_removed: 2 (at most 2)
   pass nets_rerouted: 17 (at most 17)
   pass bench_prims_per_kcycle_response50: 1000 (at least 950)
   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS vsb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

Slack of the top before and after the ECO, from the sign-off's slack check in
each mode at each corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.1
     - setup, ECO'd
     - hold, release 1.1
     - hold, ECO'd
   * - func
     - SS
     - +57.8
     - +57.8
     - +25.8
     - +25.8
   * - func
     - TT
     - +237.7
     - +237.7
     - +11.6
     - +11.6
   * - func
     - FF
     - +299.2
     - +299.2
     - +1.8
     - +1.8
   * - mbist
     - SS
     - +57.8
     - +57.8
     - +25.8
     - +25.8
   * - mbist
     - TT
     - +237.7
     - +237.7
     - +11.6
     - +11.6
   * - mbist
     - FF
     - +299.2
     - +299.2
     - +1.8
     - +1.8
   * - shift
     - SS
     - +305.8
     - +305.8
     - +25.8
     - +25.8
   * - shift
     - TT
     - +523.4
     - +523.4
     - +11.6
     - +11.6
   * - shift
     - FF
     - +643.9
     - +643.9
     - +1.8
     - +1.8

The paths through the three new gates, in the ECO script's own timing on the
extracted wires with the slow and the fast corner loaded, keep at least 202 ps
of setup slack (the core reset's synchroniser through the keep term and the
bit 3 gate to ``burst_count[3]``; 367 ps through the line-end and burst-end
gates) and 62 ps of hold slack (``burst_count[3]`` to itself through the bit 3
gate; 67 ps from ``page_beat[2]`` to ``record_end``), far from the top's
+1.8 ps, so no timing repair was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r18)
     - release 1.2 (r20)
   * - cells added, removed, resized, moved
     - none
     - 3, 2, 0, 0 (goals: at most 3, 2, 0, 0)
   * - nets rerouted
     - none
     - 17 (goal: at most 17)
   * - frozen check
     - none
     - 17 of 17 items: ports, pins, pin order, outline, clock tree,
       placement (2 removals allowed by name), and V4 to M9 unchanged
   * - router markers
     - 0
     - 0
   * - power at the workload
     - 121.59 mW
     - 121.60 mW
   * - static drop, VDD and VSS
     - 1.6448% and 1.5805%
     - 1.6449% and 1.5803%
   * - primitives per 1000 core cycles, responses 50 fabric cycles late
     - not measured
     - 1000
   * - cells at synthesis
     - 23,693
     - 23,700 (patched RTL); 23,653 logic cells in the ECO'd layout

The project's own checks, 16 of 16 in ``make signoff``, gave release 1.1's
figures on the ECO'd top:

.. code-block:: text

   PASS eco_mutants: 13 of 13 mutants caught
   PASS clock_tree insertion: 422.8 ps at g_bank[4].u_stream_collar.bist_addr[0]$_DFF_P_/CLK, late 452.1 ps (limit 600)
   PASS clock_tree skew: 54.9 ps from g_tile[4].u_tile/u_coverage.e1_word[5]$_DFF_P_/CLK to g_bank[4].u_stream_collar.bist_addr[0]$_DFF_P_/CLK (limit 100)
   PASS flat_timing func SS setup: worst slack 25.4 ps, total 0.0 ps
   PASS flat_timing func FF hold: worst slack 2.3 ps, total 0.0 ps
   PASS flat_timing func FF budget: earliest tile input 16.2 ps after the registers' mean, at g_tile[6].u_tile/scan_in[5] (g_tile[6].u_tile/input940/A), against the tile's 0 ps
   PASS scan_shift vsb_top: 0 failed checks
   PASS ir_map top VDD: worst 2.056% at 1.25 x (share 2.25%), mean 0.3566%, at g_bank\[6\].u_depth_bank.u_ram (170.74, 123.46)
   PASS ir_map top VSS: worst 1.975% at 1.25 x (share 2.25%), mean 0.5104%, at g_bank\[4\].u_depth_bank.u_ram (16.08, 123.46)

The ECO's proof (``make eco-proof``) passed in the same run. Run on release
1.1's netlist against the patched RTL, the same proof fails, at
``axi_awaddr[12]``, as it must. ``make check-views`` held both levels' LEF
and Liberty to the routed layouts within 0.7 ps at every corner, the top's
views being the ECO'd top's.

What was not run: the drop in the shift and mbist modes, which have no
workload, as in release 1.1. The project's proof of the ECO'd top covers the
states that follow a reset; the comparison of every register's next state
from every value is the sign-off's equiv and rtl checks, which pass.
