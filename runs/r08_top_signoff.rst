r08: rebuilt top and its whole sign-off run
===========================================

The top was rebuilt from synthesis on the RTL with the kit-cell reset bypass
(the layout files of commit 2f33d1e), with the tile rebuilt from the same
scripts. Detailed routing left 45 markers, and the ECO stage's routing
closed them: the finish stage found no router violations. The sign-off
command was then run whole on the top.

.. code-block:: text

   PASS  structure    7 of 7     PASS  crossings (8 of 9; the ninth was a stale pending row)
   PASS  equiv        6 of 6     PASS  gatesim      22 of 22    PASS  rtl    6 of 6
   PASS  bench       15 of 15    PASS  coverage      3 of 3     PASS  mutants 2 of 2
   PASS  slack       60 of 60    PASS  clocks       24 of 24    PASS  sdc   33 of 33
   PASS  placement, grid, macros, parasitics, corners, constrained, exceptions, power, levels, goals
   routing, drc, lvs: clean (each failed only on its stale pending row)
   OPEN  electrical  10 of 19    OPEN  ir  0 of 2    OPEN  record
   setup_slack_ns=0.049389 hold_slack_ns=0.008604 power_mw=153.92 cell_area_um2=6463.1

After the stale rows were removed the verdict stands as SIGNOFF OPEN: three
items remain, each in signoff/pending.

- electrical: the test_mode net, held by case analysis in every mode, is left
  unbuffered by repair, so 13 pins see up to 1.48 ns of slew (limit 0.32 ns),
  at the reset synchronisers' bypass cells and the tile pins.
- ir: 3.01% on VDD and 3.53% on VSS at the workload's power (1.8% allowed),
  at the depth banks in the middle of the spine, as in r07.
- record: the run was made without --record.

The project's own checks on this layout, with the tile's routed netlist and
parasitics, pass: flat timing in every mode at both corners (func setup
+25.4 ps at the slow corner, hold +8.4 ps at the fast) and the core clock's
insertion of at most 463.0 ps with 46.0 ps of skew through the hierarchy.
